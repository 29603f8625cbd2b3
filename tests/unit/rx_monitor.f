rtl/rx_monitor.sv
tests/unit/rx_monitor_tb.sv
