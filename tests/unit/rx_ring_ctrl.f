rtl/rx_ring_ctrl.sv
tests/unit/rx_ring_ctrl_tb.sv
