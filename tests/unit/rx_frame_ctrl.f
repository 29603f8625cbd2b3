rtl/rx_frame_ctrl.sv
rtl/rx_clock_gate.sv
rtl/rx_reset_sync.sv
rtl/rx_sync.sv
tests/unit/rx_frame_ctrl_tb.sv
