rtl/rx_clock_gate.sv
rtl/rx_halfband.sv
tests/unit/rx_halfband_tb.sv
