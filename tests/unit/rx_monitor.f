rtl/rx_clock_gate.sv
rtl/rx_monitor.sv
tests/unit/rx_monitor_tb.sv
