rtl/rx_clock_gate.sv
rtl/rx_ring_ctrl.sv
rtl/rx_despreader_context.sv
rtl/rx_despreader.sv
tests/unit/rx_despreader_tb.sv
