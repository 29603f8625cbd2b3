====
Runs
====

Each run of the layout flow that decided something, in order. Release 2.0's layout runs, compact-1 to compact-30,
and release 2.1's, compact-31 and compact-32, are recorded in ``floorplan.rst`` and ``clock_tree.rst``; their
sign-off runs close the last table. Setup WNS and TNS are at ss_100C_1v60 in ``func_hi``. Hold is the worst over
the modes and corners that the run timed: the slow corner alone up to cts-3, every mode at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 from route-3 on. Runs up to cts-3 use placement parasitics, later ones the SPEF of
their corner. Overflow counts the gcell edges over capacity after global routing, and DRC the detailed router's
violations. Area is the standard-cell area without taps and fill. A dash marks a figure that the run did not reach,
and n.r. one that was not recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - global placement, before repair
     - -2.29
     - n.r.
     - n.r.
     - \-
     - \-
     - n.r.
     -
   * - place-2
     - detailed placement
     - 0.65
     - 0
     - n.r.
     - \-
     - \-
     - n.r.
     -
   * - cts-trial
     - trial clock tree
     - 0.46
     - 0
     - 0.30
     - \-
     - \-
     - 528,985
     - ``clock_tree.rst``
   * - cts-1
     - clock tree, builder options only
     - met
     - 0
     - 0.27
     - \-
     - \-
     - n.r.
     - ``clock_tree.rst``
   * - cts-2
     - clock tree built level by level
     - met
     - 0
     - 0.05
     - \-
     - \-
     - n.r.
     - ``clock_tree.rst``
   * - cts-3
     - clock tree, repaired
     - 0.82
     - 0
     - 0.10
     - \-
     - \-
     - 528,935
     - ``clock_tree.rst``
   * - route-1
     - global route, stopped at the fill cells
     - 0.60
     - 0
     - 0.11
     - 241
     - \-
     - n.r.
     - ``route_overflow.rst``
   * - route-2
     - detailed route
     - n.r.
     - n.r.
     - n.r.
     - 5
     - 0
     - 535,428
     - ``route_overflow.rst``
   * - route-3
     - final layout, GDS
     - 0.47
     - 0
     - 0.04
     - 0
     - 0
     - n.r.
     - ``port_buffers.rst``
   * - route-4
     - final layout with port buffers
     - 0.44
     - 0
     - 0.08
     - 0
     - 0
     - n.r.
     - ``port_buffers.rst``
   * - route-5
     - final layout, skew limit 0.15 ns
     - 0.72
     - 0
     - 0.06
     - 0
     - 0
     - 538,436
     - ``port_buffers.rst``
   * - eco-trial
     - forced ECO round on route-5
     - n.r.
     - n.r.
     - n.r.
     - 0
     - 0
     - n.r.
     - ``eco_trial.rst``
   * - route-6
     - final layout, net names
     - 0.72
     - 0
     - 0.06
     - 0
     - 0
     - 538,436
     - ``port_buffers.rst``
   * - route-7
     - final layout, fill without decaps, new RTL
     - n.r.
     - n.r.
     - n.r.
     - 0
     - 0
     - n.r.
     - ``clock_tree.rst``
   * - route-8
     - final layout, gated tree balanced
     - 0.79
     - 0
     - 0.08
     - 0
     - 0
     - 536,209
     - ``signoff_full.rst``
   * - route-9
     - every bare port buffered, and2_0 padded, wires cut at 600 um
     - 0.62
     - 0
     - -0.01
     - 0
     - 0
     - 545,063
     - ``signoff_full.rst``
   * - route-10
     - ECO round in scan_shift at the fast corner
     - 0.81
     - 0
     - 0.16
     - 0
     - 0
     - 545,490
     - ``signoff_full.rst``
   * - route-11
     - slew repaired after timing repair
     - 0.80
     - 0
     - 0.16
     - 0
     - 0
     - n.r.
     - ``signoff_full.rst``
   * - route-12
     - ECO rounds with slew margin, func_hi last
     - 0.80
     - 0
     - 0.06
     - 0
     - 0
     - 545,532
     - ``signoff_full.rst``
   * - route-13
     - RTL with the rate tag, fixed outline, tree of route-12
     - 0.50
     - 0
     - 0.05
     - 0
     - n.r.
     - n.r.
     - ``clock_tree.rst`` (tree-0)
   * - route-14
     - load margin in the route and ECO repairs
     - n.r.
     - 0
     - n.r.
     - 0
     - 0
     - n.r.
     - ``signoff_full.rst``
   * - route-15
     - far SRAM clock feeds apart, SRAM leaves sized (tree-1)
     - 0.47
     - 0
     - 0.07
     - 0
     - 0
     - 538,060
     - ``signoff_full.rst``, ``clock_tree.rst``
   * - route-16
     - decaps in the fill with an npc spacer, spare groups, spare flops as tree sinks
     - 0.75
     - 0
     - n.r.
     - 0
     - 0
     - 546,734
     - ``decaps.rst``, ``spares.rst``
   * - route-17
     - a diode on every input, ``and2_0`` made ``and2_1``
     - 0.79
     - 0
     - n.r.
     - 0
     - 0
     - n.r.
     - ``clock_tree.rst``
   * - route-18
     - spare flops hung on the nearest register leaf after the tree
     - 0.81
     - 0
     - 0.01
     - 0
     - 0
     - n.r.
     - ``clock_tree.rst``
   * - route-19
     - each spare group on a leaf copy of its own, sized to the register mean
     - 0.83
     - 0
     - 0.07
     - 0
     - 0
     - 546,570
     - ``signoff_full.rst``, ``clock_tree.rst``, ``spares.rst``, ``decaps.rst``
   * - route-20
     - release 1.2 RTL with clock gates; bank gates hung on copies of the register tree's root buffer (tree-3)
     - 0.52
     - 0
     - 0.15
     - 0
     - 0
     - 535,710
     - ``clock_tree.rst``, ``power.rst``
   * - route-21
     - a tree of buffers to the bank gates, its top beside the test mux (tree-4)
     - 0.62
     - 0
     - 0.15
     - 0
     - 0
     - n.r.
     - ``clock_tree.rst``
   * - route-22
     - the gate tree's top at the centre of the gates behind a buffer at the mux; test_mode repaired unmasked
     - 0.34
     - 0
     - 0.12
     - 0
     - 0
     - 532,476
     - ``clock_tree.rst``, ``power.rst``
   * - route-23
     - ``u_energy_ram`` turned back to face its core read port toward the band, its port found through its gate
     - 0.62
     - 0
     - 0.14
     - 0
     - 0
     - 540,981
     - ``clock_tree.rst``, ``power.rst``, ``signoff_full.rst``
   * - route-24
     - release 1.3 RTL; bank gates cloned at the leaves, held leaves for the ungated registers (tree-9)
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-25
     - leaves planned at 0.030 pF (tree-10)
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-26
     - leaves over 0.038 pF split after the tree (tree-12)
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-27
     - route-26, leaves and branches resized again in the last ECO round
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-28
     - leaf drivers resized at the tree stage and in the ECO round, late branches lose their buffer
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-29
     - leaf drivers resized at the tree stage only
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-30
     - no leaf driver resized
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-31
     - leaves over 0.033 pF split
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-32
     - leaf drivers made larger only
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-33
     - route-30 rebuilt from commit 23a49a9
     - 0.51
     - 0
     - 0.15
     - 0
     - 0
     - 533,614
     - ``clock_tree.rst``, ``signoff_full.rst``
   * - route-34
     - port gates beyond 150 um on a copy of the tree cell
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - ``clock_tree.rst``
   * - route-35
     - route-33 with the ECO step at the tree ends (commit 058f774)
     - 0.51
     - 0
     - 0.12
     - 0
     - 0
     - n.r.
     - ``clock_tree.rst``
   * - route-36
     - port gates within the reach stand beside their leaf (commit a89c48b)
     - 0.39
     - 0
     - 0.15
     - 0
     - 0
     - n.r.
     - ``clock_tree.rst``
   * - route-37
     - 150 um reach with the ECO step at the tree ends (commit 05a2422)
     - 0.53
     - 0
     - 0.15
     - 0
     - 0
     - 540,522
     - ``clock_tree.rst``, ``signoff_full.rst``, ``power.rst``

