rtl/rx_halfband.sv
tests/unit/rx_halfband_tb.sv
