=============
Full sign-off
=============

Each full run was ``signoff run signoff/peppermint_rx.toml --out build/signoff/full -j 8 --record`` on the layout
that ``make gds`` left, after ``make clock-check`` and ``make timing-final`` had passed.

Signoff-full-2 (route-6)
========================

The run took 29 minutes and 10.8 GB. 26 checks passed, among them slack, clocks, electrical, routing, antenna,
lvs, grid, ir, equiv and crossings, and three failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1370 s
           fail registers: 12 of 7767 registers' next states differ from the RTL: u_despreader.group_8[0][5], ...
   FAIL  mutants      1 of 2 items passed, 1583 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  drc          3 of 4 items passed, 1709 s
           fail rule/npc.2: 34 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at
           (1154.06, 1067.76) in peppermint_rx, (1020.66, 1318.00) in peppermint_rx, ...

Every npc.2 marker lay where an ``and2_0`` abutted a ``decap_3`` or ``decap_4`` of the fill. The fill now uses
the kit's ``fill_1`` to ``fill_8`` alone, which have no npc layer. The rtl failure came from the despreader's
correlation terms, which the RTL now sign-extends explicitly, and the mutant score is the testbench's. Neither
is a layout matter.

A drc-only run on the next layout (signoff-drc) failed with 786,712 shapes of the database missing from the GDS:
``make timing-final`` had synthesized the new RTL and rebuilt the DEF, and the GDS of the run before was still in
place. ``make signoff`` cannot meet this, since the GDS depends on the DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full-2
   * - setup slack (ns)
     - 0.791
   * - hold slack (ns)
     - 0.071
   * - cell area (um2)
     - 538,474
   * - wire length (um)
     - 2,487,800
   * - power (mW)
     - 108.6

Signoff-full-3 (route-8)
========================

The run took 45 minutes beside other sign-off runs on the machine. The rtl check passed on the new RTL, and
slack, clocks, routing, lvs and the rest passed again. Two checks failed, and the mutant score of the testbench
was listed as open:

.. code-block:: text

   FAIL  electrical   24 of 28 items passed, 1716 s
           fail slew/func_hi/ss_100C_1v60: 1 pins over; worst u_clock_ctrl.u_core_test_mux/S 0.7588 ns (at most 0.75)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_penable, apb_pwrite
   FAIL  drc          3 of 4 items passed, 2015 s
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at
           (637.02, 629.55) in peppermint_rx, (1222.14, 792.68) in peppermint_rx, (841.26, 959.06) in peppermint_rx

- Each npc.2 marker lay on the right edge of an ``and2_0`` that abutted a ``buf_1``, an ``o21ai_0`` or an
  ``a21boi_1``. ``and2_0`` is now padded by a site on each side, like ``conb_1``, until the fill goes in.
- The select of the core test mux was driven by a ``buf_8`` 1,150 um away, which repair had placed among the
  other ``test_mode`` loads. The flow's extraction gave the pin 0.27 ns, sign-off 0.759 ns. Repair now cuts wires
  at 600 um and keeps 20% of each slew limit in hand.
- Timing repair had removed the buffers that synthesis put on ``apb_penable`` and ``apb_pwrite``. Every port
  whose net meets a cell that is no buffer or delay cell now gets a ``buf_2`` after placement, after the repair on
  global routes and after each ECO round.

These changes (route-9) left a hold miss of 0.014 ns at the fast corner in ``scan_shift``, on the tester inputs
``adc_i`` and ``adc_q``, which the repair in ``func_hi`` does not time. The ECO stage now runs a second round in
``scan_shift`` on the fast corner alone, since with both corners loaded its generated clocks took the slow
corner's latency and the round saw 0.019 ns instead of -0.014 ns. The round put in 28 hold buffers (route-10).

