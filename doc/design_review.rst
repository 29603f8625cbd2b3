=============
Design review
=============

The plan was reviewed against the requirements before design work began. Each row gives a failing case that was
worked through the plan, its severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named ``tb/peppermint_rx_tb.sv`` with their ``+test`` name. A second reading of the plan found
cases S1 to S6, which follow the first table.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second pass over the ring with the live detector repeats its decisions, and an ACK well above the
       convergence threshold is found again at its end and stored in a second slot.
     - serious
     - One re-search per convergence after a coefficient load, starting after the last stored frame, summing all
       preamble symbols against its own threshold, and reading burst flags after their rewrite.
     - ``research`` run: one slot and one interrupt for a frame seen once; the model's re-search case
   * - R2
     - A re-search reading four samples a cycle takes port 1 of every ring bank, so the live search loses reads,
       and the datapath needs eight multipliers.
     - serious
     - One search datapath at one sample a cycle, with a reserved cycle for every live sample.
     - ``research`` run in high-rate traffic with a forced re-search, no frame lost
   * - R3
     - With 16-bit coefficients the LMS step rounds to zero once the blocker is 36 dB down at ``mu = 2^-6``.
     - serious
     - 26-bit coefficient accumulators whose top 16 bits feed the multipliers and the memory.
     - ``model/lms_precision.py``; the canceller unit test
   * - R4
     - Slots written in low-rate mode keep energy records from half a millisecond earlier and erase clean chips.
     - minor
     - Ring control writes the neutral record into every slot that ends without a monitor record.
     - ``burst`` run: neutral records in low-rate slots
   * - R5
     - Eight 4-bit energies fill the record, so the burst flag never reaches the despreader.
     - minor
     - The record holds eight 3-bit energies, the burst, neutral and blocker flags and a sequence number.
     - ``burst`` run: burst flag in the slots of the burst
   * - R6
     - A second ``RATE_SEL`` write during a handover can turn on both clock gates.
     - serious
     - The write holds ``PREADY`` until the new clock runs, and the mux's enables are interlocked through their
       own synchronizers.
     - ``switch`` run: back-to-back reversing writes, every core clock phase at least 6.25 ns
   * - R7
     - A reset of ``clk_sys`` alone clears ``RATE_SEL`` and moves the core to ``clk_lo`` under 16 Msps traffic.
     - serious
     - ``RATE_SEL`` is cleared by the core reset only.
     - ``resets`` run: ``rst_sys_n`` alone in high-rate traffic, no sample lost
   * - R8
     - Across a switch the half-band output can follow the previous one after 5 to 7 core cycles, which breaks the
       schedule.
     - serious
     - A two-entry buffer ahead of the canceller. A schedule starts only after the previous one ends.
     - ``switch`` run; the schedule assertions in ``rx_canceller``
   * - R9
     - Searches and weights read ring and energy words that were never written.
     - serious
     - The ring write count bounds every search, and neutral records fill the slots that the monitor misses.
     - four-state reset simulation with an early re-search (``scripts/reset_xcheck``)
   * - R10
     - A PLL that stops high holds a latch-based clock gate open through both resets.
     - serious
     - Falling-edge enable flops cleared asynchronously by the core reset, ANDed with each clock.
     - ``switch`` run: ``clk_hi`` stopped high, then both resets, the core restarts on ``clk_lo``
   * - R11
     - Macros pushed against the core edge strand the pins on their outer edge.
     - serious
     - Each macro row stands about 60 um inside the core edge with a channel of rows, and 60 um between macros.
     - ``scripts/check_floorplan.py`` in CI; global routing of the first placement
   * - R12
     - met4 straps cannot cross the macros, whose met4 is obstructed.
     - serious
     - met4 straps stop at the macro halos, and met5 crosses the macros and drops onto their met4 stripes.
     - DRC, LVS and static IR of the first routed layout
   * - R13
     - The plan named four north macros but placed four on the south side, leaving 69 um for 104 APB pins.
     - minor
     - ``u_frame_ram`` is in the north row and the south side keeps the wide APB window.
     - ``scripts/check_floorplan.py``
   * - R14
     - The clock mux takes a third of the insertion budget and shortens the SRAM read window.
     - minor
     - ``rx_clock_ctrl`` sits at the clock pins, with 1.2 ns before the mux output and 2.3 ns for the tree.
     - trial clock tree after the first placement (``make cts_trial``)
   * - R15
     - The cell estimate starts 4% above the 38,000-cell target.
     - minor
     - ``TAPS`` is set from the first synthesis, 12 or 16.
     - per-module counts of the first synthesis, recorded in ``runs/``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reference delayed by 1 us leaves about 1 dB of cancellation for a 2 MHz wide Wi-Fi blocker, because flat
       noise of that width is almost unpredictable 8 samples ahead.
     - serious
     - The reference is delayed by one sample, and adaptation runs only while the monitor's blocker flag is set.
     - ``model/lms_precision.py`` suppression table; ``workload`` run with a blocker
   * - S2
     - The ADC has no core clock and no rate, so its strobes fall into the switch gap or are missed at 32 MHz.
     - serious
     - ``adc_clk`` forwards the core clock and ``adc_rate`` gives the running rate. The ADC sends nothing while
       the clock is stopped.
     - ``switch`` run: ``ADC_COUNT`` equals the strobes sent
   * - S3
     - A core reset during a waiting ``RATE_SEL`` write hangs APB or ends the write without error.
     - serious
     - Such a write ends with ``PSLVERR`` and ``RATE_SEL`` is 0.
     - ``resets`` run
   * - S4
     - After a channel change the re-search decodes a frame whose preamble came from the old channel.
     - serious
     - The re-search starts no earlier than 16 samples after the channel change, and a change abandons frames in
       progress.
     - despreader unit test; ``research`` run
   * - S5
     - ``rst_sys_n`` clears the pass-through stages and corrupts DMA traffic that has no stall.
     - serious
     - The pass-through has no reset.
     - ``resets`` run: the bus keeps forwarding through ``rst_sys_n``
   * - S6
     - A core write that timed out can still take effect later, or its late acknowledge can end the next access.
     - serious
     - A timed-out request stays pending until acknowledged or reset, every other core access ends with
       ``PSLVERR`` meanwhile, and the write may still take effect.
     - ``switch`` run: ``RATE_SEL`` to a stopped clock, then a core access

