rtl/rx_clock_ctrl.sv
rtl/rx_clock_mux.sv
rtl/rx_reset_sync.sv
rtl/rx_sync.sv
tests/unit/rx_clock_ctrl_tb.sv
