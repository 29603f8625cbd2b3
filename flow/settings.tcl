# floorplan
# The slot of the second chip: a die of at most 2,000 um by 1,800 um. The core is the die less the margin, on the
# site and row grid. The utilization is that of the cells, with flops at their scan size, and the macros over the
# core at the floorplan.
set die_width 2000.0
set die_height 1800.0
set utilization 0.61
set aspect_ratio 1.11
set aspect_ratio_limit 1.12
set die_margin 10.0
set site unithd

# kit cells of the RTL, kept as written
# The bank gates keep the drive of the RTL; the SRAM port gates are sized in the tree.
set bank_gates {
    u_monitor_gate.u_cell u_adc_if.*_gate.u_cell u_halfband.*_gate.u_cell u_canceller.*_gate.u_cell
    u_chan_filter.*_gate.u_cell u_ring_ctrl.*_gate.u_cell u_despreader.*_gate.u_cell u_frame_ctrl.*_gate.u_cell
    u_monitor.*_gate.u_cell
}
set kept_cells [concat {u_clock_ctrl.u_core_mux.* u_clock_ctrl.u_core_test_mux u_clock_ctrl.u_core_clock_inv
    u_clock_ctrl.u_sys_test_mux u_clock_ctrl.u_sys_clock_inv} $bank_gates]

# clock roots
# the cells whose outputs are the core clock and the system clock, with those pins
set clock_roots {u_clock_ctrl.u_core_clock_inv Y u_clock_ctrl.u_sys_clock_inv Y}

# macros
# Each row runs west to east: channels in um between the macros' edges or a macro's edge and the core's, counted
# in whole sites, with '*' for what the core leaves; a channel written NAME:WIDTH is a pin window. The north row
# takes the energy RAM and two ring banks with the ADC window between the first two; the south row the other two
# ring banks beside the APB window. Channel widths follow the wires that pass them (runs/floorplan.rst), and a
# channel that a macro's clock pin faces keeps rows for its port gate: 48.3 um less two halos is one strap pitch.
set macro_rows {
    north {12.42 u_energy_ram adc:60.26 u_ring0 * u_ring1 11.5}
    south {48.3 u_ring2 48.3 u_ring3 apb:*}
}
# Macros of the middle band: the core edge that each stands by, the channel to it and the top edge. The
# coefficient RAM stands by the canceller, the frame RAM by the APB logic, both above the DMA band.
set band_macros {
    u_coef_ram {west 20.24 1235.9}
    u_frame_ram {east 48.3 1242.8}
}
# the pin windows of the north and south edges, and the DMA band of the west and east pins, its centre and half
# height
set pin_windows_north adc
set pin_windows_south apb
set dma_band_y 720.0
set dma_band_half 70.0
# Room between the north macros' top edge and the core's, and the south macros' bottom edge and the core's. Both
# strips keep their rows: repair buffers the energy RAM's system read port there, whose nets break the SRAM's
# 0.028 pF output limit along the strip, and the port gates of the south ring banks stand there near their clock
# pins. At 40 um both supplies' met5 straps cross the strips' met4 straps.
set macro_channel 40.0
set cut_strips {}
set macro_halo 10.0
# channels narrower than this get a soft blockage from the placer
set channel_open_width 100.0
# Each macro's top edge stands 0.8 um above a multiple of 6.9 um, where the SRAMs' top pins have been seen to
# route on sky130hd.
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_orientations {R0 MX}