Closure review
==============

After the first full sign-off the open items and the weaknesses that bear on the targets were worked through
again. Each row gives the case, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Five mutants survived the testbench: LSB faults in one canceller product and one half-band tap, a slower
       re-search prefetch, the canceller's held sample across a rate change and an unreset synchronizer stage.
     - minor
     - The specification gives the cycle of a re-search frame's publication and of the convergence signal, and the
       bench holds both interrupts to the model's cycle. A convergence case on the edge of its threshold moves
       with one LSB. The held sample needs strobes closer than the interface allows, and the unreset stage is
       cleared by a ``clk_sys`` edge before it is used, so both stay survivors.
     - ``research`` and ``canceller`` runs; ``runs/mutants.rst``
   * - C2
     - IR drop was analysed with the whole met5 straps as feeds, which understates the drop at the strap ends
       where the chip grid joins the block.
     - minor
     - The feed points are generated from the routed layout at both ends of every met5 strap on the west and east
       edges (``scripts/power_sources.py``), and ``make signoff`` fails when the committed list differs.
     - ``runs/ir.rst``; ``make power-sources``
   * - C3
     - With back-to-back ``RATE_SEL`` writes the second switch can land before the first run's tagged sample reaches
       the channel filter, which then filtered that run at the running rate.
     - serious
     - The rate of a run travels with its tag through the half-band and the canceller (RTL change after the
       freeze).
     - ``switch_frames`` run, case ``sw_back_to_back``; unit tests of the three units; ``make switch-test``
   * - C4
     - At a high-to-low switch in automatic adaptation, the last old-rate half-band output can reach the canceller
       after the monitor has stopped, and its update is then not applied while the model applies it.
     - minor
     - None needed. The rate change starts a coefficient load, which writes every tap before its reference
       becomes non-zero, so the skipped update never reaches an output.
     - ``switch_frames`` run, case ``sw_adapt_blocker``, compared exactly
   * - C5
     - The rate-switch test counted samples and writes, so a duplicated or corrupted sample passed it.
     - serious
     - The test compares every ring write with the reference model fed with the captured samples and switch times.
     - ``make switch-test``; fault ``corrupt_run_start``; ``runs/switch_test.rst``
   * - C6
     - The core tree left 0.033 ns of skew margin, and the rate-tag change took it over the limit (0.623 ns): the
       far SRAMs' long-wire cells loaded two register branches, and single-pin SRAM leaves arrived early.
     - serious
     - The long-wire cells hang on their own copy of the branch driver, and each SRAM leaf and the gated tree's
       first cell are sized to the registers' mean arrival.
     - ``make clock-check``; ``runs/clock_tree.rst``
   * - C7
     - The floorplan derived the outline from the cell area, so an RTL change or an ECO could move the frozen die.
     - minor
     - The die and core are fixed figures, the floorplan reports the utilization that results, and the floorplan
       check fails on any other die.
     - ``make floorplan-test``; the ``die_area_um2`` goal of the sign-off run
   * - C8
     - The unit tests and the netlist checks of the project ran outside CI.
     - minor
     - ``make ci`` runs the unit tests, the script tests and the scan, reset, rate-switch and fault cases on the
       CI flow's netlist.
     - ``make ci``
   * - C9
     - The hand-off constraints fixed the reference register of each port budget at the slow corner, and read hold
       50 ps better than the flow at the typical corner.
     - minor
     - One hand-off constraint file for each mode and corner.
     - ``make handoff``
   * - C10
     - The fill held no decap cells, because the fill command placed decaps beside ``and2_0``, whose npc shapes
       then broke npc.2.
     - serious
     - The fill step places decaps in every free stretch of three sites or more and keeps a one-site spacer beside
       the masters that a test derives from the kit's layouts (``and2_0`` alone). ``and2_0`` is also replaced by
       ``and2_1`` at placement, since antenna loads abutted it regardless of its padding.
     - ``make script-tests`` (``tests/fill``); DRC of signoff-full-10; ``runs/decaps.rst``
   * - C11
     - The layout had no spare cells, so any functional fix after release needed every layer again.
     - serious
     - 49 spare groups of 13 cells, 1.5% of the logic cells, where the registers are densest, every register within
       132 um of one. Each group's flops hang on their own copy of the nearest register leaf. The procedure of a metal-only
       change and its ``[frozen]`` keys are in *Changes with the spare cells*.
     - equivalence, LVS, structure and electrical checks of signoff-full-10; ``make scan-test``; ``make
       spare-map``; ``runs/spares.rst``
   * - C12
     - The grid's current density was checked once by a script that was not kept.
     - minor
     - ``make grid-current`` solves the grid at the IR feed points with the sign-off run's power per instance and
       judges every strap and via array against the technology LEF's limits. It is part of ``make own-checks``.
     - ``make grid-current-test`` (a narrowed strap fails); ``runs/ir.rst``
   * - C13
     - Integration had no netlist with supply connections for chip LVS.
     - serious
     - ``make handoff`` writes ``peppermint_rx_supply.v`` with every instance of the routed DEF that has supply pins,
       each on ``VDD`` or ``VSS``, and the hand-off check reads it back.
     - ``make handoff-test`` (a dropped supply pin fails)
   * - C14
     - No top-level router had been run against the abstract, whose obstruction covers the whole block. The trial
       then showed that a ``dma_in`` input allowed only about 40 um of met3 on the top before the antenna limit.
     - serious
     - ``make pin-access`` routes a trial top to every signal pin. Every input now has a diode beside its pin, which
       the abstract carries as diffusion area.
     - ``make pin-access-test``; ``runs/pin_access.rst`` (pin-access-1 and -2)

