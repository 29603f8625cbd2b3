=========================================
Release 1.4: the change on route-37's spares
=========================================

The change adds ``FRAME_LEVEL`` to ``IRQ_ENABLE`` on the spare cells of route-37, in the metal and via layers
alone. ``make change`` runs it from route-37's database, which ``make gds`` rebuilt byte for byte from synthesis in
this session after the synthesis script began to write its operator choices (routed netlist SHA-256
``f421eb6e70826719...``, as in ``eco/frame_level/base.sha256``). Its stages and files are described in *Changes
with the spare cells*. The layout of release 1.4 is change-5.

Register diff and map
=====================

The synthesis of the patched copy follows release 1.3's operator choices (167 of 179 operators) and
differs from route-37's routed netlist in eight registers, the set that the change builds (``make change-diff``)::

   change diff: 7764 registers and 117 outputs compared, 8 differ
     differs  u_apb_regs.apb_prdata[0]   reads a new register
     differs  u_apb_regs.apb_prdata[10]  reads a new register
     differs  u_apb_regs.apb_prdata[8]   reads a new register
     differs  u_apb_regs.apb_prdata[9]   reads a new register
     added    u_apb_regs.frame_level[0..2]  in the new synthesis only
     differs  u_apb_regs.irq             reads a new register
   change diff: the 8 registers that differ are those that eco/frame_level/change.py builds

Each existing net that the change reads was found by its function, one net each except the write data (five to
eight buffered copies). ``PENDING != 0`` is one net with three readers, and the map moved the two whose fan-out
reaches only the registers of the change::

   change map: _32839_/A2 reads frame_status in place of pending_nonzero; it reaches u_apb_regs.apb_prdata[0]
   change map: _33097_/A keeps pending_nonzero
   change map: _58998_/A reads frame_status in place of pending_nonzero; it reaches u_apb_regs.irq
   change map: 30 spares used, 53 nets change, 0 buffered