# pins
# The signal pins keep the edges, layers, shapes and order along each edge of release 1.2, from its pin file; the
# floorplan moves each edge's pins into their window.
set pin_placement flow/pins_release_1_2.def
set pin_sides {
    top {clk_hi clk_lo adc_*}
    bottom {clk_sys clk_scan rst_* apb_* irq test_mode scan_*}
    left {dma_in_*}
    right {dma_out_*}
}
set pin_hor_layer met3
set pin_ver_layer met2
set clock_region_size 40.0

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# placement
set port_buffers {{clk_hi clk_lo clk_sys clk_scan} sky130_fd_sc_hd__buf_8 {adc_clk} sky130_fd_sc_hd__clkbuf_4}
set port_buffer sky130_fd_sc_hd__buf_2
set place_density 0.60
set max_fanout 16
# conb_1 breaks npc.2 beside some cells, so it keeps a site free on both sides until the fill goes in.
set padded_cells {sky130_fd_sc_hd__conb_1}
# Longer wires, such as the select of the core test mux from the south test_mode pin, failed the slew limit at
# sign-off while the flow's extraction saw a third of it.
set max_wire_length 600
set slew_margin 20
# Sign-off's extraction read 17% more load than the flow's on an SRAM output net, which then passed its limit.
set cap_margin 25
# and2_0 breaks npc.2 beside a decap, a buf_1 or an o21ai_0, and the antenna loads that the router's repair puts in
# do not keep a padding, so placement makes each one an and2_1 and repair never picks it.
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set replaced_cells {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# spare cells
# About 1.5% of the logic cells, in groups that leave no register more than the reach from one.
set spare_group {
    sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1
    sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__or2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__mux2_1
    sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__buf_4
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_share 0.015
set spare_reach 150.0
set spare_bin 25.0
# groups whose flops take clk_sys, beside the APB registers and the frame logic, ahead of the groups by density
set spare_sys_groups 4
set spare_sys_registers {u_apb_regs.* u_frame_ctrl.*}

# scan
set scan_chains 8
set scan_sys_chain 7
set scan_unswapped {u_clock_ctrl.u_core_mux.*}
set scan_band 30.0

# trial clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew 0.3
set cts_cluster_size 30
set cts_cluster_diameter 120

# clock tree
# Inverters carry the long wires at about half the delay of a buffer at the slow corner.
set clock_tree_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15
# With the libraries' slew limit the builder left leaf drivers with up to 0.27 ns of slew at the leaves, which
# spread the leaves' delays; 0.20 ns at ss kept the edges sharper and the tree no deeper.
set clock_max_slew 0.20
set clock_cluster_size 30
# Over the slot's core, clusters 120 um across gave the core tree nine levels and 3.73 ns at ss once routed, and
# 300 um six levels and 3.09 ns (runs/clock_tree.rst).
set clock_cluster_diameter 300
# Every register leaf is a clock gate, a bank's clone or one held open. Into 0.045 pF a sdlclkp_4 takes 0.47 ns
# at ss and its loads see 147 ps of slew at tt. Leaves are planned at 0.036 pF, estimated from the clock pins and
# their box by a fit to the tree stage's estimates of 1,000 leaves (0.003 pF rms, 0.012 pF at worst). Release 1.x
# planned them at 0.036 pF and split those over 0.038 pF; in the slot, the full canceller leaves then set the late
# end of the core tree at 0.50 ns, and leaves planned at 0.032 pF and split over 0.034 pF took its skew from 0.589
# to 0.545 ns (runs/clock_tree.rst).
set clock_leaf_cell sky130_fd_sc_hd__sdlclkp_4
set clock_tie_cell sky130_fd_sc_hd__conb_1
set clock_leaf_registers 12
set clock_leaf_load 0.032
# a leaf that reads more than this with the placement's parasitics is split in two
set clock_leaf_limit 0.034
set clock_leaf_pin_cap 0.0021
set clock_leaf_wire_cap 0.00021
set clock_leaf_span 60.0
# Leaves and their drivers are then resized within these drives, keeping the clock slew at ss under 0.21 ns,
# about 130 ps at tt.
set leaf_drives {1 2 4}
set leaf_driver_drives {4 8 16}
set clock_leaf_slew 0.21
# The leaves' budget at ss, which the tree stage's leaf check holds, is 0.50 ns. Sizing slows no leaf gate past
# the split delay, and a leaf at the strongest drive that takes longer is split in two, since the later sizing of
# its driver and legalisation added up to 0.03 ns.
set clock_leaf_split_delay 0.47
set clock_size_rounds 1
# the share of the leaves whose outputs come before the target
set clock_leaf_target 0.75
# SRAM port gates and spare leaves hang beside the nearest register leaf, with a copy of its driver beyond the
# reach, sized to the registers' mean arrival. A gate nearer than the reach hangs on the leaf's own net, whose
# leaves its wire slows: at 400 um, a port gate 393 um away set the core tree's latest leaves.
set clock_leaf_reach 150.0
# The clk_sys tree reaches the west only through the macros' system ports, the coefficient RAM's 500 um from the
# nearest register leaf, so the builder balances these port gates with the leaves instead.
set clock_tree_port_roots {u_clock_ctrl.u_sys_clock_inv}
set port_gate_drives {1 2 4}
set port_trunk_drives {4 8 16}
set spare_leaf_drives {1 2 4}
set feed_drives {1 2 4 8 16}
# a branch later than this behind its buffer, once routed, loses the buffer
set clock_feed_late 0.1
# Once routed, the tree cells above the leaves within the window of either end of a tree are resized a drive at a
# time while the tree's spread narrows by more than the tolerance.
set clock_end_drives {1 2 4 8 16}
set clock_end_window 0.01
set clock_end_tolerance 0.002
set clock_end_rounds 20
set hold_margin 0.1

# routing
set signal_layers met1-met4
set clock_layers met3-met4
# Any reduction of the routing layers left one to six gcell edges over capacity in the canceller's densest
# area, while detailed routing ended clean at every setting, so the global router sees every track.
set layer_adjustments {met1 0 met2 0 met3 0 met4 0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# fill
# Beside the cells below, a decap's npc shapes would stand closer than npc.2 allows, so each keeps a one-site
# spacer on that side of a decap. The lists are derived from the kit's layouts by tests/fill.
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set decap_spacer_left {sky130_fd_sc_hd__and2_0}
set decap_spacer_right {sky130_fd_sc_hd__and2_0}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# eco
set eco_hold_floor 0.0
# The canceller's worst path moved between 0.04 and 0.77 ns of slack at ss from one routed layout to the next,
# with the skew of its registers, so repair after routing keeps this much in hand.
set setup_margin 0.15