The clock figures of each run, against the specification's limits, are in ``clock_tree.rst``. Route-13 to route-15
were built in a build folder of their own with the fixed outline. Route-13 failed ``make clock-check`` (core skew
0.623 ns), and route-14 kept its tree. The area of route-15 is sign-off's, and route-15 is the layout of release
1.0. Route-16 to route-19 are the steps of release 1.1, whose layout is route-19. Route-16 failed DRC at sign-off
(two npc.2 markers beside ``and2_0``), route-17 failed ``make clock-check`` (core skew 0.614 ns) and route-18 the
clock slew at sign-off. The areas of route-16 and route-19 are sign-off's. Route-20 to route-23 are the steps of
release 1.2, whose layout is route-23: route-20 failed electrical at sign-off (signoff-gating-1: the test mux's
load and 63 slews), and route-21 failed it in a run that was stopped once the failure was read (the gate tree's
top and the ``test_mode`` net, both at ss). Route-22 passed sign-off and the release run, but the floorplan check
of ``make ci`` failed on it: with the SRAM port gates no macro clock pin was on the core clock net, and the
floorplan had turned ``u_energy_ram`` to face its APB read port toward the band. Route-24 to route-37 are the
steps of release 1.3, whose layout is route-37; the flow's figures of route-24 to route-32 and route-34 were not
kept, only their clock figures. Route-33 passed sign-off (signoff-full-13) with the core skew 0.011 ns over its
limit, and route-36 was not kept: two SRAM port gates drove their pins with 0.21 ns of clock slew at tt. The areas
of route-33 and route-37 are sign-off's. The figures of
cts-1 and cts-2 are before timing repair. Route-2 was timed without wire parasitics, so its slacks were not
used. Route-7 was built from the RTL after the despreader's sign extension, which every later run keeps; its
clock check failed, and its slacks were not kept. The hold miss of route-9 is in ``scan_shift`` at the fast
corner, which the repair in ``func_hi`` does not see. The area of route-10 is sign-off's. Route-12 is the layout
of the last full sign-off (``signoff_full.rst``).