Release 1.2 review
==================

The power plan of release 1.2 was read against the requirements and the release 1.1 layout and records before the
RTL changed. P1 to P3 are its cases; the rows after them are weaknesses that the work itself found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Fault
     - Severity
     - Fix or reason
     - Test or run
   * - P1
     - The power goal counted the fixed power that sign-off adds for each SRAM (21 mW) as recoverable.
     - serious
     - The goal is 70 mW of ``power_mw``, set in the project's sign-off configuration, and the table of each unit's
       power by group and each bank's load rate came from release 1.1's power by instance before the banks were
       chosen.
     - ``runs/power.rst``; the ``goals`` check of signoff-full-12
   * - P2
     - Gates near their banks would have added about 0.6 ns to branches that already ended at 3.41 ns.
     - serious
     - Not met. The plan's structure (every gate beside the test mux) reached 5.02 ns at placement; gates hung in
       the register tree, 5.44 ns; a tree of buffers to gates beside their banks, 4.40 ns. The layout keeps the
       last, at 4.79 ns of insertion and 0.93 ns of skew at ss (limits 3.5 and 0.6), and meets the limits at tt
       and ff. Each SRAM port gate hangs an inverter pair above the register leaf nearest its pin.
     - ``runs/clock_tree.rst`` (tree-2 to tree-4, route-20 to route-23); ``make clock-check`` fails at ss
   * - P3
     - The APB-side SRAM ports are selected by the APB setup-phase decode, which is not registered.
     - minor
     - Their gates take the decode; the enable is timed from the 10.4 ns input budget.
     - setup in ``func_hi`` and ``func_lo`` of signoff-full-12 (the gating checks of the ``slack`` check); the
       ``registers`` and ``frames`` runs of the locked bench
   * - W1
     - The core tree misses its insertion and skew limits at the slow corner (P2).
     - serious
     - Open. A gate and its bank's own tree take 0.6 to 1.6 ns at ss on top of the distance from the mux at the
       north edge. Gates cloned per register leaf, in the place of the leaf's inverter pair, were not tried.
     - ``make clock-check``
   * - W2
     - The held input sample of the canceller is now mutant 6; it survives for the reason of release 1.1's mutant
       27.
     - minor
     - Listed with its reason in ``runs/mutants.rst``; the bench is locked for this release.
     - mutants check of signoff-full-12
   * - W3
     - The unit benches do not see every gate: forcing the enable high on the half-band and ADC output banks, the
       monitor's sample buffer and its record word passed them, and so did removing ``flush != 0`` from the
       despreader's point and chip enables or widening the canceller's waiting-sample enable.
     - minor
     - The locked top-level bench, the equivalence proof and the RTL check cover the gated netlist as a whole; the
       unit benches were not extended for this release.
     - unit benches (``make unit``); ``equiv`` and ``rtl`` of signoff-full-12
   * - W4
     - The monitor's unit bench holds its clock enable high, so the AND of the monitor's enable into each bank
       enable is not exercised there.
     - minor
     - The top-level bench runs the monitor gate through every high-rate run and rate switch.
     - ``workload``, ``switch`` and ``switch_frames`` runs
   * - W5
     - The floorplan found the core read port of each SRAM by its clock net, which the port gates hid, and turned
       ``u_energy_ram`` the other way (route-22); sign-off passed it, and only the floorplan check of ``make ci``
       saw it.
     - serious
     - The floorplan and its check follow a port's clock through its gate; route-23 has the 1.1 orientation.
     - ``make ci`` (floorplan check); ``make floorplan-test``

