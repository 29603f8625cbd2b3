rtl/rx_clock_gate.sv
rtl/rx_chan_filter.sv
tests/unit/rx_chan_filter_tb.sv
