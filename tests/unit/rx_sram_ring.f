rtl/rx_sram_ring.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/rx_sram_ring_tb.sv
rtl/rx_clock_gate.sv