Release 1.3 review
==================

The clock tree plan of release 1.3 was read against the requirements, the release 1.2 records and the flow's
clock stage before the RTL and the flow changed. T1 to T5 are its cases; the rows after them are weaknesses that
the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Fault
     - Severity
     - Fix or reason
     - Test or run
   * - T1
     - A gate copy on 16 to 40 registers overran the leaf budget and the clock slew limit.
     - serious
     - Leaves are sized by estimated load, planned at 0.036 pF with at most 12 registers within 60 um, and a leaf
       that reads over 0.038 pF after the tree is built is split. Ungated registers hang on the same
       ``sdlclkp_4`` with its enables tied high. At the tree stage every leaf takes at most 0.490 ns at ss and
       its loads see at most 141 ps at tt (tree-12); routed (route-37), four leaves take 0.501 to 0.507 ns and
       the worst tt slew is 146 ps.
     - ``runs/clock_leaves.tsv`` (tree-12); leaf table of ``make cts``; ``clocks`` of signoff-full-15
   * - T2
     - SRAM port gates and spares as sinks of the builder brought back the trial tree.
     - serious
     - The builder balances the register leaves only. Port gates and spare leaves hang beside the nearest leaf,
       fed from its input (a copy of its driver beyond 400 um), sized by measurement to the registers' mean, with a
       buffer of the tree's kind ahead where that comes nearer; the last layout step resizes them on extracted
       parasitics and takes the buffer out of a branch still 0.1 ns late.
     - latency by group in ``runs/clock_tree.rst``; ``make clock-check`` on route-37 (``clk_sys`` 2.015 ns,
       0.395 ns)
   * - T3
     - An inverter added by the tree builder behind an inverting test mux would have put ``adc_clk``, the reset
       synchronizer and the rate status flop on the inverted edge.
     - serious
     - A ``clkinv_16`` in the RTL after each inverting test mux is the clock of its tree; the builder's root
       buffer is taken out, so nothing stands between that inverter and the tree's top.
     - locked bench on the routed netlist (gate-level, switch and stop-high cases) and ``equiv``, ``rtl`` and
       ``electrical`` of signoff-full-15; ``make switch-test`` on route-37; root at 0.994 to 1.099 ns at ss
   * - T4
     - A frozen logic check would fail on the rebuilt mux.
     - minor
     - Sign-off's frozen check holds the pins, their order and the outline against route-23; the floorplan places
       the pins from the same start file; the logic is proved by equivalence.
     - ``frozen``, ``equiv`` and ``rtl`` of signoff-full-15
   * - T5
     - The plan's wire step was already in the flow.
     - minor
     - Dropped; the budget is 0.75 ns to the root inverter, 1.95 ns of tree, 0.50 ns of leaf, and the placement
       trial is held to 3.27 ns and 0.49 ns.
     - stages by run in ``runs/clock_tree.rst`` (``make clock-stages``)
   * - W6
     - The core tree keeps 0.029 ns of skew margin at ss on route-37 (0.571 ns from ``clk_hi``, 0.574 ns from
       ``clk_lo``, limit 0.6 ns) against the 0.05 ns asked, after missing the limit on route-33 (0.611 ns); the
       placement trial missed its 0.49 ns (0.574 ns); ``clk_sys`` keeps 0.105 ns of skew margin against the 0.15
       ns asked.
     - serious
     - The limits are met; the margins stay open after eight tree structures and fourteen routed layouts. The
       builder leaves its last levels 0.38 ns apart at the leaves' inputs, and the 5% derates on some 2.8 ns of
       latency take 0.28 ns. The last ECO step resizes the inverters just above the earliest and the latest
       leaves; it stops at the early end on the 0.20 ns slew limit, and at the late end where a larger inverter
       loads the level above. Insertion is met with 0.37 ns to spare.
     - ``make clock-check`` on route-37; ``runs/clock_tree.rst``
   * - W7
     - The stage from the pins to the root inverter overran its 0.75 ns budget (1.12 ns at placement), since the
       root inverter now drives the tree's top (0.38 pF) that the builder's root buffer drove before.
     - minor
     - The tree stage ended 0.47 ns under its own budget, so insertion is met; recorded as found.
     - ``make clock-stages STAGE=clock``
   * - W8
     - ``make place`` had failed its floorplan check since release 1.1 on the spare flops, which are on no scan
       chain by design; neither ``make gds`` nor CI runs that target.
     - minor
     - The check leaves flops named ``spare_*`` out of the unchained count.
     - ``make place``
   * - W9
     - The antenna repair hung a ``clkinv_1`` with its output open on a long clock trunk net as a load; the walk
       down the tree took it for a tree cell and stopped the last ECO round.
     - minor
     - A clock buffer or inverter counts as a tree cell only where it drives a net.
     - route-34's ECO database; route-35 to route-37
   * - W10
     - An SRAM port gate within the 400 um reach hung directly on a leaf's net: ``u_ring2.u_port0_gate`` at 393 um
       put 0.095 pF of wire on the net of the seven latest leaves of route-33, whose slew at ss was 0.237 ns
       against about 0.10 ns on their neighbours. Moved beside its leaf, the gate drove that wire itself with
       0.21 ns of clock slew at tt, over the 150 ps limit (route-36).
     - moderate
     - The reach is 150 um: three more gates hang on a copy of their leaf's driver, at their SRAM pins. Alone that
       loaded the level above (route-34, 0.650 ns); with the ECO step at the tree's ends it gave route-37.
     - route-34 to route-37 in ``runs/clock_tree.rst``
   * - W11
     - The tree stage's leaf check (``make cts``) fails on route-37: ``u_energy_ram.u_port0_gate.u_cell``, on a copy
       of its leaf's driver 169 um away, drives its SRAM pin with 0.153 ns of slew at tt on the placement
       estimate, over 0.150 ns. The port gates are sized to the registers' mean arrival without a slew bound.
       Routed, after the last ECO round resized it, that slew is 0.090 ns; four leaves take 0.501 to 0.507 ns at
       ss, over the 0.50 ns planned.
     - minor
     - Open, recorded as found; sign-off's clock slew check passes (137 ps at the worst clock pin at tt). A slew
       bound on the branch sizing is the fix; it was not made for this release.
     - ``make cts`` and ``make clock-check`` on route-37