.. list-table::
   :header-rows: 1

   * - Figure, from the flow's reports
     - route-8
     - route-9
     - route-10
   * - setup WNS, ``func_hi`` at ss (ns)
     - 0.792
     - 0.624
     - 0.810
   * - hold WNS, all modes and corners (ns)
     - 0.082
     - -0.014
     - 0.156
   * - core insertion, skew at ss (ns)
     - 3.356, 0.552
     - 3.377, 0.568
     - 3.360, 0.566
   * - ``clk_sys`` insertion, skew at ss (ns)
     - 2.284, 0.450
     - 2.592, 0.396
     - 2.566, 0.387

Signoff-full-4 (route-10)
=========================

Every check passed but two. DRC and LVS were clean, the port buffers were back, and setup and hold passed in every
mode and corner (setup 1.005 ns, hold 0.154 ns). Electrical failed on slew, and the mutant score stayed open:

.. code-block:: text

   FAIL  electrical
           fail slew/func_hi/ss_100C_1v60: 12 pins over; worst _37283_/A 0.9846 ns (at most 0.75), _37077_/A 0.9846 ns (at most 0.75)
   OPEN  mutants
           all: 83.333 % (at least 85), 25 of 30 caught

The 0.75 ns limit is the constraints' design-wide slew bound, which stands in for the SRAMs' address and mask pin
limit that no cell meets. The 12 pins sat on three nets. Nine were the loads of ``max_length18221``, a ``buf_2``
that the wire-length repair had put in and setup repair had then left driving 0.12 pF (0.98 ns). Three were on
the ADC port paths, behind hold cells that the ``scan_shift`` round of the ECO had added (0.94 ns at
``hold18249``). The flow's own timing showed the same pins over the limit (1.02 and 0.90 ns), but no step
looked: the slew repair ran only ahead of timing repair, and the ECO judged slack alone.

The route stage and each ECO round now repair slew and load again after timing repair, the ECO also runs a round
for slew and load violations, and ``make timing-final`` fails on any slew, capacitance or fanout violation as
well as on negative slack (route-11). Route-11 had none in any mode or corner, with setup WNS 0.799 ns and hold
WNS 0.156 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full-3
     - signoff-full-4
   * - setup slack (ns)
     - 0.976
     - 1.005
   * - hold slack (ns)
     - 0.098
     - 0.154
   * - DRC markers
     - 3
     - 0
   * - placed cells
     - 44,732
     - 47,158
   * - power (mW)
     - 109.8
     - 108.9

Signoff-full-5 (route-11)
=========================

The run passed every check up to slack, and electrical failed again, on fewer pins:

.. code-block:: text

   fail slew/func_hi/ss_100C_1v60: 6 pins over; worst u_adc_if.port_i[0]$_DFF_P_/D 0.7956 ns (at most 0.75),
   rebuffer9800/X 0.7956 ns (at most 0.75)

``rebuffer9800`` is a ``dlygate4sd3_1`` that drives 270 um of wire to an ADC port register. The flow's extraction
gave the net 0.046 pF and the pin 0.73 ns, sign-off's 0.051 pF and 0.80 ns, so the flow counted no violation.
Every delay cell of the kit has the drive of a ``buf_1`` and reaches 0.75 ns at about 0.05 pF. Two changes
followed (route-12):

- The ECO stage runs its ``scan_shift`` round first and its ``func_hi`` round at both corners last, so that the
  slow corner judges every cell that either round puts in.
- A round also runs when the worst slew or load lies within the repair margin of 20% of its limit, since sign-off's
  extraction reads up to a tenth more wire capacitance than the flow's.

The ``func_hi`` round of route-12 found the worst slew 3% below its limit, repaired it and left 21% of room at
the slow corner. The run was stopped once route-12 was built, so that the rest of its checks would not read a
layout that changed under them.

Signoff-full-6 (route-12)
=========================

