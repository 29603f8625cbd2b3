rtl/rx_clock_gate.sv
rtl/rx_ring_ctrl.sv
tests/unit/rx_ring_ctrl_tb.sv
