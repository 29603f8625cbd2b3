rtl/rx_apb_regs.sv
rtl/rx_core_regs.sv
rtl/rx_frame_ctrl.sv
rtl/rx_clock_ctrl.sv
rtl/rx_clock_mux.sv
rtl/rx_reset_sync.sv
rtl/rx_sync.sv
rtl/rx_sram_256x32.sv
rtl/rx_sram_1024x8.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
tests/unit/rx_apb_regs_tb.sv
rtl/rx_clock_gate.sv
