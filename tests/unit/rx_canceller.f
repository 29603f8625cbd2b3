rtl/rx_cmul.sv
rtl/rx_canceller.sv
rtl/rx_clock_gate.sv
tests/unit/rx_canceller_tb.sv