Review of the metal-only change
===============================

The plan of release 1.4 was read against the requirements, route-37's records, *Changes with the spare cells* and
the register block before the change was made. Rows W12 onward are weaknesses found while it was made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A spare leaf has ``GATE`` and ``SCE`` on its group's high tie, and either opens it. With the write enable
       on ``GATE`` alone, the field would load the random ``pwdata`` between transfers on every ``clk_sys`` edge.
     - serious
     - The change moves ``SCE`` of ``spare_22_leaf`` and ``spare_01_leaf`` to ``scan_en`` with the enable on
       ``GATE``.
     - ``frame_level`` run: writes of other registers with bits 10:8 different, idle bus cycles, then a read;
       sign-off's gating check on the two leaves (signoff-change-1)
   * - E2
     - The flops near the ``clk_sys`` groups clear on the core reset or have no reset, while the field must keep
       its value through a core reset and clear on ``rst_sys_n``.
     - serious
     - Each flop of the field takes the net on ``RESET_B`` of ``u_apb_regs.irq_enable[0]``, and the far one
       through ``spare_24_buf_1``.
     - ``frame_level`` run: a core reset alone at level 5 with frames waiting, a ``clk_sys`` reset alone; reset
       X-check on the patched netlist
   * - E3
     - The patched netlist as ``files.synth`` would make the equivalence check compare the layout with itself.
     - serious
     - ``files.synth`` is the synthesis of the changed RTL, and ``design`` lists the patched copy. Since release
       1.4's fourth attempt at equivalence it is the incremental synthesis: release 1.3's synthesis with the
       changed registers and their input logic from the full synthesis of the changed RTL, never the patched
       netlist (W16).
     - sign-off's equiv and rtl items (signoff-change-1, signoff-change-3); ``make change-incremental``
   * - E4
     - Route-37 keeps 0.026 ns of core skew margin and 0.105 ns on ``clk_sys``, and a metal-only change cannot
       touch the tree.
     - serious
     - The change is held to the limits and to route-37's own skew; the shortfall stays open from release 1.3.
     - ``make change-clock-check``: 0.571 and 0.574 ns core, 0.394 ns ``clk_sys``
   * - E5
     - Given the whole database, the router moves neighbours and clock trunks, and the frozen layers see only
       via4 and met5.
     - serious
     - The changed nets are routed in a scratch design where every other net is special wiring, and spliced back;
       the DEF comparison fails on any other net that moved.
     - ``make change-compare`` and ``change-compare-test`` (a moved clock wire fails); sign-off's
       ``nets_rerouted``
   * - W12
     - The change must read about ten one-drive nets beside the APB registers, where the only spare group
       (``spare_22``) has ten cells and one ``buf_4``; a one-drive net carried 130 um to the next group, or a
       one-drive spare output between groups, reaches 0.78 to 0.92 ns of slew at ss.
     - serious
     - Closed by change-5: the readers of ``PENDING != 0`` move to the new comparator, so ``irq`` and read data
       bit 0 need no gates; single-stage spare outputs stay inside their group, the weak nets are forwarded by
       buffered outputs and inverters, and they are routed first. No pin is over; the worst is 0.706 ns. Change-1 to
       change-4 left 23 to 42 pins over.
     - sign-off's electrical check (signoff-change-2; signoff-change-1 on change-4); *Changes with the spare cells*,
       section "Release 1.4"
   * - W13
     - The register diff and the lookup of existing nets rest on random patterns, which can miss a difference
       that only a rare state shows.
     - moderate
     - Registers that read a new register are listed by structure; half of the patterns hold the APB decode; the
       reconnected netlist is compared again before routing, and sign-off proves the result.
     - ``change-verify`` (0 of 7,767 registers differ), ``tests/change/run_stale_change.py``; sign-off's equiv
   * - W14
     - In the scratch design the clock nets are special wiring without their wide-spacing rule, so the router may
       bring a changed wire to the default spacing of a clock wire.
     - minor
     - On met3 and met4 a routing blockage one track wide now runs beside each clock wire in the scratch design,
       so no changed wire comes to the default spacing of a clock trunk there; on met1 and met2 it still may. The
       tree's rule is the flow's choice, not a rule of the kit, and DRC passes.
     - sign-off's DRC (signoff-change-2); ``make change-clock-check``
   * - W15
     - The three flops of the field keep their scan pins tied and are on no chain, so their logic has no scan
       coverage.
     - minor
     - Listed by the scan test, which names them among the spare flops in use.
     - ``make change-netlist-checks``
   * - W16
     - Sign-off's equivalence check leaves 220 registers of the canceller's complex multipliers undecided: the
       synthesis of the changed RTL builds them in another structure than the one that route-37 keeps.
     - serious
     - Closed by the fourth attempt. Three attempts had left the same 220 registers: plain synthesis, the
       ``[[retimed]]`` entry, and synthesis that builds the operators as release 1.3's did, which still maps the
       multipliers to other cells (62 full adders against 49 in one product bit's cone). ``files.synth`` is now
       the incremental synthesis of ``make change-incremental``: release 1.3's synthesis, with the eight registers
       of the register diff and their input logic as the synthesis of the changed RTL built them. Equivalence
       proves all 7,781 registers; the ``[[retimed]]`` entry and the pending row are gone. What this leaves
       unproved is W20.
     - signoff-change-1, signoff-release-7, signoff-equiv-1, signoff-change-2, signoff-equiv-2, signoff-change-3
   * - W17
     - A new control mutant survives: ``research_frame`` of the despreader's second context inverted after a lock,
       which then toggles on each sample; where a frame's decision falls an odd number of samples after the lock
       the descriptor is right again, as in ``hi_research``.
     - minor
     - Closed by a third part of the ``research`` run: thresholds that lock two samples ahead of the correlation
       peak, in a commanded re-search and again live, so the flag is judged after an even count; it failed on the
       mutant made by hand and passes on the design.
     - signoff-release-8 (20 of 20 control mutants); ``runs/mutants.rst``
   * - W18
     - Moving the readers of an existing net changes logic that the change does not rebuild, and a reader that
       also fed another register would change that register too.
     - moderate
     - The map moves a reader only when its whole fan-out reaches registers of the change and stops on a reader
       that reaches both; the pop command's reader kept the old net. The register diff of the reconnected netlist
       and sign-off's rtl check compare every register with the changed RTL.
     - ``change-verify`` (0 of 7,767 registers differ), ``make change-map-test``; signoff-change-2's rtl
   * - W19
     - The ``clk_sys`` tree of route-37 has 0.105 ns of skew margin, and its skew moves by a few picoseconds with
       wiring that the change lays near its trunks (0.394 to 0.400 ns across the trials, against a bar of
       0.3955 ns).
     - minor
     - Keep-outs beside the clock wires on met3 and met4; change-5 keeps 0.395 ns.
     - ``make change-clock-check``
   * - W20
     - Sign-off's equivalence check proves the patched layout against the incremental synthesis, whose logic
       outside the eight changed registers is release 1.3's synthesis. That this logic computes what the full
       synthesis of the changed RTL computes is not proved: the multipliers' two structures are beyond the
       proof.
     - minor
     - The RTL outside ``IRQ_ENABLE``'s field, ``IRQ_STATUS`` and the interrupt is release 1.3's, which
       signoff-full-15 proved route-37 against. ``make change-incremental`` compares the incremental and the full
       synthesis on 65,536 random patterns a register (0 of 7,767 registers and 117 outputs differ), and sign-off's
       rtl check proves the patched layout against the changed RTL where it can and runs the rest, the
       multipliers among them, on random cycles.
     - ``make change-incremental change-incremental-test``; signoff-change-3's rtl

Release 2.0 review
==================

The plan of the compact derivative was read against the requirements, the locked compact limits, the SRAM views,
release 1.x's floorplan records and the flow's settings before the floorplan was built. Rows W21 onward are
weaknesses found while the slot was closed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A full south row would leave the 104 APB, scan, ``clk_sys`` and ``irq`` pins no window: their wires, the
       macros' outer-edge pins (74 on ``u_coef_ram``, 40 on each ring bank) and their side-edge pins would share
       about 134 um of gaps, some 300 wires for about 430 tracks.
     - serious
     - Only ``u_ring2`` and ``u_ring3`` stand in the south row, beside an APB window of release 1.x's width;
       ``u_coef_ram`` and ``u_frame_ram`` stand in the middle band. Channels are sized from the wires that pass
       them, side-edge pins included. The second candidate, ``u_frame_ram`` in the south row, was built too.
     - ``scripts/channel_wires.py`` and the trial layouts in ``runs/floorplan.rst``: every channel of the chosen
       floorplan within 0.64 of its tracks, no overflow at any global route; candidate B's two ring channels at
       1.20 and 1.08
   * - D2
     - A slot that cannot be closed would leave the next chip nothing to hand off, since the route stage stops
       on overflow.
     - serious
     - After three floorplans the best is still routed to GDS, signed off with each miss in the pending list
       and handed off with its views, marked not signed off.
     - not needed: the first floorplan closed; the README's release row says so
   * - D3
     - Release 1.x cannot pass the lock comparison from its commit, since the lock now holds the folded bench
       and the compact limits.
     - serious
     - A 1.x release is rebuilt in a fresh clone outside the project's folder, where sign-off finds no lock to
       compare, against the 1.x limits of its own commit, which are unchanged. A further change to the first
       chip's block starts from release 1.4's commit.
     - none in this release; release 1.4's rebuild was signoff-clean-6
   * - W21
     - The skew of either tree moved by up to 0.15 ns from one layout to the next with changes that touched
       neither its root nor its leaves' plan, since the builder's clusters and levels follow the placement; the
       canceller's worst setup path moved between 0.04 and 0.78 ns with it.
     - moderate
     - Repair after routing keeps 0.15 ns of setup in hand; leaves are sized within 0.47 ns and split beyond;
       leaf drivers are upsized where their leaves' edges exceed 0.20 ns; leaves are planned at 0.032 pF. The
       figures of a layout repeat exactly at the pinned thread count, but a small change of the floorplan or the
       netlist can move the trees by that much again.
     - ``make clock-check`` and ``make cts`` on every layout; ``runs/clock_tree.rst`` lists compact-1 to the
       release layout
   * - W22
     - ``scripts/channel_wires.py`` sends each outer-edge wire to the nearer channel and counts a strip by the
       most wires side by side; the router may take another way, and the count is a record, not a check.
     - minor
     - The global route of every trial and of the release layout showed no overflow at the channels; the count
       sized the channels and is in the floorplan record.
     - the trial layouts in ``runs/floorplan.rst``
   * - W23
     - The coefficient RAM's system port gate stands 519 um from the nearest ``clk_sys`` register leaf, and the
       energy RAM's in the north row; hung on the register tree as in release 1.x it arrived 0.25 ns late.
     - minor
     - The tree builder balances the three system port gates with the register leaves, and each is sized
       toward the registers' mean with a tree buffer ahead where that comes nearer.
     - ``make clock-check`` (compact-2 against compact-3 in ``runs/clock_tree.rst``)

Release 2.1 repairs
===================

Verification of release 2.0 against the requirements and the specification found the faults F1 to F6. Each was
mended where the same pattern occurs, and each has a test or check that failed on release 2.0's sources and passes
on release 2.1's. Rows W24 onward are weaknesses found while they were mended.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A reset asserted in the last cycle of a transfer reached, as data, registers that it does not clear. A
       ``FRAME_POP`` cut by ``rst_sys_n`` could leave ``read_pointer`` and ``read_gray`` each settled on its own,
       and a ``RATE_SEL`` write or core access waiting when ``rst_core_n`` fell could end with ``apb_pready`` and no
       ``PSLVERR``, because the ``clk_sys`` view of the core reset fell asynchronously into the APB slave.
     - serious
     - The ``clk_sys`` side of the core reset is asserted by a synchronizer on the second ``clk_sys`` edge, from a
       copy of the port that is asserted at once (``u_core_reset_early_sync``), so every register that it clears
       changes just after a clock edge. The early copy reaches only ``apb_pslverr``, so an access that ends after
       the core reset falls ends with an error, and ``apb_prdata`` reads 0 with it. Each decision that
       ``rst_sys_n`` can cut is taken in one flop that it does not clear (``frame_pop``, ``coef_write`` with its
       address and data), and its readers take it a full cycle later. The core's held read word has no reset.
     - ``make unit``: ``scripts/reset_domains.py`` (14 crossings on release 2.0's RTL, none on 2.1's with seven
       capture stages listed, and its fixture every run), the APB register bench's reset sweeps; the structural
       argument below
   * - F2
     - A frame that a re-search running at a channel change stored afterwards, from samples before the change,
       moved the next re-search's start back before the change.
     - serious
     - The despreader keeps the latest of the change's bound and the stored frames' ends: a stored frame
       replaces the held position only where it ends later.
     - ``rx_despreader`` runs ``change`` and ``change_low`` (release 2.0 started the second re-search at 2,997
       instead of 3,946 and 3,923, and stored frame G)
   * - F3
     - A frame dropped for want of a slot bounded the next re-search as if it had been stored, so the re-search
       skipped it once slots were free.
     - moderate
     - Only frames that got a slot set the bound, in the RTL and in the reference model.
     - ``rx_despreader`` run ``dropped`` (release 2.0 started at 1,789 instead of 8,883 and never stored the
       frame)
   * - F4
     - The monitor's ``sample_spacing`` assertion was clocked on the monitor's gated clock, so after a restart its
       past terms reached across the stop and it fired on legal input.
     - minor
     - The assertion counts core cycles on the free-running core clock.
     - ``rx_monitor`` run ``restart``, 30 restarts at every strobe phase (release 2.0's assertion fired at
       47.715 us)
   * - F5
     - The functional modes held the clock mux by case analysis on the enable flops' outputs, which removed every
       path that those flops launch: to ``running_rate`` and the new rate's tag, and to the ``STATUS``
       synchronizers.
     - moderate
     - The case analysis stands on the gates' enable inputs; the crossings from the stopped side of the mux to
       the core clock and ``clk_sys`` are bounded at the capturing period.
     - the flow's timing check lists the enables' slack and fails where one has no timed path (it failed on
       release 2.0's constraints in both modes); ``make enable-case-test``
   * - F6
     - The ADC inputs and ``adc_rate`` were timed from the core clock's mean arrival at the port registers, an
       edge that the ADC cannot see, so the inputs' hold check missed data launched on ``adc_clk`` and
       ``adc_rate`` was given the tree's latency beyond its pin.
     - moderate
     - Both are timed against ``adc_clk`` at its pin, with the core clock's uncertainty; the integration notes
       give the budgets from ``adc_clk``.
     - sign-off's sdc check against the locked ADC limit, which failed release 2.0's constraints on the trial
       layout compact-31 (signoff-sdc-2); slack at every corner of compact-32 (signoff-compact-4). The project has
       no check of its own for this, since sign-off's is the one
   * - W24
     - The core domain keeps F1's pattern against its memories: the ring, energy and frame RAMs' write enables
       and port gates come from registers that ``rst_core_n`` clears asynchronously, so a core reset inside their
       setup window can garble the one word being written. Coefficient, energy and frame window reads from the
       APB take their port enables from the APB state, so a cut read can clock a read port with a runt pulse.
     - minor
     - Not mended. A core reset drops every stored frame and restarts the ring, which rewrites its words before
       use; an energy record garbled so stays wrong in the window until the ring reaches its slot again. The
       window ports that a cut read reaches hold their write enable high.
     - none
   * - W25
     - The one-flop capture stages of F1 and the synchronizers' first stages rely on a full ``clk_sys`` cycle,
       less the timed path, to settle; their failure rate is argued, not computed from a characterized
       resolution constant. The paths through the clear arcs of the ``clk_sys`` side of the core reset are not
       timed by the flow's reports or by sign-off.
     - minor
     - The capture flops' readers have at least 16 ns of the 20.833 ns cycle (``apb_pslverr`` 6.5 ns at the port),
       and the clear arcs' paths had 10.7 ns of slack in a query with those arcs enabled at global placement.
     - the structural argument below
   * - W26
     - The reset-domain check traces ``clk_sys`` registers, clock gates and memory write ports only. It resolves
       constant selects but no other blocking logic, and matches its list of capture stages by name.
     - minor
     - Each listed stage names the registers that it may take, and any other is still reported.
     - the check's fixture, run every time
   * - W27
     - The despreader's runner builds Verilator without assertions, so the assertions in the despreader, its
       contexts and ring control run in the four-state simulator alone. Its new runs read the re-search's start
       through the despreader's internal signal names.
     - minor
     - Not changed in this release.
     - ``make unit`` (four-state simulator)
   * - W28
     - The ``clk_sys`` side of a core reset needs ``clk_sys`` to run while ``rst_core_n`` is low; a core reset
       seen with ``clk_sys`` stopped reaches the ``clk_sys`` registers only if it is still low when the clock runs.
     - minor
     - The interface and integration notes ask for ``clk_sys`` to run during a core reset.
     - none

The structural argument for F1 stands beside its tests because a zero-delay simulation cannot place a reset edge
inside a setup window: there every register takes the old or the new value with the others, and no flop goes
metastable, so the bench sweeps pass on both releases. The ``clk_sys`` domain holds two reset groups that read
each other's registers: the APB slave, which only ``rst_sys_n`` clears, and the ``clk_sys`` side of the core
(``RATE_SEL``, the frame pointers, the handshake and its synchronizers), which only ``rst_core_n`` clears. Since the
``clk_sys`` side of the core reset is now asserted on a clock edge, every path from it, or from a register that it
clears, is an ordinary path timed within one ``clk_sys`` cycle. The early copy reaches only ``apb_pslverr``, whose
only reader is the APB master a cycle later. In the other direction each decision that ``rst_sys_n`` can cut is
taken in exactly one flop that it does not clear, and every register that depends on it reads that flop's output a
full cycle later, so a multi-bit update is made whole or not at all. ``RATE_SEL`` is such a flop already: the mux's
two-flop synchronizers read it, and otherwise only registers that ``rst_sys_n`` holds for two more edges. The core
payload can be disturbed only while no request is raised, and is loaded again at the setup phase of the next core
access, before that access raises its request.
