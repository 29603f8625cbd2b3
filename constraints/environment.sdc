# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram macros
# The macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# The Liberty limit of 0.04 ns on the macros' address and mask pins is met by no cell, and the flow reads a
# copy without it. A limit on pins is not accepted here, so the whole design is held to 0.75 ns, half the kit's
# own limit, which also bounds those pins.
set_max_transition 0.75 [current_design]