The run took 34 minutes and 9.9 GB. Every check of the design passed, DRC, LVS, routing, antennas, slack in all
nine modes and corners, clocks and slew among them. Electrical failed on one item alone, the pending row that
earlier runs needed and that now matches nothing, and the mutant score of the testbench stays open:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 980 s
           fail pending/slew/*: nothing fails under the pending row peppermint_rx:electrical:slew/*: remove the row
   OPEN  mutants      1 of 2 items passed, 2043 s
   SIGNOFF FAIL peppermint_rx (not signed off): 27 passed; failed: electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full-4
     - signoff-full-6
   * - setup slack, ``func_hi`` at ss (ns)
     - 1.005
     - 0.985
   * - hold slack, worst (ns)
     - 0.154
     - 0.120, ``func_hi`` at ff
   * - pins over the slew limit
     - 12
     - 0
   * - mean register clock arrival at ss, ``clk_hi``, ``clk_sys`` (ns)
     - n.r.
     - 3.11, 2.40
   * - register clock slew at tt (ps)
     - n.r.
     - 124
   * - port register skew (ns)
     - n.r.
     - 0.134
   * - cell area (um2)
     - 545,490
     - 545,532
   * - utilization (%)
     - n.r.
     - 48.7
   * - wire length (um), vias
     - 2,527,000
     - 2,526,774, 404,668
   * - static IR drop (%)
     - n.r.
     - 0.037
   * - power (mW)
     - 108.9
     - 108.9

Sign-off's own clock figures are no measure of the specification's trees: its latency of 5.64 ns is that of
``scan_core`` in ``scan_shift``, whose clock crosses the die from the south ``clk_scan`` pin to the north test
mux, and its skew of 2.95 ns counts the clock mux's own flops at the pins. The trees are judged by
``make clock-check`` (``clock_tree.rst``). The IR figure is with ideal supplies over all 201 met5 pin shapes of
each net, since ``[power]`` names no feed points.


Route-13 to route-15
====================

The RTL change that carries a run's rate with its tag, and the fixed outline, gave route-13 in a build folder of
its own. Its clock check failed (core skew 0.623 ns, ``clock_tree.rst``), and the slack, electrical and clocks
checks (signoff-t3) found one load over its limit:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 203 s
           fail capacitance/func_hi/ss_100C_1v60: 1 pins over; worst u_energy_ram.u_macro/dout1[30] 27.93 fF (at most 27.56)
   PASS  slack        75 of 75 items passed, 204 s
   PASS  clocks       24 of 24 items passed, 544 s

The flow's own extraction saw that net 15% under the limit, so the slew margin of the repair did not reach it. The
route and ECO repairs now take a load margin of 25%, and the ECO round runs when a load lies inside it. Route-14
passed electrical (signoff-t4). Route-15 adds the new clock tree (``clock_tree.rst``) and is the layout of
release 1.0.

Signoff-full-7 and signoff-full-8 (route-15)
============================================

Signoff-full-7 (``make signoff``, 37 minutes at ``-j 8``) passed every design check. It failed on two items of
the project's own: the mutant check, because ``signoff/pending`` still held the mutant row when the run started,
with 28 of 30 caught, and the record, whose figures had moved with the new layout:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 2239 s
           fail pending/*: nothing fails under the pending row peppermint_rx:mutants: remove the row
   FAIL  record       14 of 17 items passed, 0 s
           fail setup_slack_ns: 0.60176, recorded as 0.98454 (within 0.25)

With the row removed, signoff-full-8 (``-j 12``, ``--record``) on the same files passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 134 points of power.sources; VSS at the 134 points of power.sources
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peppermint_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full-6 (route-12)
     - signoff-full-8 (route-15)
   * - setup slack, ``func_hi`` at ss (ns)
     - 0.985
     - 0.602
   * - setup slack, ``func_lo`` and ``scan_shift`` at ss (ns)
     - n.r.
     - 3.244, 4.038
   * - hold slack, worst (ns)
     - 0.120
     - 0.137
   * - port register skew (ns)
     - 0.134
     - 0.099
   * - register clock slew at tt (ps)
     - 124
     - 108
   * - cell area (um2)
     - 545,532
     - 538,065
   * - utilization (%)
     - 48.7
     - 48.5
   * - wire length (um), vias
     - 2,526,774, 404,668
     - 2,453,534, 393,037
   * - static IR drop (%)
     - 0.037, over whole straps
     - 0.31, at the strap ends
   * - power (mW)
     - 108.9
     - 109.1
   * - mutants caught, all modules and control
     - 25 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches (%)
     - 98.1, 97.4
     - 98.1, 97.2

The setup slack fell by 0.38 ns, on the same canceller multiplier path, since the repairs built the data path
differently around the new tree (``clock_tree.rst``). The density rules were not checked: the block carries no
metal fill, which is left to the chip.

Signoff-release-1 (route-15)
============================

The release run (``signoff run signoff/peppermint_rx.toml --release -j 12``) on commit 84675d1 repeated every check
with the release bars, in which an open item fails, and compared its figures with the record of signoff-full-8:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Signoff-clean-1 (route-15 rebuilt)
==================================

``make signoff THREADS=4`` in a fresh clone of commit 103fd62, with an empty build folder, rebuilt the layout from
synthesis to GDS, checked the IR feed points, ran the full sign-off and then ``make clock-check`` and
``make own-checks`` on the routed netlist. The netlist came out byte for byte equal to route-15's (SHA-256
``1f5310a0f6b81618``...), every figure matched the record of signoff-full-8, and the run ended in:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock trees: PASS, 0 misses
   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, simulation 1 s, netlist build/final/peppermint_rx.v
   switch test: PASS, 5 s

The whole target took 38 minutes.

Signoff-trial-1 (route-16) and signoff-full-9 (route-18)
========================================================

The first layout with decaps and spare groups was signed off in a scratch build folder (signoff-trial-1). Every
check passed but DRC and the record, whose figures had moved:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1492 s
           fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at
           (1247.44, 567.25) in peppermint_rx, (501.02, 1287.79) in peppermint_rx

Both markers lay on the right edge of an ``and2_0`` beside an antenna load that the router's repair had put in,
not beside a decap (``decaps.rst``). Signoff-full-9 (``--record``) on route-18, with ``and2_0`` replaced and the
input diodes, passed DRC and failed only the clock slew:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1207 s
           fail slew/func_hi/tt_025C_1v80: 248.78 ps (at most 150), spare_40_sdfrtp_1/CLK; 30 of 7862 pins over

The spare flops of route-18 hung on the nets of register leaves, and the wire to a group slowed the whole leaf
(``clock_tree.rst``). A run that was started on the layout before route-18 was stopped when ``make clock-check``
failed on it.

Signoff-full-10 (route-19)
==========================

Signoff-full-10 (``-j 12``, ``--record``) on route-19, built from commit 08174ac, passed every check and renewed
the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1515 s
   PASS  lvs          12 of 12 items passed, 773 s
   PASS  clocks       24 of 24 items passed, 992 s
   PASS  ir           2 of 2 items passed, 1099 s
   SIGNOFF PASS peppermint_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_canceller_msps=8 bench_canceller_msps_lo=4 synth_cells=36233 die_area_um2=4.8514e+06
   core_area_um2=4.7573e+06 cell_area_um2=5.4657e+05 wire_length_um=2.477e+06 power_mw=109.27 period_ns=12.5
   setup_slack_ns=0.92173 hold_slack_ns=0.1327 timed_endpoints=81318 exceptions=29 excepted_endpoints=7122
   max_delays_ns=104.58

Against signoff-full-8 the setup slack in ``func_hi`` rose from 0.602 to 0.922 ns and hold fell from 0.137 to
0.133 ns. The cell area grew by 8,505 um2 (the spares 6,450 um2, the input diodes and the repairs the rest), the
power by 0.2 mW, the port skew from 0.099 to 0.115 ns and the worst clock slew to 114 ps. DRC ran on 196,658 decaps
and LVS on the 686 spare cells and their clock leaves without an entry of their own.

Signoff-release-2 (route-19)
============================

The release run (``signoff run signoff/peppermint_rx.toml --release -j 11``) on commit 508b16d, whose record is
that of signoff-full-10, repeated every check with the release bars on the same layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1544 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

On the same layout ``make clock-check``, ``make own-checks`` (scan shift, reset X-check, rate switch, the four fault
cases, the grid current check and its narrowed strap), ``make handoff`` with ``make handoff-test`` (7 broken views
caught), ``make pin-access`` with ``make pin-access-test`` and ``make spare-trial`` passed.

Signoff-clean-2 (route-19 rebuilt)
==================================

``make signoff THREADS=4`` in a fresh clone of commit 79d219a, with an empty build folder, rebuilt the layout from
synthesis to GDS, checked the IR feed points, ran the full sign-off and then ``make clock-check`` and
``make own-checks``, the grid current check among them. The routed netlist and DEF came out byte for byte equal to
route-19's (SHA-256 of the netlist ``9380ab6842e09564``...), every figure matched the record of signoff-full-10, and
the run ended in:

.. code-block:: text

   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock trees: PASS, 0 misses
   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, 98 spare flops off the chains, ...
   switch test: PASS, 10 s
   PASS: every strap and via within its limit

The whole target took 40 minutes.

Signoff-full-11 (route-22)
==========================

The first layout of release 1.2 that passed, with the bank and SRAM port gates, checked with ``--record -j 11`` on commit 2d857ba's flow
and the power goal of commit 53a1a60's configuration. Every check passed, the record was renewed in
``runs/signoff.csv``, and the run took 36 minutes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  placement    4 of 4 items passed, 420 s
   PASS  crossings    9 of 9 items passed, 426 s
   PASS  grid         7 of 7 items passed, 557 s
   PASS  antenna      1 of 1 items passed, 596 s
   PASS  rtl          7 of 7 items passed, 849 s
   PASS  lvs          12 of 12 items passed, 892 s
   PASS  routing      6 of 6 items passed, 956 s
   PASS  coverage     3 of 3 items passed, 1079 s
   PASS  bench        17 of 17 items passed, 1098 s
   PASS  parasitics   3 of 3 items passed, 1123 s
   PASS  electrical   28 of 28 items passed, 1124 s
   PASS  slack        75 of 75 items passed, 1126 s
   PASS  corners      15 of 15 items passed, 1132 s
   PASS  constrained  26 of 26 items passed, 1351 s
   PASS  clocks       24 of 24 items passed, 1351 s
   PASS  exceptions   3 of 3 items passed, 1351 s
   PASS  sdc          32 of 32 items passed, 1352 s
   PASS  macros       15 of 15 items passed, 1487 s
   PASS  gatesim      22 of 22 items passed, 1511 s
   PASS  power        6 of 6 items passed, 1589 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  mutants      2 of 2 items passed, 1703 s
   PASS  drc          3 of 3 items passed, 2115 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: power_mw=65.093 setup_slack_ns=0.57122 hold_slack_ns=0.1483 synth_cells=35255 cell_area_um2=5.3248e+05
   SIGNOFF PASS peppermint_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two earlier runs on the 1.2 RTL failed electrical: signoff-gating-1 on route-20 (the test mux drove 424.9 fF
against 339.7 fF, and 63 pins of the copies that fed the bank gates saw up to 1.857 ns of slew) and a run on
route-21 that was stopped once the failure was read (the top of the gate tree, 0.82 ns at its loads, and the
``test_mode`` net, 1.0 ns, both at ss). On route-22 ``make own-checks`` (scan shift through the gated banks,
reset X-check, rate switch, the four fault cases, the grid current check and its narrowed strap), ``make
handoff`` with ``make handoff-test`` (7 broken views caught), ``make pin-access`` (273 of 273 pins, no
violation, no antenna net) and ``make spare-trial`` passed, and ``make clock-check`` failed on the core tree at
ss (4.896 ns and 0.796 ns, see ``clock_tree.rst``). The flow's timing in ``scan_shift`` at ss times 19,428
endpoints, the same count as sign-off's, and every one of the 5,396 registers behind a bank gate has a timed
scan-data endpoint there.

Signoff-release-3 (route-22)
============================

``signoff run signoff/peppermint_rx.toml --release -j 11`` on commit 53a1a60, after the record of signoff-full-11,
repeated every check with the release bars on route-22; the pending list was empty. The floorplan check of
``make ci`` then failed on route-22 (``u_energy_ram`` turned), so route-23 replaced it:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Signoff-full-12 (route-23)
==========================

Release 1.2's layout, with ``u_energy_ram`` in its release 1.1 orientation, checked with ``--record -j 11`` on
commit f6d39c7. Every check passed and the record was renewed in ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  grid         7 of 7 items passed, 526 s
   PASS  placement    4 of 4 items passed, 532 s
   PASS  crossings    9 of 9 items passed, 542 s
   PASS  lvs          12 of 12 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  parasitics   3 of 3 items passed, 1311 s
   PASS  electrical   28 of 28 items passed, 1312 s
   PASS  slack        75 of 75 items passed, 1314 s
   PASS  antenna      1 of 1 items passed, 1315 s
   PASS  corners      15 of 15 items passed, 1319 s
   PASS  coverage     3 of 3 items passed, 1453 s
   PASS  bench        17 of 17 items passed, 1518 s
   PASS  rtl          7 of 7 items passed, 1554 s
   PASS  macros       15 of 15 items passed, 1574 s
   PASS  power        6 of 6 items passed, 1577 s
   PASS  constrained  26 of 26 items passed, 1582 s
   PASS  clocks       24 of 24 items passed, 1582 s
   PASS  exceptions   3 of 3 items passed, 1582 s
   PASS  sdc          32 of 32 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  gatesim      22 of 22 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 2000 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: power_mw=65.488 setup_slack_ns=0.74111 hold_slack_ns=0.12343 synth_cells=35255 cell_area_um2=5.4098e+05
   SIGNOFF PASS peppermint_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On route-23 ``make own-checks`` (scan shift through the gated banks, 7,754 of 7,754 flops and 90 spare flops off
the chains; reset X-check; rate switch, 66 and 65 switches, shortest phase 6.250 ns; the four fault cases; the grid
current check, worst via4 at 10.3% of its limit, and its narrowed strap), ``make handoff`` with ``make
handoff-test`` (7 broken views caught), ``make pin-access`` with ``make pin-access-test`` and ``make
spare-trial`` passed, and ``make clock-check`` failed on the core tree at ss (4.792 ns and 0.928 ns). The flow's
timing in ``scan_shift`` at ss times 19,428 endpoints, as many as sign-off's, and all 5,396 registers behind a
bank gate have a timed scan-data endpoint there. The SRAM read paths from the gated macro clocks keep at least
3.03 ns of setup slack at ss in the flow's timing (``u_ring3`` port 1).

Signoff-clean-3 (route-23 rebuilt)
==================================

``make -k signoff THREADS=4`` in a fresh clone of commit f6d39c7, with an empty build folder, rebuilt the layout
from synthesis to GDS. The routed netlist and DEF came out byte for byte equal to route-23's (SHA-256 of the
netlist ``b751251fcd8fbedc``...), sign-off matched the record of signoff-full-12 (its lock check had nothing to
compare in the clone), the clock check failed at ss as on route-23, and the own checks passed; 51 minutes:

.. code-block:: text

   SIGNOFF PASS peppermint_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock trees: FAIL, 4 misses
   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, 90 spare flops off the chains, ...
   switch test: PASS, 13 s
   PASS: every strap and via within its limit

Signoff-release-4 (route-23)
============================

``signoff run signoff/peppermint_rx.toml --release -j 11`` on commit e070420, after the record of signoff-full-12,
with the pending list empty:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Signoff-full-13 (route-33)
==========================

The first layout of release 1.3, with the gates at the leaves, checked with ``--record -j 11`` on commit 23a49a9:
**SIGNOFF PASS**, 30 checks passed with the lock and the frozen pins, power 66.08 mW, setup 0.618 ns, hold
0.146 ns, 35,531 cells at synthesis and 533,614 um2 of cells. ``make clock-check`` then failed on it (core skew
0.611 ns at ss, ``clock_tree.rst``), so route-34 to route-37 followed. The release run on route-33
(signoff-release-5) was stopped after 27 of its checks had passed, when route-35 replaced the layout, and so was a
clean run of it (signoff-clean-4) once its routed netlist and DEF had come out equal to route-33's. Signoff-full-14,
on route-35, was stopped after five checks when route-36 and route-37 followed.

Signoff-full-15 (route-37)
==========================

Release 1.3's layout, checked with ``--record -j 12`` in a fresh clone of commit 05a2422, whose ``make gds`` rebuilt
the same netlist and DEF as the trial build of route-37. Every check passed and the record was renewed in
``runs/signoff.csv`` (commit fffbe0e); the clone had no lock to compare:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  frozen       3 of 3 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  placement    4 of 4 items passed, 552 s
   PASS  crossings    9 of 9 items passed, 587 s
   PASS  bench        17 of 17 items passed, 632 s
   PASS  grid         7 of 7 items passed, 634 s
   PASS  antenna      1 of 1 items passed, 651 s
   PASS  parasitics   3 of 3 items passed, 1254 s
   PASS  electrical   28 of 28 items passed, 1254 s
   PASS  slack        75 of 75 items passed, 1257 s
   PASS  corners      15 of 15 items passed, 1260 s
   PASS  coverage     3 of 3 items passed, 1279 s
   PASS  rtl          7 of 7 items passed, 1402 s
   PASS  clocks       24 of 24 items passed, 1590 s
   PASS  constrained  26 of 26 items passed, 1590 s
   PASS  exceptions   3 of 3 items passed, 1590 s
   PASS  sdc          32 of 32 items passed, 1591 s
   PASS  lvs          12 of 12 items passed, 1604 s
   PASS  macros       15 of 15 items passed, 1614 s
   PASS  routing      6 of 6 items passed, 1728 s
   PASS  power        6 of 6 items passed, 1776 s
   PASS  ir           2 of 2 items passed, 1868 s
   PASS  gatesim      22 of 22 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2704 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_canceller_msps=8 bench_canceller_msps_lo=4 synth_cells=35531 die_area_um2=4.8514e+06
     core_area_um2=4.7573e+06 cell_area_um2=5.4052e+05 wire_length_um=2.437e+06 power_mw=66.479 period_ns=12.5
     setup_slack_ns=0.63228 hold_slack_ns=0.14635 timed_endpoints=77614 exceptions=29 excepted_endpoints=7134
     max_delays_ns=104.58
   SIGNOFF PASS peppermint_rx: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The worst setup path runs from ``u_canceller.error_magnitude[0]`` to ``u_canceller.error_average[16]`` (0.632 ns at
ss in ``func_hi``); the worst hold is 0.146 ns at ff, inside a despreader context's chip line. The clock slew at tt
is at most 137 ps (a despreader context's quality register), the port registers' skew at most 0.153 ns against
0.5 ns, and the frozen check found the pins, their order and the outline as on route-23. The surviving mutants are
listed in ``mutants.rst``.

Signoff-release-6 (route-37)
============================

``signoff run signoff/peppermint_rx.toml --release -j 7`` on commit fffbe0e, after the record of signoff-full-15,
with the pending list empty:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 3594 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 31 passed; not applicable: rebuilt, levels, faults

Signoff-clean-5 (route-37 rebuilt)
==================================

``make -k signoff THREADS=8`` in a fresh clone of commit fffbe0e, with an empty build folder, rebuilt the layout
from synthesis to GDS. The routed netlist and DEF came out byte for byte equal to route-37's (SHA-256 of the
netlist ``f421eb6e70826719``...), sign-off matched the record of signoff-full-15 (its lock check had nothing to
compare in the clone), and the clock check and the own checks passed; 64 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx: 30 passed; not applicable: lock, rebuilt, levels, faults
   clock trees: PASS, 0 misses
   scan shift: PASS, 7754 of 7754 scan flops on 8 chains, 1122 shift cycles, 94 spare flops off the chains, ...
   switch test: PASS, 13 s
   PASS: every strap and via within its limit