The reconnected netlist then matched the new synthesis in all 7,767 registers (``make change-verify``). The
clusters are on ``spare_22`` (ten gates and two flops), ``spare_04`` (seven gates), ``spare_34`` (two gates and the
far flop's data buffer), ``spare_39`` (a gate and its buffer), ``spare_01`` (the far flop and its output buffer),
``spare_10`` and ``spare_24`` (the far flop's enable and reset). 28 spare cells and two clock leaves are used, and
53 nets change. The four nets of ``PENDING`` were routed first, then the other 49, with 2,112 keep-outs beside
the clock wires on met3 and met4.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Routed nets
     - Slew at ss, flow
     - Other
   * - change-1
     - each gate on the nearest free spare of its cell; the field held by ``mux2_1`` spares; a ``buf_4`` on each
       net longer than 150 um
     - 77
     - 42 pins over 0.75 ns, 3 over capacitance; worst 2.152 ns on the net of ``IRQ_STATUS``'s other sources,
       driven by an ``a221oi_1``
     - 39 spares in 20 groups
   * - change-2
     - the field loaded through its leaf's ``GATE``, ``SCE`` on ``scan_en``; gates in clusters; ``irq`` and read
       data bits 0, 8, 9 and 10 rebuilt ahead of their registers; the weak nets of ``PENDING`` and the read data
       read in ``spare_22`` and copied out through buffered outputs
     - 58
     - 23 pins over; worst 0.898 ns (``_32949_``, the old read data of bit 8, to ``spare_34``)
     - no antenna violation left; no cell added
   * - change-3
     - change-2 with the clock tree's wide-spacing rule ``CTS_NDR_0`` on the changed nets
     - 58
     - 29 pins over; worst 1.050 ns
     - the router added three antenna diodes, which the splice refused; with bridges alone it routed clean
   * - change-4
     - change-2 routed with antenna bridges alone (``detailed_route -bridge_antennas``)
     - 58
     - 23 pins over; worst 0.898 ns; typical and fast corners clean
     - the layout of signoff-change-1
   * - change-5
     - the readers of ``PENDING != 0`` moved to the new comparator; every single-stage spare output inside its
       group; ``PENDING``'s nets routed first; clock keep-outs (trials below)
     - 53
     - none over; worst 0.706 ns, the field's reset net ``net1035``
     - the layout of release 1.4

change-2 to change-4 failed for one reason: about ten nets of one-drive cells beside the APB registers had to be
read there, and each cell that carried a result on to the next group, 130 to 200 um away, was a one-drive cell
too. change-5 reads fewer of them: ``irq`` and read data bit 0 already take ``IRQ_STATUS.FRAME`` from one net, and
moving that net's readers to the comparator leaves their logic as it was. The trials that led to change-5 were
judged by the flow's slew count at ss and its clock check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Step
     - Pins over 0.75 ns
     - What was over, and why
   * - 5a
     - readers moved; comparator split between ``spare_22`` and ``spare_04``, ``spare_34``, ``spare_39``; the read
       strobe taken north straight from its ``and3_1``
     - 13
     - the strobe (0.923 ns) with three far loads; ``PENDING[1]`` (0.782 ns) read 37 um away; read data bit 10 from
       an ``xor2_1``
   * - 5b
     - the strobe through ``spare_22``'s ``buf_4``; ``PENDING[1]`` read by the nearer ``or2_1``; bit 9 by a NOR and
       an inverter
     - 2
     - bit 10's ``xor2_1`` over a 98 um route (0.806 ns); ``clk_sys`` skew 0.399 ns over route-37's 0.3955 ns
   * - 5c
     - bit 8 selected by the strobe; bit 10 by an inverter and a NAND; the carries into bit 2 from ``spare_04``
     - 6
     - the far flop's data buffer moved to ``spare_35`` and overloaded its ``inv_4`` source (0.855 ns);
       ``PENDING[3]`` (0.753 ns) over a 61 um route for a 45 um span
   * - 5d
     - the data buffer back on ``spare_34``; ``PENDING``'s four nets routed first and alone
     - 3
     - ``frame_level[1]`` spread over two groups (0.774 ns); ``clk_sys`` skew 0.400 ns
   * - 5e (change-5)
     - ``frame_level[1]`` read in ``spare_04`` alone; keep-outs one track wide beside the clock wires on met3 and
       met4
     - 0
     - clock check passed; ``PENDING[3]`` at 0.641 ns on a 49 um route

Layout checks
=============

``make change-compare`` on change-5::

   compared: 1 diearea, 1799 row, 12 tracks, 5 vias, 294376 components, 275 pins, 2 specialnets, 49574 nets,
   19 other statements
   change list: 53 nets, 53 changed
   def compare: pass in 5 s

``make change-compare-test`` passed its 5 cases: the comparison failed as it must on a copy of route-37's DEF
with one wire of the clock net ``_00401_`` moved by a track (``FAIL clock net _00401_ moved, and it is not in the
change list``), on a listed net that did not change, and on a listed net drawn on via4 and met5. ``make change-masks`` (GDS, layer by layer): li1, mcon, met1, via, met2, via2, met3, via3 and met4
changed; via4, met5, the pin and label layers and all 294,376 cell instances are the same.

.. image:: change.png
   :width: 480

The picture (``make change-picture``) shows the macros in grey, the spare groups in pink, the spares used in red and
the wiring of the 53 nets in blue, which includes the whole of each existing net that gained or lost a pin.

``make change-clock-check`` on change-5, at the limits and then at route-37's own skew::

   latency_func_hi_ss_100C_1v60.tsv  clk_hi   7502  2.524  3.095  0.571  ...
   latency_func_lo_ss_100C_1v60.tsv  clk_lo   7502  2.553  3.127  0.574  ...
   latency_func_hi_ss_100C_1v60.tsv  clk_sys   360  1.621  2.016  0.395  ...
   clock trees: PASS, 0 misses
   clock trees: PASS, 0 misses

The ``clk_sys`` skew is the figure that the change's wiring moves: 0.394 ns on change-4, 0.399 and 0.400 ns on
trials 5b and 5d, 0.395 ns on change-5 against the bar of 0.3955 ns.

``make change-netlist-checks`` on change-5's netlist::

   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, 94 spare flops off the chains (3 in use)
     spare flop in use off the chains, without scan coverage: spare_01_sdfrtp_1 (u_apb_regs.frame_level[2])
     spare flop in use off the chains, without scan coverage: spare_22_sdfrtp_1 (u_apb_regs.frame_level[0])
     spare flop in use off the chains, without scan coverage: spare_22_sdfrtp_2 (u_apb_regs.frame_level[1])
   reset xcheck netlist: pass, no unknown output, 191 reads, 734 ADC samples, 53.3 us, 0 failures
   switch test: PASS

The planted netlist faults were each caught as on route-37. ``make change-paths`` (every net of the change, every
mode, every corner): worst setup 2.903 ns, worst hold 0.267 ns, against the 0.1 ns asked. ``make
change-pin-access``: 273 of 273 pins reached, and 3 of 3 broken trials were caught.

Sign-off
========

signoff-equiv-1 (``--only equiv,rtl``) ran on change-4 with the synthesis that follows release 1.3's operator
choices as ``files.synth``: the same 220 registers stayed undecided, and rtl passed. signoff-elec-1 (``--only
slack,electrical,frozen``) on change-5 passed every slew item, and failed only on the pending row for the slew,
which nothing fell under any more; the row was removed.

signoff-change-2 (full run of ``signoff/peppermint_rx-frame_level.toml`` with ``--record``, -j 8) on change-5::

   PASS  frozen       6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53
   PASS  electrical   28 of 28 items passed
   PASS  rtl          7 of 7 items passed; 412 of 23812 compare points rest on 20000 random cycles
   OPEN  equiv        registers: 220 of 7781 registers' next states are undecided:
           u_canceller.unit[0].u_cmul.imag_high[10] ... and 215 more
   SIGNOFF OPEN peppermint_rx-frame_level (not signed off): 29 passed; open: equiv

The undecided registers are all in the canceller's complex multipliers, and no net of the canceller is in the
change list. Their cones are mapped to other cells in the two syntheses: the cone of ``imag_high[10]`` holds 49
full adders in release 1.3's synthesis, which route-37 keeps, and 62 in the synthesis of the changed RTL, with
about as many cells in all (571 and 572). Plain synthesis (signoff-change-1), the multipliers under
``[[retimed]]`` (signoff-release-7) and the synthesis that follows release 1.3's operator choices
(signoff-equiv-1, signoff-change-2) all left the same 220 undecided. The item stood in ``signoff/pending`` until
the fourth attempt below.

Figures of signoff-change-2: setup 0.632 ns in ``func_hi``, 3.734 ns in ``func_lo``, 4.018 ns in ``scan_shift``;
hold 0.146 ns; power 66.47 mW (clock 13.63, sequential 14.70, combinational 16.80); IR drop 0.21%; DRC, LVS,
antennas clean; coverage 98.1% of lines and 97.1% of branches; mutants 28 of 30 and 19 of 20 (the bench before
the third part of the ``research`` run); bench 12 runs in 32.2 s of simulation; gatesim 24 of 24.

signoff-release-8 (``--release``, -j 8) on change-5, with the third part of the ``research`` run in the bench,
matched the record of signoff-change-2 in all 17 items and passed 30 checks. It ended in SIGNOFF FAIL on equiv
alone, because a release run takes no pending row::

   ERROR equiv        5 of 6 items passed
           error registers: 220 of 7781 registers' next states are undecided: ...
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL peppermint_rx-frame_level (not signed off): 30 passed; failed: equiv

Its mutants: 28 of 30 and 20 of 20, with mutant 111 caught; the bench's 12 runs took 35.3 s of simulation.

Equivalence, fourth attempt
---------------------------

The change's ``files.synth`` became the incremental synthesis of ``make change-incremental``: release 1.3's
synthesis with the eight registers of the register diff and their input logic from the synthesis of the changed
RTL. On change-5 it took 8 flops and 126 gates from that synthesis, removed the five old flops and 34 gates of
their old logic, and matched the full synthesis in every register and output on 65,536 patterns::

   change incremental: 8 registers of the diff, 8 flops and 126 gates from build/frame_level/synth/peppermint_rx.v, 39 cells of build/synth/peppermint_rx.v removed, ...
   change diff: 7767 registers and 117 outputs compared, 0 differ, build/frame_level/incremental/compare.tsv

``make change-incremental-test`` left ``u_apb_regs.irq`` out of the diff and the comparison failed on it::

   ok   the diff without u_apb_regs.irq: comparison exit 1, expected 1
        differs  u_apb_regs.irq  next state, in 2.28% of the patterns
   incremental partial: PASS

A first ``--only equiv`` run stopped with an error before any proof: the writer of the incremental netlist dropped
the space that ends an escaped name before a semicolon, and the netlist did not parse. With that mended,
signoff-equiv-2 (``--only equiv``) proved every item in 24 s and failed only on the pending row, under which
nothing failed any more; the row and the ``[[retimed]]`` entry were removed::

   FAIL  equiv        6 of 7 items passed, 24 s
           fail pending/registers: nothing fails under the pending row peppermint_rx-frame_level:equiv:registers: remove the row

``make change THREADS=8`` then rebuilt change-5 with the new stages, to the same DEF and netlist SHA-256.

signoff-change-3 (full run with ``--record``, -j 8) on change-5, with the pending list empty::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
           registers: 7781 of 7781 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 414 of 23800 compare points rest on 20000 random cycles (...)
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS peppermint_rx-frame_level: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: frozen 0, 0, 0, 0 cells and 53 nets rerouted; setup 0.632 ns in ``func_hi``, 3.734 ns in
``func_lo``, 4.018 ns in ``scan_shift``; hold 0.146 ns; power 66.47 mW; IR drop 0.21%; DRC, LVS and antennas
clean; coverage 98.6% of lines and 97.5% of branches; mutants 28 of 30 and 20 of 20; bench 31.5 s of
simulation; gatesim 24 of 24. Of the record, only ``synth_cells`` moved (35,202 to 35,626, the incremental
synthesis' count).

signoff-release-9 (``--release``, -j 8) on change-5 ended in SIGNOFF PASS::

   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx-frame_level: 31 passed; not applicable: rebuilt, levels, faults

Its figures are signoff-change-3's; its bench's 12 runs took 37.3 s of simulation.

signoff-clean-6 is ``make signoff`` in a fresh clone of d6e37d4, run alongside signoff-change-3 and
signoff-release-9. It rebuilt route-37 with the same routed netlist SHA-256 (f421eb6e...), passed release 1.3's
sign-off with its record matched in 17 of 17 items, the clock check and the own checks, and then rebuilt the
change: the incremental synthesis, the DEF (0db0bb6f...) and the netlist (b2ab5132...) came out as in the
working build. The change's sign-off ended in SIGNOFF PASS with 30 checks passed, and its own checks followed::

   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS peppermint_rx-frame_level: 30 passed; not applicable: lock, rebuilt, levels, faults
   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, 94 spare flops off the chains (3 in use), ...
   reset xcheck netlist: pass, no unknown output, 191 reads, 734 ADC samples, 53.3 us, 0 failures, 6 s
   switch test: PASS, 10 s
   PASS: every strap and via within its limit
   HANDOFF PASS: 0 problems
   signal pins 273, reached 273

The four planted netlist faults were each caught, the grid's worst fraction was 0.112 (via4), the hand-off test
caught 9 of 9 broken views and the pin-access test 3 of 3 broken trials. The lock check had nothing to compare in
the clone (N/A). The whole run took 2 hours 17 minutes.