Sign-off runs
=============

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Verdict
     - Record
   * - signoff-t1
     - route-3
     - slack, electrical, clocks
     - electrical failed on 11 unbuffered ports
     - ``port_buffers.rst``
   * - signoff-t2
     - route-4 or route-5
     - slack, electrical, clocks
     - all passed: setup 0.635 ns, hold 0.073 ns
     - ``port_buffers.rst``
   * - signoff-full-1
     - route-5
     - all
     - stopped, the netlist reader refused a net named like a cell
     - ``port_buffers.rst``
   * - signoff-full-2
     - route-6
     - all
     - failed: rtl (12 registers), drc (34 npc.2 markers), mutants (23 of 30 caught)
     - ``signoff_full.rst``
   * - signoff-drc
     - route-7, with a GDS of route-6
     - drc
     - failed: the GDS was older than the DEF, after the netlist was synthesized again
     - ``signoff_full.rst``
   * - signoff-full-3
     - route-8
     - all
     - failed: drc (3 npc.2 markers), electrical (one slew of 0.759 ns, two bare ports); mutants open
     - ``signoff_full.rst``
   * - signoff-full-4
     - route-10
     - all
     - failed: electrical (12 pins over the 0.75 ns slew limit); mutants open; DRC clean
     - ``signoff_full.rst``
   * - signoff-full-5
     - route-11
     - all, stopped after slack
     - electrical failed: 6 pins over the slew limit (0.796 ns); the run was stopped when route-12 was built
     - ``signoff_full.rst``
   * - signoff-full-6
     - route-12
     - all
     - every design check passed; electrical failed only on its pending slew row, which no longer matches; mutants
       open
     - ``signoff_full.rst``
   * - signoff-ir-1
     - route-12
     - power, ir with the strap end feeds
     - passed: 0.31% on each rail
     - ``ir.rst``
   * - signoff-t3
     - route-13
     - slack, electrical, clocks
     - electrical failed: one SRAM output at 27.93 fF against 27.56 fF; setup 0.714 ns, hold 0.109 ns
     - ``signoff_full.rst``
   * - signoff-t4
     - route-14
     - electrical
     - passed
     - ``signoff_full.rst``
   * - signoff-mutants-2
     - RTL only
     - design, bench, mutants
     - 28 of 30 and 19 of 20 caught; failed only on the stale pending row
     - ``mutants.rst``
   * - signoff-full-7
     - route-15
     - all
     - every check passed but two: mutants on the stale pending row (28 of 30 caught) and record, whose figures had
       moved with the layout
     - ``signoff_full.rst``
   * - signoff-full-8
     - route-15
     - all, with ``--record``
     - SIGNOFF PASS: setup 0.602 ns, hold 0.137 ns
     - ``signoff_full.rst``
   * - signoff-release-1
     - route-15
     - all, with ``--release``
     - SIGNOFF PASS, record matched
     - ``signoff_full.rst``
   * - signoff-clean-1
     - route-15, rebuilt in a fresh clone
     - ``make signoff``
     - SIGNOFF PASS, record matched, same netlist; own checks passed
     - ``signoff_full.rst``
   * - signoff-trial-1
     - route-16, in a scratch build
     - all
     - failed: drc (2 npc.2 markers on ``and2_0`` beside an antenna load) and record; every other check passed
     - ``decaps.rst``
   * - signoff-full-9
     - route-18
     - all, with ``--record``
     - failed: clocks (30 clock pins over the 150 ps slew limit at tt, at spare flops); every other check passed
     - ``clock_tree.rst``
   * - signoff-full-10
     - route-19
     - all, with ``--record``
     - SIGNOFF PASS: setup 0.922 ns, hold 0.133 ns
     - ``signoff_full.rst``
   * - signoff-release-2
     - route-19
     - all, with ``--release``
     - SIGNOFF PASS, record matched
     - ``signoff_full.rst``
   * - signoff-clean-2
     - route-19, rebuilt in a fresh clone
     - ``make signoff``
     - SIGNOFF PASS, record matched, same netlist and DEF; own checks passed
     - ``signoff_full.rst``
   * - signoff-gating-1
     - route-20
     - all
     - SIGNOFF FAIL: electrical (test mux load, 63 slews), record; power 65.27 mW
     - ``clock_tree.rst``, ``power.rst``
   * - signoff-full-11
     - route-22
     - all, with ``--record``
     - SIGNOFF PASS: setup 0.571 ns, hold 0.148 ns, power 65.09 mW
     - ``signoff_full.rst``, ``power.rst``
   * - signoff-release-3
     - route-22
     - all, with ``--release``
     - SIGNOFF PASS, record matched (layout then rebuilt as route-23)
     - ``signoff_full.rst``
   * - signoff-full-12
     - route-23
     - all, with ``--record``
     - SIGNOFF PASS: setup 0.741 ns, hold 0.123 ns, power 65.49 mW
     - ``signoff_full.rst``, ``power.rst``
   * - signoff-release-4
     - route-23
     - all, with ``--release``
     - SIGNOFF PASS, record matched
     - ``signoff_full.rst``
   * - signoff-clean-3
     - route-23, rebuilt in a fresh clone
     - ``make signoff``
     - SIGNOFF PASS, record matched, same netlist and DEF; own checks passed, clock check failed at ss
     - ``signoff_full.rst``
   * - pin-access-1, pin-access-2
     - route-15, route-19
     - ``make pin-access``
     - 273 of 273 pins reached, no violation; 93 and 0 nets needing the router's antenna jumps
     - ``pin_access.rst``
   * - grid-current-1
     - route-19, power of signoff-full-10
     - ``make grid-current``
     - passed: worst via4 cut at 21.6% of its limit, every strap under 5%
     - ``ir.rst``
   * - spare-trial-1
     - route-19
     - ``make spare-trial``
     - frozen check passed: no cell added, moved or resized, two nets rerouted
     - ``spares.rst``
   * - frozen-1
     - route-23
     - frozen, against the start taken from route-23
     - passed
     - ``frozen_pins.rst``
   * - signoff-full-13
     - route-33
     - all, with ``--record``
     - SIGNOFF PASS: setup 0.618 ns, hold 0.146 ns, power 66.08 mW; the clock check then failed (core skew 0.611 ns)
     - ``signoff_full.rst``, ``clock_tree.rst``
   * - signoff-release-5
     - route-33
     - all, with ``--release``
     - stopped after 27 checks had passed, when route-35 replaced the layout
     - ``signoff_full.rst``
   * - signoff-clean-4
     - route-33, rebuilt in a fresh clone
     - ``make signoff``
     - stopped in sign-off, when route-35 replaced the layout; netlist and DEF equal to route-33's
     - ``signoff_full.rst``
   * - signoff-full-14
     - route-35
     - all, with ``--record``
     - stopped after five checks had passed, when route-36 and route-37 followed
     - ``signoff_full.rst``
   * - signoff-full-15
     - route-37
     - all, with ``--record``
     - SIGNOFF PASS: setup 0.632 ns, hold 0.146 ns, power 66.48 mW
     - ``signoff_full.rst``, ``power.rst``
   * - signoff-release-6
     - route-37
     - all, with ``--release``
     - SIGNOFF PASS, lock and record matched
     - ``signoff_full.rst``
   * - signoff-clean-5
     - route-37, rebuilt in a fresh clone
     - ``make signoff``
     - SIGNOFF PASS, record matched, same netlist and DEF; clock check and own checks passed
     - ``signoff_full.rst``
   * - handoff (route-37)
     - route-37
     - ``make handoff``, ``make handoff-test``
     - HANDOFF PASS, views within 0.25 ns of sign-off on its parasitics; 9 of 9 broken views caught
     - ``handoff_timing.rst``
   * - grid-current-2
     - route-37, power of signoff-full-15
     - ``make grid-current``
     - passed: worst via4 cut at 11.2% of its limit, every strap under 5%
     - ``ir.rst``
   * - spare-trial-2
     - route-37
     - ``make spare-trial``
     - frozen check passed: no cell added, moved or resized, two nets rerouted
     - ``spares.rst``
   * - pin-access-4
     - route-37
     - ``make pin-access``
     - 273 of 273 pins reached, no violation, no net over the antenna limits
     - ``pin_access.rst``
   * - signoff-change-1
     - change-4 (release 1.4)
     - all, with ``--record``, on ``signoff/peppermint_rx-frame_level.toml``
     - SIGNOFF FAIL: equiv (220 multiplier registers undecided); electrical open (23 slews at ss); frozen passed
       with 58 nets rerouted and no cell changed
     - ``change.rst``
   * - signoff-release-7
     - change-4 (release 1.4)
     - all, with ``--release``
     - SIGNOFF FAIL: equiv and electrical as above; 29 checks passed, record matched
     - ``change.rst``
   * - change-1 to change-4
     - route-37 with the change
     - ``make change`` and the change's own checks
     - change-4 kept for release 1.4's first sign-off; slew misses of change-1 to change-3 in ``change.rst``
     - ``change.rst``
   * - signoff-equiv-1
     - change-4, synthesis that follows release 1.3's operator choices
     - ``--only equiv,rtl``
     - equiv: the same 220 multiplier registers undecided; rtl passed
     - ``change.rst``
   * - change-5
     - route-37 with the change
     - ``make change`` (trials 5a to 5e) and the change's own checks
     - no slew over 0.75 ns at ss (worst 0.706 ns); clock check, DEF and mask comparisons passed; 53 nets
     - ``change.rst``
   * - signoff-elec-1
     - change-5
     - ``--only slack,electrical,frozen``
     - every slew item passed; failed only on the pending row for the slew, then removed
     - ``change.rst``
   * - signoff-change-2
     - change-5 (release 1.4)
     - all, with ``--record``
     - SIGNOFF OPEN: 29 checks passed; equiv open under its pending row (220 multiplier registers undecided);
       frozen passed with 53 nets rerouted and no cell changed
     - ``change.rst``
   * - signoff-release-8
     - change-5 (release 1.4)
     - all, with ``--release``
     - SIGNOFF FAIL on equiv alone (no pending row in a release run); 30 checks passed, record matched; mutants 28
       of 30 and 20 of 20
     - ``change.rst``, ``mutants.rst``
   * - signoff-equiv-2
     - change-5, incremental synthesis as ``files.synth``
     - ``--only equiv``
     - all 7,781 registers, 109 outputs and 384 macro inputs proved in 24 s; failed only on the pending row, then
       removed (a run before it stopped on a netlist that did not parse)
     - ``change.rst``
   * - signoff-change-3
     - change-5 (release 1.4)
     - all, with ``--record``
     - SIGNOFF PASS: 30 checks passed, pending list empty; equiv 7,781 of 7,781 registers; frozen 0 cells and 53
       nets rerouted; mutants 28 of 30 and 20 of 20
     - ``change.rst``
   * - signoff-release-9
     - change-5 (release 1.4)
     - all, with ``--release``
     - SIGNOFF PASS: 31 checks passed, record of signoff-change-3 matched in 17 of 17 items
     - ``change.rst``
   * - signoff-clean-6
     - route-37 and change-5, rebuilt in a fresh clone of d6e37d4
     - ``make signoff``
     - SIGNOFF PASS on both configurations, release 1.3's record matched; route-37's netlist, change-5's DEF and
       netlist and the incremental synthesis at the same SHA-256; clock checks and every own check passed; 2 h 17 min
     - ``change.rst``
   * - signoff-compact-1
     - compact-9 (release 2.0 trial)
     - all, with ``--record``
     - SIGNOFF FAIL on electrical alone: ``u_ring2.u_macro/din0[23]`` at 0.768 ns of edge at ss against 0.75 ns,
       on a net along the bare south strip; 28 checks passed; power 65.79 mW
     - ``floorplan.rst``
   * - signoff-compact-2
     - compact-19 (release 2.0 trial)
     - all, with ``--record``
     - stopped by hand once compact-29 replaced it, after 27 checks had passed, electrical 28 of 28, DRC and LVS
       among them; gatesim and mutants not reached
     - ``floorplan.rst``
   * - signoff-compact-3
     - compact-29 (release 2.0)
     - all, with ``--record``
     - SIGNOFF PASS: 30 checks passed, pending list empty; setup 0.494 ns, hold 0.139 ns, power 66.44 mW, IR drop
       0.20%; mutants 28 of 30 and 20 of 20
     - ``signoff.csv``
   * - signoff-release-10
     - compact-29 (release 2.0)
     - all, with ``--release``
     - SIGNOFF PASS: 31 checks passed, record of signoff-compact-3 matched in 17 of 17 items
     - ``signoff.csv``
   * - signoff-clean-7
     - compact-29, rebuilt in a fresh clone of afcd8b0
     - ``make signoff``
     - SIGNOFF PASS, 30 checks (no lock outside the project's folder); compact-29's DEF and netlist at the same
       SHA-256; clock check, scan, reset, switch test, four faults, grid current, hand-off within 0.25 ns of
       sign-off and pin access passed; 67 min
     - ``signoff_compact.rst``
   * - signoff-clean-8
     - compact-29, rebuilt in a fresh clone of 33bd810 on a newly started machine
     - ``make signoff``
     - SIGNOFF PASS, 30 checks (no lock outside the project's folder); compact-29's DEF and netlist at the same
       SHA-256; every own check passed with signoff-clean-7's figures; 69 min, ``.ci/run`` beside it
     - ``signoff_compact.rst``
   * - signoff-timing-1
     - compact-31 (release 2.1 trial: release 2.0's RTL, new constraints)
     - ``--only`` corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, crossings
     - failed on sdc alone: ``adc_clk`` had no uncertainty once the ADC ports were timed against it; setup 0.490
       ns, hold 0.148 ns
     - ``clock_tree.rst``
   * - signoff-sdc-1
     - compact-31, with ``adc_clk``'s uncertainty
     - ``--only sdc,slack``
     - passed, sdc 32 of 32 items
     - ``clock_tree.rst``
   * - signoff-sdc-2
     - compact-31, with release 2.0's constraints
     - ``--only sdc``
     - failed as expected: the ADC inputs and ``adc_rate`` are not timed from ``adc_clk`` at its pin (28 of 32
       items)
     - ``signoff_compact.rst``
   * - signoff-compact-4
     - compact-32 (release 2.1)
     - all, with ``--record``
     - SIGNOFF PASS: 30 checks passed, pending list empty; setup 0.350 ns, hold 0.141 ns, power 65.38 mW, IR drop
       0.19%; mutants 28 of 30 and 20 of 20. A first start stopped on the lock check, which found changed locked
       unit vectors and a port entry that set ``against`` again; both were put right before this run
     - ``signoff.csv``, ``signoff_compact.rst``
   * - signoff-release-11
     - compact-32 (release 2.1)
     - all, with ``--release``
     - SIGNOFF PASS: 31 checks passed, record of signoff-compact-4 matched in 17 of 17 items
     - ``signoff_compact.rst``
   * - signoff-clean-9
     - compact-32, rebuilt in a fresh clone of 31b746e
     - ``make signoff``
     - SIGNOFF PASS, 30 checks (no lock outside the project's folder); compact-32's DEF and netlist at the same
       SHA-256; clock check, scan, reset, switch test, four faults, grid current, hand-off and pin access passed;
       56 min
     - ``signoff_compact.rst``

