=========================================
Release 1.4: the change on route-37's spares
=========================================

The change adds ``FRAME_LEVEL`` to ``IRQ_ENABLE`` on the spare cells of route-37, in the metal and via layers
alone. ``make change`` runs it from route-37's database, which ``make gds`` rebuilt byte for byte in this session
(routed netlist SHA-256 ``f421eb6e70826719...``, as in ``eco/frame_level/base.sha256``). Its stages and files are
described in *Changes with the spare cells*. The layout of release 1.4 is change-4.

Register diff and map
=====================

The synthesis of the patched copy and route-37's routed netlist differ in eight registers, the set that the
change builds (``make change-diff``)::

   change diff: 7764 registers and 117 outputs compared, 8 differ
     differs  u_apb_regs.apb_prdata[0]   reads a new register
     differs  u_apb_regs.apb_prdata[10]  reads a new register
     differs  u_apb_regs.apb_prdata[8]   reads a new register
     differs  u_apb_regs.apb_prdata[9]   reads a new register
     added    u_apb_regs.frame_level[0..2]  in the new synthesis only
     differs  u_apb_regs.irq             reads a new register
   change diff: the 8 registers that differ are those that eco/frame_level/change.py builds

Each existing net that the change reads was found by its function, one net each except the write data (five to
eight buffered copies, of which the one with the strongest reach was taken) and ``IRQ_STATUS``'s other sources
(two). The reconnected netlist then matched the new synthesis in all 7,767 registers (``make change-verify``).
The clusters went to ``spare_22`` (local, 17 um from the centre of its nets), ``spare_04`` and ``spare_39`` (the
comparator's lower and upper terms), ``spare_34`` (the field's read data and the far flop's data buffer),
``spare_39`` (``IRQ_STATUS.FRAME``), ``spare_01`` (the far flop and its output buffer), ``spare_10`` and
``spare_24`` (the enable and the reset of the far flop). 31 spare cells and two clock leaves are used, and 58 nets
change.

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
     - the field loaded through its leaf's ``GATE``, ``SCE`` on ``scan_en``; gates in clusters; the weak nets of
       ``PENDING`` and the read data read in ``spare_22`` and copied out through buffered outputs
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
     - the layout of release 1.4

The slew miss is open: the change must read about ten nets of one-drive cells (``xnor2_1``, ``nand3_1``,
``a221oi_1``) beside the APB registers, where ``spare_22`` is the only group within 130 um. A one-drive net carried
to the next group, or a one-drive spare output between groups, takes about 0.8 to 0.9 ns of slew at ss over
130 to 170 um. Counting gates, the change needs at least eleven cells there with four that can drive the next
group, and ``spare_22`` has ten with one ``buf_4``.

Layout checks
=============

``make change-compare`` on change-4::

   compared: 1 diearea, 1799 row, 12 tracks, 5 vias, 294376 components, 275 pins, 2 specialnets, 49574 nets,
   19 other statements
   change list: 58 nets, 58 changed
   def compare: pass in 5 s

``make change-compare-test`` showed it failing on a copy of route-37's DEF with one wire of the clock net
``_00401_`` moved by a track (``FAIL clock net _00401_ moved, and it is not in the change list``), and on a
listed net drawn on via4 and met5. ``make change-masks`` (GDS, layer by layer): li1, mcon, met1, via, met2, via2,
met3, via3 and met4 changed; via4, met5, the pin and label layers and all 294,376 cell instances are the same.

.. image:: change.png
   :width: 480

The picture (``make change-picture``) shows the macros in grey, the spare groups in pink, the spares used in red and
the wiring of the 58 nets in blue, which includes the whole of each existing net that gained a pin.

``make change-clock-check`` on change-4, at the limits and then at route-37's own skew::

   latency_func_hi_ss_100C_1v60.tsv  clk_hi   7502  2.524  3.095  0.571  ...
   latency_func_lo_ss_100C_1v60.tsv  clk_lo   7502  2.553  3.127  0.574  ...
   latency_func_hi_ss_100C_1v60.tsv  clk_sys   360  1.623  2.017  0.394  ...
   clock trees: PASS, 0 misses
   clock trees: PASS, 0 misses

A first bar set exactly at route-37's skew (0.571 ns) failed on the same figure, since the report rounds to 1 ps,
so the bars stand half a picosecond above route-37's figures.

``make change-netlist-checks`` on change-4's netlist::

   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, 94 spare flops off the chains (3 in use)
     spare flop in use off the chains, without scan coverage: spare_01_sdfrtp_1 (u_apb_regs.frame_level[2])
     spare flop in use off the chains, without scan coverage: spare_22_sdfrtp_1 (u_apb_regs.frame_level[0])
     spare flop in use off the chains, without scan coverage: spare_22_sdfrtp_2 (u_apb_regs.frame_level[1])
   reset xcheck netlist: pass, no unknown output, 191 reads, 734 ADC samples, 53.3 us, 0 failures
   switch test: PASS

The planted netlist faults were each caught as on route-37.

Sign-off
========

signoff-change-1 (full run of ``signoff/peppermint_rx-frame_level.toml`` with ``--record``, -j 8) on change-4
ended in SIGNOFF FAIL: 28 checks passed, ``equiv`` failed and ``electrical`` was open under its pending row.
signoff-release-7 (``--release``, -j 8, after the canceller's multipliers were listed under ``[[retimed]]``) ended
the same way, with the record of signoff-change-1 matched::

   PASS  frozen       6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58
   OPEN  electrical   25 of 28 items passed
           slew/func_hi/ss_100C_1v60: 23 pins over; worst spare_34_a21oi_1/B1 0.916 ns (at most 0.75)
   FAIL  equiv        registers: 220 of 7781 registers' next states are undecided:
           u_canceller.unit[0].u_cmul.imag_high[10] ... and 215 more
   PASS  rtl          7 of 7 items passed; 414 of 23800 compare points rest on 20000 random cycles
   SIGNOFF FAIL peppermint_rx-frame_level (not signed off): 29 passed; failed: equiv, electrical

The undecided registers are all in the canceller's complex multipliers. The synthesis of the changed RTL builds
them in another structure than release 1.3's synthesis, which route-37 keeps, and two structures of one multiplier
are beyond the check's proof; the ``[[retimed]]`` entry did not move them to random runs. No net of the canceller is
in the change list (``make change-compare``), and signoff-full-15 proved route-37's multipliers equal to release
1.3's synthesis. The rtl check proves or simulates every register of the patched layout against the changed RTL.

Figures of signoff-change-1: setup 0.632 ns in ``func_hi``, 3.149 ns in ``func_lo``, 4.018 ns in ``scan_shift``;
hold 0.146 ns; power 66.47 mW (macros 21.34, clock 13.63, sequential 14.70, combinational 16.80); IR drop 0.21%;
DRC, LVS, antennas clean; coverage 98.1% of lines and 97.1% of branches; mutants 28 of 30 and 19 of 20; bench 12
runs in 36.5 s of simulation; gatesim 24 of 24.

``make change-paths`` (every net of the change, every mode, every corner): worst setup 2.898 ns, worst hold
0.267 ns, against the 0.1 ns asked; with the bar raised to 3.0 ns it failed as it must. ``make change-grid``: worst
via4 cut at 11.2% of its limit, and the narrowed strap was caught. ``make change-handoff``: HANDOFF PASS, and the
9 of 9 broken views were caught. ``make change-pin-access``: 273 of 273 pins reached, and 3 of 3 broken trials
were caught.

Not run: ``make signoff`` from a clean checkout through the change (about two and a half hours); the release run
on release 1.3's configuration, which is unchanged.
