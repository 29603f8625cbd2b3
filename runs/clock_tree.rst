========================
Clock tree and its delay
========================

Runs cts-trial to cts-3, route-7 to route-12, tree-0 and tree-1 built the clock trees and decided the structure
of ``flow/cts.tcl``. Figures are at ss_100C_1v60 in ``func_hi``, from the flow's own timing reports, with the
parasitics that the table gives, unless a table names another mode or corner. Insertion delay is the latest
late arrival at a sink. Skew is the latest late arrival less the earliest early arrival, so that the 5% derates
count against it. The clock mux's own five flops are clocked at the pins and are left out.

Trial tree
==========

The trial tree (cts-trial) was built by the tree builder on every sink of each test mux, the SRAM clock pins and
the monitor's clock gate included. It missed both insertion delays:

.. code-block:: text

   clk_hi   core test mux output at 0.949 to 1.049
   clk_hi   sram    11 sinks  latency 3.272 to 3.763, mean 3.517, spread 0.491
   clk_hi   tree  7396 sinks  latency 3.285 to 3.829, mean 3.527, spread 0.544
   clk_sys  sram     3 sinks  latency 2.880 to 3.291, mean 3.090, spread 0.412
   clk_sys  tree   353 sinks  latency 3.008 to 3.369, mean 3.190, spread 0.361

The path to the latest core register ran through nine cells after the test mux. Two of them carried the clock from
the mux at the north edge to the centre of the registers, and the clock gate hung on the second of them at 1.96 ns,
so that its 1,554 monitor registers got the gate's 0.5 ns and three more levels on top of the main tree. The
``clk_sys`` tree had ten levels for 356 sinks, because the builder balanced its 353 registers, which sit in two
groups near the die centre, against the three SRAMs in the corners. At the slow corner each ``clkbuf_16`` of the
tree took 0.36 to 0.50 ns. The 1 ns from the pins to the mux output is the mux's own and2, or2 and mux2 cells,
which the RTL fixes.

Changes
=======

Options of the tree builder alone (wider clusters, a longer buffer distance, buffers or inverters in the list)
left the latest core sink between 3.79 and 4.34 ns (cts-1). A tree built level by level in the flow, with wide fanout at each
level and the roots beside the mux (cts-2), came out at 2.94 to 4.13 ns, since single buffers then drove wires of
up to 0.44 pF across the die. The structure that was kept (cts-3) removes the causes one by one:

- The register trees are built first, without the SRAM pins and the clock gate, so that the builder balances the
  registers only. This took ``clk_sys`` from ten levels to seven.
- The tree cells are inverters with a ``clkbuf_16`` root. At 0.15 pF a ``clkinv_16`` switches in 0.22 ns and a
  ``clkbuf_16`` in 0.43 ns at the slow corner, so the long wires cost half as much.
- The clock gate takes its clock straight from the test mux and is placed beside it. Its own delay then stands
  in place of the register tree's root buffer, and its registers get a tree of their own.
- Each SRAM clock pin gets a copy of the register leaf nearest to it, fed from that leaf's input, so that it sees
  the same cells and polarity as the registers there. A macro more than 400 um from that leaf also gets a copy of
  the leaf's driver to carry the long wire. The SRAM branches no longer load the mux output, which had cost
  0.33 ns on every branch when they were driven from it. Since tree-1 the long-wire copies hang on a copy of the
  branch driver above them, and each SRAM leaf is sized by measurement (below).
- ``-max_skew`` was lowered from 0.3 to 0.15 ns in run route-5, after the port buffers of run route-4 added
  0.06 ns of skew (``runs/port_buffers.rst``).
- Nothing balanced the gated tree against the register tree, and after the despreader's RTL change the gated
  registers came 0.12 ns early and the core skew rose to 0.724 ns (route-7). The flow now measures the mean late
  arrival of both groups after the trees are built and puts the delay cell ahead of the gate that brings them
  nearest, a ``clkbuf_1`` in route-8, which left 0.006 ns between the means. Since tree-1 the gated tree's first
  cell is sized in the same search.

SRAM branches and the gated tree
================================

Route-12 left 0.033 ns of core skew. Run tree-0 is the flow of route-12 on the later RTL and floorplan, and its
final layout failed ``make clock-check``:

.. code-block:: text

   latency_func_hi_ss_100C_1v60.tsv     clk_hi      7412     2.791    3.413   0.622   0.60      3.413   3.50
   FAIL latency_func_hi_ss_100C_1v60.tsv clk_hi: skew 0.622 ns over 0.6 ns, from u_ring1.u_macro/clk0 to u_ring0.rdata1[12]$_DFF_P_/CLK

The latency tables, grouped by the tree cell at each level, showed three causes at the tree stage:

- The latest registers sat under the two level-5 cells that also fed the long-wire copies of the east SRAMs
  (``u_ring1``, ``u_frame_ram`` and ``u_ring3``). Each copy is a ``clkinv_16``, whose input takes 0.038 pF, so
  the net below ``clkbuf_5_6_0`` carried 0.37 pF where its neighbours carried about 0.25 pF. The 1,400 registers
  of the two branches came 0.1 ns after the rest (mean late arrival 3.23 and 3.30 ns against 3.12 to 3.16 ns).
- The earliest sinks were SRAM clock pins, 2.74 and 2.76 ns early, because each leaf copy drives a single
  0.007 pF pin where the register leaves drive 15 to 30 flops.
- The gated monitor registers came 0.08 ns after the others. The delay cell ahead of the gate moves them in
  steps of about 0.2 ns, and no cell or its absence came nearer.

The fix stays within the structure above:

- The long-wire copies under one level-5 cell share a drive-8 copy of that cell, fed from the level-4 net, so
  that no register branch carries their inputs.
- After the trees are built, each SRAM leaf copy (drive 2, 4 or 8) and its long-wire copy, where it has one
  (drive 4, 8 or 16), are sized so that the pin's late arrival comes nearest the mean of its tree's registers.
  A near SRAM's leaf copy sits on a register leaf's input net, and a drive-16 copy there delayed those
  registers by 0.03 ns, so that size is left out.
- The search of the gated tree also tries its first cell at drive 4, 8 and 16, which gives finer steps than the
  delay cell. Tree-1 has no delay cell and a ``clkbuf_8`` there, and the two means stand 0.018 ns apart.

The flow reports each choice:

.. code-block:: text

   clock tree: gated registers of u_monitor_gate.u_cell -0.018 ns from the others, with nothing ahead of the gate and sky130_fd_sc_hd__clkbuf_8 after it
   clock tree: u_ring3.u_macro/clk1 -0.021 ns from the mean of its registers, with sky130_fd_sc_hd__clkinv_2 and sky130_fd_sc_hd__clkinv_16
   clock tree: u_ring0.u_macro/clk0 -0.088 ns from the mean of its registers, with sky130_fd_sc_hd__clkinv_2

Three other structures were tried at the tree stage and dropped. A drive-4 copy in place of the drive-8 one made
the far SRAMs up to 0.31 ns late (core skew 0.685 ns). A ``clkbuf_16`` to carry the long wire, behind a small
copy of the leaf driver, was slower still (0.682 ns). SRAM leaves up to drive 16 gave 0.505 ns. Options of the
tree builder on the kept structure (an inverter root, clusters of 40 or 50 sinks, a cluster diameter of 160 or
200 um, ``-max_skew`` 0.08 or 0.35 ns, ``-load_ratio 0.4``, ``-max_slew 0.12``, a cap derate of 0.5) gave a core
insertion of 3.265 to 3.572 ns and a skew of 0.475 to 0.569 ns, none better than the settings kept. Resizing
the register leaves that stood more than 0.03 ns from the mean, one at a time, disturbed their neighbours and
raised the skew to 0.669 ns.

Tree-0 and tree-1 were built from the same RTL and floorplan with ``make cts timing-final clock-check``. The figures
after global route come from the clock-tree database after ``global_route`` and ``estimate_parasitics
-global_routing``, ahead of the router's own repair, in a session outside the flow:

.. list-table::
   :header-rows: 1

   * - Stage and corner
     - Run
     - Core insertion
     - Core skew
     - ``clk_sys`` insertion
     - ``clk_sys`` skew
   * - clock tree, ss
     - tree-0
     - 3.341
     - 0.597
     - 2.642
     - 0.361
   * - clock tree, ss
     - tree-1
     - 3.265
     - 0.475
     - 2.562
     - 0.276
   * - clock tree, ff
     - tree-0
     - 1.341
     - 0.260
     - 1.077
     - 0.156
   * - clock tree, ff
     - tree-1
     - 1.307
     - 0.235
     - 1.034
     - 0.115
   * - global route, ss
     - tree-0
     - 3.470
     - 0.631
     - 2.770
     - 0.383
   * - global route, ss
     - tree-1
     - 3.383
     - 0.509
     - 2.729
     - 0.346
   * - final, ss
     - tree-0
     - 3.413
     - 0.622
     - 2.637
     - 0.354
   * - final, ss
     - tree-1
     - 3.309
     - 0.531
     - 2.573
     - 0.337
   * - final, ff
     - tree-0
     - 1.285
     - 0.256
     - 0.965
     - 0.116
   * - final, ff
     - tree-1
     - 1.244
     - 0.223
     - 0.950
     - 0.138
   * - limit
     -
     - 3.5
     - 0.6
     - 3.0
     - 0.5

From ``clk_lo`` in ``func_lo`` the core tree of tree-1 reaches 3.288 ns with 0.529 ns of skew at the final slow
corner (tree-0 3.387 and 0.619), and 1.236 and 0.222 ns at the fast one. In ``scan_shift`` the report gives
``clk_scan`` at the two test mux outputs without a limit. The core tree then reaches 5.131 ns with 0.705 ns of
skew at the slow corner (tree-0 5.862 and 0.854), and the ``clk_sys`` tree 2.905 and 0.369 ns. The core test
mux output is reached 2.67 to 2.95 ns after the ``clk_scan`` pin, over the wire from the south edge that the
repairs of placement and of the tree stage buffer with ordinary buffers and inverters, and the derates on that
path add 0.17 ns to the skew.

Slack after the final ECO moved as follows from tree-0 to tree-1. Setup at the slow corner in ``func_hi`` went
from 0.499 to 0.465 ns, on the canceller's multiplier paths in both runs. In ``func_lo`` the worst setup fell from
3.742 to 3.286 ns and is now on the path from ``apb_pwrite`` into ``u_energy_ram``, because that SRAM's ``clk_sys``
pin comes at the tree's mean and no longer after it. Hold at the typical corner fell from 0.264 to 0.205 ns in
both functional modes (ADC input registers). Hold at the fast corner rose from 0.133 to 0.136 ns in ``func_hi``
and from 0.055 to 0.070 ns in ``scan_shift``. Every mode met setup and hold at every corner in both
runs. The smaller SRAM leaves raise the slew at the SRAM clock pins from at most 71 ps to at most 95 ps at the
typical corner with the final parasitics. The register clock pins stay at 113 ps or less.

Sign-off's timing checks (``signoff run --only slack,clocks,electrical``, with its own extraction) passed on the
final layouts of both runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Port skew (ns)
     - Clock slew (ps)
   * - tree-0
     - 0.713
     - 0.118
     - 0.170
     - 111
   * - tree-1
     - 0.602
     - 0.137
     - 0.099
     - 108

The worst setup path is ``u_canceller.phase[0]`` into a multiplier register in both runs (``unit[1]`` in tree-0,
``unit[3]`` in tree-1). Of the 0.111 ns lost, the clock accounts for 0.014 ns (the capture register comes
0.053 ns earlier and the launch register 0.039 ns earlier) and the data path, which the repairs of the later
stages built differently, for the rest.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Core insertion
     - Core skew
     - ``clk_sys`` insertion
     - ``clk_sys`` skew
   * - cts-trial
     - placement
     - 3.829
     - 0.544
     - 3.369
     - 0.489
   * - cts-2
     - placement
     - 4.129
     - 1.434
     - 3.092
     - 0.942
   * - cts-3
     - placement
     - 3.224
     - 0.527
     - 2.104
     - 0.406
   * - route-5
     - extracted, max RC
     - 3.343
     - 0.575
     - 2.381
     - 0.445
   * - route-7
     - extracted, max RC
     - 3.371
     - 0.724
     - 2.303
     - 0.469
   * - route-8
     - extracted, max RC
     - 3.356
     - 0.552
     - 2.284
     - 0.450
   * - route-10
     - extracted, max RC
     - 3.360
     - 0.566
     - 2.566
     - 0.387
   * - route-12
     - extracted, max RC
     - 3.357
     - 0.567
     - 2.566
     - 0.388
   * - tree-0
     - extracted, max RC
     - 3.413
     - 0.622
     - 2.637
     - 0.354
   * - tree-1
     - extracted, max RC
     - 3.309
     - 0.531
     - 2.573
     - 0.337
   * - route-17 (spare flops built into the tree)
     - extracted, max RC
     - 3.442
     - 0.614
     - 2.544
     - 0.451
   * - route-18 (spare flops on register leaves)
     - extracted, max RC
     - 3.390
     - 0.571
     - 2.427
     - 0.326
   * - route-19 (spare flops on a leaf copy of their own)
     - extracted, max RC
     - 3.409
     - 0.569
     - 2.412
     - 0.305
   * - limit
     -
     - 3.5
     - 0.6
     - 3.0
     - 0.5

The ``clk_sys`` skew of cts-trial counts the SRAMs (2.880 to 3.369). The clock input buffers of route-9 put 0.3 ns
on ``clk_sys``. With the flow's extraction the core tree of tree-1 reaches its latest sink at 3.309 ns from
``clk_hi`` and 3.288 ns from ``clk_lo`` at the slow corner, 1.83 ns at the typical one and 1.24 ns at the fast one
(``make clock-check``). The margins left are 0.19 ns of insertion and 0.069 ns of skew on the core tree and 0.16
ns of skew on ``clk_sys``, all at the slow corner. The latest core sinks are the read registers of ``u_ring0``
beside the north row (x 1,391 um, y 1,335 um), which the tree reaches from the end of its trunk at x 727 um, y 854
um, through three more levels. A branch of their own from the trunk, which passes y 1,327 um on its way south, was
not tried, because the next latest branches (the canceller's coefficients in the south-west and the despreader's
contexts in the east) end only 0.02 and 0.03 ns earlier. The earliest sink is ``u_ring3.u_macro/clk1``, whose long
branch came 0.04 ns earlier against the registers after extraction than its sizing at the tree stage had found.
The rising edge reaches the SRAMs with at least 5.47 ns of low phase at 80 MHz.

Release 1.1
===========

Route-17 added 98 spare flops as sinks of the core and ``clk_sys`` roots, and the tree builder clustered them with
the registers. The core tree reached its latest sink at 3.442 ns, 0.13 ns later than route-15, and its skew of
0.614 ns (from ``u_ring1.u_macro/clk1`` to a despreader accumulator register) failed ``make clock-check``.

Route-18 took the spare flops off their root before the tree was built and hung them afterwards on the net of the
nearest register leaf. ``make clock-check`` passed (0.571 ns), but sign-off (signoff-full-9) failed the clock
slew at tt_025C_1v80: the wire from a leaf to its group took 30 clock pins to 249 ps against the 150 ps limit,
the worst at ``spare_40_sdfrtp_1/CLK``. A copy of the leaf at full size for each group, tried next, brought the
spare flops 0.17 ns ahead of the registers and set the skew (0.602 ns).

Since route-19 each group's two flops hang on a copy of the nearest register leaf placed beside them and driven
from that leaf's input, and the copy is sized, from drive 1 to 8, to the registers' mean arrival as the SRAM
leaves are. 44 of the 49 copies came out at drive 1, the others at 2 or 4, between 0.104 ns ahead of the mean and
0.009 ns behind it at the tree stage, and the earliest core sinks are now spare flops (2.840 ns early arrival at
ss). The core tree reaches its latest sink at
3.409 ns from ``clk_hi`` and 3.346 ns from ``clk_lo`` at the slow corner, 1.87 ns at the typical one and 1.26 ns
at the fast one, with 0.569, 0.563 and 0.239 ns of skew. ``clk_sys`` has 0.305 ns of skew and 2.412 ns of
insertion at ss, and 0.112 and 0.878 ns at ff. The margins are 0.031 ns of skew and 0.09 ns of insertion on the
core tree and 0.19 ns of skew on ``clk_sys`` at the slow corner, less than release 1.0 left on the core tree
(0.069 and 0.19 ns). Route-17 to route-19 also carry the input diodes and the replacement of ``and2_0``, which
move cells before the tree, and no run separated their share of the later arrival from that of the spares.

Release 1.2: gated banks
========================

Release 1.2 puts 47 bank gates (46 in the units and the monitor's) and 14 SRAM port gates into the core and
``clk_sys`` trees. The plan asked for a tree at placement with at most 3.45 ns of insertion and 0.55 ns of skew
from ``clk_hi`` and ``clk_lo`` at ss before the structure was fixed. Three structures were tried; none reached
it. Figures below are at ss, ``func_hi``, at the tree stage with placement parasitics unless a line says routed.

Tree-2: every gate at the root (the plan's structure)
-----------------------------------------------------

Each bank gate stood beside the core test mux in the place of the root buffer, the ungated registers on a gate
held enabled, each gate's registers with a tree of their own, and delay cells ahead of each gate to meet the
latest tree. Latest sink 5.022 ns, skew 1.244 ns; ``clk_sys`` 3.077 and 0.600 ns (its SRAM port gates). The
path to the latest register showed the causes:

- The test mux drove 48 gates and their delay cells: its output came at 1.83 ns against 1.14 ns in release 1.1,
  and repair had buffered the root net before that was held.
- With the tree builder's root buffer taken out, a ``sdlclkp_4`` drove the first level of a tree itself and
  took 0.9 ns; with the buffer kept, the gate and the buffer together cost about 0.6 ns more than 1.1's root
  buffer alone.
- The held gate's tree still spanned the die (2,005 registers, 2.4 ns from the gate), and each bank far from
  the north edge got a trunk of its own from the root, so small banks in the south arrived as late as the
  whole 1.1 tree.

A second try with the gates in an 80 um region beside the mux and the root net held from repair gave 5.139 ns
and 1.763 ns. By these figures the structure needs about 4.0 ns at best in this floorplan (mux 1.14, a buffer
for the gates, the gate, its tree's root buffer, then the 1.1 tree below), so it was dropped.

Tree-3: gates hung in the register tree
---------------------------------------

The ungated registers kept the 1.1 tree (no held gate) and each bank gate, at the centre of its registers, took
its clock from a copy of a register-tree cell whose net had the root's polarity. With the wanted arrival
computed from each bank's tree delay, every gate wanted an earlier net than any but the root buffer's (bank
trees took 0.6 to 1.6 ns from the gate's output), so all 48 copies of the root buffer hung on the test mux. All
trees were then matched to the latest by delay cells ahead of gates and register leaves. Routed (route-20): 5.638
ns and 1.018 ns at ss, 2.999 and 0.488 ns at tt, 2.013 and 0.372 ns at ff; setup 0.518 ns. Sign-off
(signoff-gating-1) failed electrical: the test mux drove 424.9 fF against its 339.7 fF limit and 63 pins of the
copies saw up to 1.857 ns of slew. Leaving the root buffer's net out moved the same load one level down
(latest 5.54 ns at the tree stage).

Tree-4: a buffer tree to the gates (kept)
-----------------------------------------

The ungated registers keep the 1.1 tree. Each bank gate stands at the centre of its registers, whose tree the
builder makes below it with its root buffer. A tree of ``clkbuf_16`` from the root, fanout 7, the first beside
the test mux and each other one at the centre of what it drives, brings the clock to the gates. Each SRAM port
gate stands at its pin and takes its clock from a copy of the cell an inverter pair above the nearest register
leaf. The latest mean of any bank or register leaf sets the target (4.311 ns), and every bank gate, register
leaf, port gate and spare copy gets delay cells (``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``, ``clkbuf_2``,
``clkbuf_8``) ahead of it, in two rounds around legalisation. At the tree stage the means came within -0.25 and
+0.09 ns of the target; the latest sink was 4.399 ns and the skew 0.723 ns.

Route-21 routed this tree with its top beside the test mux, at 4.527 ns and 0.764 ns at ss, but sign-off read
0.82 ns of slew at the seven loads of that top buffer (limit 0.75 ns). In route-22 the top stands at the centre of
the gates behind a buffer beside the mux, which put 0.38 ns more on the target (4.692 ns at the tree stage).
Route-22 passed sign-off, but its floorplan had turned ``u_energy_ram`` (the port gates hid which of its ports is
on the core clock), and route-23, with the macro turned back, is the 1.2 layout (``make clock-check``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Limits (skew, insertion)
     - Release 1.1
   * - ``clk_hi``
     - ss
     - 4.792
     - 0.928
     - 0.6, 3.5
     - 3.409, 0.569
   * - ``clk_lo``
     - ss
     - 4.783
     - 0.928
     - 0.6, 3.5
     - 3.346, 0.563
   * - ``clk_hi``
     - tt
     - 2.570
     - 0.436
     - 0.6, 3.5
     - 1.87, n.r.
   * - ``clk_hi``
     - ff
     - 1.700
     - 0.290
     - 0.6, 3.5
     - 1.264, 0.239
   * - ``clk_sys``
     - ss
     - 2.594
     - 0.483
     - 0.5, 3.0
     - 2.412, 0.305
   * - ``clk_sys``
     - ff
     - 0.932
     - 0.193
     - 0.5, 3.0
     - 0.878, 0.112

Route-22 had 4.896 ns and 0.796 ns at ss; the same flow on the changed floorplan gave 0.13 ns more skew, which
shows how far the balance moves with the placement.

The core tree misses both limits at the slow corner, by 1.29 ns of insertion and 0.33 ns of skew, and meets them
at tt and ff; ``clk_sys`` meets its limits with 0.017 ns of skew margin at ss. Skew here counts the 5% derates on
a tree 1.5 ns longer than 1.1's, about 0.15 ns of it. What limits the core tree is the delay of a gate plus its
bank's own tree (0.6 to 1.6 ns at ss) on top of the distance from the mux at the north edge. Not tried: gates
cloned per register leaf (one gate for each cluster of about 30 registers, in the place of the leaf's inverter
pair), which the figures above suggest would keep the 1.1 insertion, at the cost of about 200 gate copies and a
proof that sign-off's equivalence accepts them.

Release 1.3: budget
===================

Release 1.3 budgets the core tree by stage, along the clock path of the latest register. ``make clock-stages``
(``flow/clock_stages.tcl``) finds, for each tree in each functional mode, the register clock pin with the latest
late arrival, walks its clock path back to the port cell by cell, and splits its arrival into three stages: the
pins to the core clock root (the output of the root cell), the tree from the root's output to the input of the
leaf driver (the cell that drives the register's own clock net), and the leaf from that input to the register
pin. It does the same for the register with the earliest early arrival, so that the skew can be read. SRAM clock
pins and the clock mux's own flops are left out, and the figures in this section are of registers only. The
root is the core test mux output in releases 1.1 and 1.2. It is given to the report as ``CORE_CLOCK_ROOT``
(``SYS_CLOCK_ROOT`` for ``clk_sys``), because release 1.3 moves it to an inverter after the mux.
``STAGE=clock`` reads the tree stage with placement parasitics, and the default, ``STAGE=final``, the final
layout with its extracted parasitics. The report stops with an error and writes nothing when a root pin is
missing or is not on the path ahead of the leaf driver, or when a clock has no register sink. Given the
``clk_sys`` root for the core tree, it stopped with:

.. code-block:: text

   clock stages failed in func_hi: root pin u_clock_ctrl.u_sys_test_mux/X is not on the clock path of u_canceller.coef_re[9][20]$_DFF_PP0_/CLK from clk_hi

Route-19 (release 1.1, built from commit 08174ac) and route-23 (release 1.2, built from commit f6d39c7) were
rebuilt from their commits, and ``make clock-check`` gave their recorded figures again. The stages below are
from ``make clock-stages`` on those layouts at ss_100C_1v60, in ``func_hi`` for ``clk_hi`` and in ``func_lo`` for
``clk_lo``. Skew is taken between the two registers and can differ by 0.001 ns from the clock check, which works
from rounded tables. The budget of release 1.3 holds at placement and allows routing to add up to 0.13 ns of
insertion and 0.06 ns of skew, which gives 3.40 and 0.55 ns on the final layout.

.. list-table:: Core tree by stage, final layout, ss (ns)
   :header-rows: 1

   * - Stage
     - Route-19, ``clk_hi``
     - Route-19, ``clk_lo``
     - Route-23, ``clk_hi``
     - Route-23, ``clk_lo``
     - Budget of 1.3, at placement
   * - pins to the core clock root
     - 1.185
     - 1.122
     - 1.155
     - 1.146
     - 0.75, to the core clock inverter's output
   * - tree, to the leaf driver's input
     - 1.931
     - 1.931
     - 3.486
     - 3.486
     - 1.95
   * - leaf, with the leaf driver's load
     - 0.293 (``clkinv_4``, 0.050 pF)
     - 0.293 (0.050 pF)
     - 0.151 (``clkinv_8``, 0.041 pF)
     - 0.151 (0.041 pF)
     - 0.50
   * - total, latest register
     - 3.409
     - 3.346
     - 4.792
     - 4.783
     - 3.27
   * - earliest register, early arrival
     - 2.840
     - 2.783
     - 3.864
     - 3.855
     -
   * - skew
     - 0.570
     - 0.563
     - 0.928
     - 0.927
     - 0.49

In release 1.2 the tree overran: it takes 3.486 ns from the test mux output to the leaf driver's input, 1.54 ns
over its 1.95 ns and 1.56 ns more than in route-19. The latest register is a canceller coefficient under the
gate of tap 9, and its tree holds the three ``clkbuf_16`` of the gate tree (1.89 ns, the middle one driving
0.40 pF), two delay cells ahead of the gate (0.50 ns), the ``sdlclkp_4`` gate (0.38 ns) and two levels of the
bank's tree (0.72 ns). The stage to the root is over its budget in both releases, by 0.41 ns in route-23 and
0.44 ns in route-19, so the 1.3 mux path must reach its inverter's output about 0.4 ns sooner than either
release reaches the test mux output. The leaf stays within its budget in both.

At the tree stage, where the budget holds, the same report gives:

.. list-table:: Core tree by stage, tree stage with placement parasitics, ss (ns)
   :header-rows: 1

   * - Stage
     - Route-19, ``clk_hi``
     - Route-19, ``clk_lo``
     - Route-23, ``clk_hi``
     - Route-23, ``clk_lo``
     - Budget of 1.3
   * - pins to the core clock root
     - 1.175
     - 1.117
     - 1.144
     - 1.136
     - 0.75
   * - tree, to the leaf driver's input
     - 1.857
     - 1.857
     - 3.110
     - 3.110
     - 1.95
   * - leaf, with the leaf driver's load
     - 0.239 (``clkinv_4``, 0.037 pF)
     - 0.239 (0.037 pF)
     - 0.316 (``clkbuf_16``, 0.079 pF)
     - 0.316 (0.079 pF)
     - 0.50
   * - total, latest register
     - 3.271
     - 3.212
     - 4.570
     - 4.562
     - 3.27
   * - skew
     - 0.468
     - 0.463
     - 0.744
     - 0.743
     - 0.49

The latest register at the tree stage of route-23 is in the monitor's held bank (``u_monitor.held_q``), whose
tree is a single ``clkbuf_16`` below its gate, and a ``clkdlybuf4s50_1`` ahead of that gate takes 0.98 ns of the
stage.
The stage budgets add up to 3.20 ns, 0.07 ns under the insertion budget. From the tree stage to the final layout
the latest register moved by 0.138 ns in route-19 and 0.222 ns in route-23, and the skew by 0.102 and 0.184 ns
(``clk_hi``), more than the allowance for routing in both releases. The ``clk_sys`` registers reach 2.399 ns with
0.291 ns of skew in route-19 and 2.536 and 0.333 ns in route-23 on the final layout (2.327 and 0.255 ns, 2.536
and 0.327 ns at the tree stage), within 3.0 and 0.35 ns. The 0.483 ns of ``clk_sys`` skew that the clock check
gives for route-23 is set by two SRAM clock pins (``u_frame_ram`` earliest, ``u_energy_ram`` latest), which this
report leaves out. The other corners were not run.

Release 1.3: gates at the leaves
================================

Each bank gate is cloned so that one copy drives one leaf of its registers, and the ungated registers hang on the
same cell, a ``sdlclkp_4``, with both enables tied high by a ``conb_1`` beside it. Leaves are formed per bank by
halving the registers' box until a part holds at most 12 registers and an estimated 0.036 pF within 60 um, and
small parts join a neighbour. The tree builder then builds one tree per root to the leaves' clock inputs
(``-no_insertion_delay``) and its root buffer is taken out, so the root inverter drives the tree's top. Port gates
and spare leaves hang beside the nearest leaf as in release 1.1. No delay cell is used. Figures are at ss in
``func_hi`` unless a line says otherwise.

Trials
------

Runs tree-5 to tree-12 are the tree stage with placement parasitics, against the placement budget of 3.27 ns and
0.49 ns for ``clk_hi`` and 3.0 ns and 0.35 ns for ``clk_sys``. Each changed the stage that the previous one read
as over its budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk_hi`` insertion, skew
     - ``clk_sys`` insertion, skew
   * - tree-5
     - first structure: leaves of up to 12 registers, core test mux rebuilt, the builder balancing registers
       through the gates
     - 3.201, 0.625
     - 2.965, 0.486
   * - tree-6
     - leaves of up to 10 registers with small ones merged; leaves and their drivers resized toward the leaves'
       median
     - 3.633, 0.676
     - 2.994, 0.525
   * - tree-7
     - builder options: no timing-driven skew, clusters of 20 within 200 um, leaves of 10 or 12 registers, tree
       cells resized level by level (nine runs)
     - 3.31 to 3.83, 0.64 to 0.85
     - 2.87 to 3.18, 0.51 to 0.84
   * - tree-8
     - builder balances the leaves' inputs; ``clk_sys`` test mux rebuilt like the core one; leaves planned by
       estimated load, inverters alone in the tree, timing-driven skew off (sixteen runs)
     - 3.19 to 3.62, 0.59 to 0.84
     - 2.31 to 2.63, 0.39 to 0.62
   * - tree-9
     - builder slew held to 0.20 ns at ss
     - 3.107, 0.595
     - 2.185, 0.345
   * - tree-10
     - leaves planned at 0.030 pF
     - 3.120, 0.599
     - 2.234, 0.430
   * - tree-11
     - leaves resized toward the 75th percentile of their outputs instead of the median
     - 3.022, 0.550
     - 2.264, 0.419
   * - tree-12 (kept)
     - tree-11 with leaves that read over 0.038 pF after the builder split in two
     - 3.050, 0.574
     - 1.949, 0.317

The tree stage of the kept structure, by stage along the latest and earliest register paths
(``make clock-stages STAGE=clock``):

.. code-block:: text

   clock    sink        root   tree   leaf     load  total
   clk_hi   latest     1.123  1.480  0.447   0.0341  3.050
   clk_hi   earliest   1.016  1.103  0.357   0.0183  2.476
   clk_hi   skew       0.574
   clk_sys  latest     0.810  0.649  0.488   0.0352  1.948
   clk_sys  earliest   0.733  0.581  0.319   0.0035  1.632

Insertion is within the budget and the tree and the leaf are each within theirs. The stage to the root overran
its 0.75 ns: the mux path reaches the ``mux2i_4`` output at 0.79 ns, and the root ``clkinv_16`` takes 0.33 ns into
the 0.38 pF of the tree's top, the load that the builder's root buffer carried before it was taken out. The skew
misses 0.49 ns by 0.08 ns, and the tree set it: the latest leaf input came 0.377 ns after the earliest, because
the builder's cells on the last levels drive between 0.04 and 0.40 pF. Of the 0.574 ns about 0.28 ns is the 5%
derates on paths of some 2.8 ns. Resizing the tree's cells level by level, moving early leaves to other drivers
(a trial before tree-9, dropped after it spread the leaves further) and upsizing the leaf drivers after the port
gates were hung narrowed the middle of the distribution but not its ends. Every leaf of tree-12 with its load, ss
delay and tt slew, from ``scripts/clock_leaves.py`` on the tree stage of route-33:

.. code-block:: text

   kind   leaves  sinks  load (pF)               ss delay (ns)           tt slew (ns)
   bank      793   2-12  0.008 to 0.038, 0.024   0.355 to 0.475, 0.421   0.046 to 0.134, 0.105
   held      359   1-11  0.003 to 0.038, 0.025   0.308 to 0.490, 0.422   0.034 to 0.134, 0.101
   port       14      1  0.009 to 0.011, 0.010   0.320 to 0.450, 0.393   0.073 to 0.141, 0.109
   spare      47      2  0.005 to 0.010, 0.007   0.283 to 0.380, 0.323   0.041 to 0.106, 0.072

Latency by group at the tree stage:

.. code-block:: text

   clk_hi   core clock root at 1.016 to 1.123
   clk_hi   sram    11 sinks  latency 2.592 to 2.953, mean 2.763
   clk_hi   tree  7401 sinks  latency 2.476 to 3.050, mean 2.757
   clk_hi   spare    90 sinks  latency 2.528 to 2.982, mean 2.759
   clk_sys  sram     3 sinks  latency 1.657 to 1.949, mean 1.817
   clk_sys  tree   353 sinks  latency 1.632 to 1.948, mean 1.824
   clk_sys  spare     4 sinks  latency 1.636 to 1.841, mean 1.737

Routed layouts
--------------

Route-24 to route-33 routed the trial structures (``make clock-check``, ss):

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - ``clk_hi`` insertion, skew
     - ``clk_sys`` insertion, skew
     - Note
   * - route-24
     - tree-9
     - 3.159, 0.587
     - 2.246, 0.434
     - leaves up to 0.052 pF and 165 ps of slew at tt, over sign-off's 150 ps
   * - route-25
     - tree-10
     - 3.262, 0.712
     - 2.158, 0.397
     - the builder's top ``clkbuf_16`` drove 0.44 pF
   * - route-26
     - tree-12
     - 3.140, 0.632
     - 2.023, 0.426
     - a spare branch behind its buffer set the latest sink
   * - route-27
     - route-26 with the leaves and branches resized again in the last ECO round
     - 3.146, 0.637
     -
     - the same spare branch, 0.19 ns late behind its buffer
   * - route-28
     - also leaf drivers resized in both places, late branches lose their buffer
     - 3.332, 0.863
     -
     - drivers made smaller slowed their leaves once routed
   * - route-29
     - leaf drivers resized at the tree stage only
     - 3.223, 0.754
     -
     -
   * - route-30
     - no leaf driver resized
     - 3.119, 0.611
     - 2.023, 0.405
     -
   * - route-31
     - leaves over 0.033 pF split (190 of them)
     - 3.152, 0.621
     - 2.032, 0.409
     -
   * - route-32
     - leaf drivers made larger only
     - 3.143, 0.633
     - 2.013, 0.390
     -
   * - route-33
     - route-30 rebuilt from commit 23a49a9
     - 3.119, 0.611
     - 2.023, 0.405
     - signed off (signoff-full-13), then followed by route-34 to route-37 below

Route-33 against releases 1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Route-33 insertion, skew
     - Margins (insertion, skew)
     - Route-23 (1.2)
     - Route-19 (1.1)
   * - ``clk_hi``, ss
     - 3.119, 0.611
     - 0.381, **-0.011**
     - 4.792, 0.928
     - 3.409, 0.569
   * - ``clk_lo``, ss
     - 3.146, 0.614
     - 0.354, **-0.014**
     - 4.783, 0.928
     - 3.346, 0.563
   * - ``clk_hi``, tt
     - 1.714, 0.349
     - 1.786, 0.251
     - 2.570, 0.436
     - 1.87, n.r.
   * - ``clk_hi``, ff
     - 1.146, 0.244
     - 2.354, 0.356
     - 1.700, 0.290
     - 1.264, 0.239
   * - ``clk_sys``, ss
     - 2.023, 0.405
     - 0.977, 0.095
     - 2.594, 0.483
     - 2.412, 0.305
   * - ``clk_sys``, ff
     - 0.712, 0.154
     - 2.288, 0.346
     - 0.932, 0.193
     - 0.878, 0.112

The core tree misses its skew limit at ss by 0.011 ns (0.014 ns from ``clk_lo``) and meets every other limit,
insertion with 0.38 ns to spare; ``clk_sys`` meets its limits with 0.095 ns of skew margin against the 0.15 ns
asked. From the earliest register (``u_ring3.rdata1[9]``, early 2.508 ns) to the latest (``u_canceller.coef_im[5][0]``,
late 3.119 ns) the registers alone span 0.611 ns; 5% derates on 2.8 ns account for about 0.28 ns of it. Routing
added 0.04 ns of skew to the tree stage's 0.574 ns. What limits the tree is the builder's imbalance between its
last levels, which leaf and tree-cell sizes do not remove, on top of the derates. Seven leaves take 0.502 to
0.509 ns at ss once routed, against 0.50 ns planned; every leaf's clock slew at tt is at most 0.148 ns.

The ends of the tree
--------------------

Route-33's latest registers are the seven canceller leaves below ``clkbuf_leaf_27_port_buffer_adc_clk_net``, a
``clkinv_8``. Its net also carries ``u_ring2.u_port0_gate.u_cell``, which hangs 393 um away at the SRAM, just
inside the 400 um reach beyond which a port gate gets its own copy of the tree cell. With 0.095 pF of wire the
net's slew is 0.237 ns at ss against about 0.10 ns on the neighbouring nets, and its ``sdlclkp_4`` leaves take
0.50 ns instead of 0.39 ns. The earliest registers sit below lightly loaded inverters (``clkbuf_leaf_44``, a
``clkinv_4`` into 0.014 pF) and on a held leaf of a single register (``u_ring3.rdata1[9]``). Four routed layouts
followed (``make clock-check``, ss):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk_hi`` insertion, skew
     - ``clk_lo`` insertion, skew
     - ``clk_sys`` insertion, skew
   * - route-34
     - port gates beyond 150 um (three more: ``u_ring2`` and ``u_ring1`` port 0 at 393 and 399 um,
       ``u_energy_ram`` port 0 at 169 um) hang on a copy of the tree cell
     - 3.156, 0.650
     - 3.188, 0.653
     - 2.015, 0.395
   * - route-35
     - route-33 with a last ECO step: the tree cells just above the latest and the earliest leaves are resized
       a drive at a time while the spread of late arrivals narrows (commit 058f774)
     - 3.119, 0.592
     - 3.146, 0.595
     - 2.023, 0.405
   * - route-36
     - port gates between 60 and 400 um from their leaf stand beside it; the ECO step skips the cells that cannot
       move instead of giving up on the end (commit a89c48b)
     - 3.087, 0.576
     - 3.116, 0.578
     - 2.012, 0.400
   * - route-37 (kept)
     - route-34's reach of 150 um with route-36's ECO step, the gates at their SRAM pins (commit 05a2422)
     - 3.095, **0.571**
     - 3.127, **0.574**
     - 2.015, 0.395

Route-34 moved the port gate's wire off the leaves' net, but the copies' inputs loaded the level above, and the
latest leaves came 0.05 ns later under ``clkbuf_leaf_25`` (a ``clkinv_4`` driving ten leaves). Its routed ECO
database also stopped the leaf walk: the antenna repair had hung a ``clkinv_1`` on a long trunk net as a load,
with its output open, and the walk took it for a tree cell. Such a cell is now a load.

Route-35 added the ECO step on route-33's ECO database. Four inverters above the earliest leaves were made
smaller, which moved the earliest register from 2.508 to 2.527 ns; the late end did not move, because the larger
inverters over the latest leaves loaded the level above and widened the spread, and the step gave up on an end as
soon as one of its cells could not be resized. In route-36 the two moved gates drove their own 393 and 399 um wires
to the SRAM with 0.211 and 0.218 ns of clock slew at tt, over sign-off's 150 ps, so it was not kept. Route-37 keeps
the gates at their pins and the copies of route-34; the ECO step then took the late end in three of four tries.
Its step reads, from ``build/final/eco.log`` (spreads are between late arrivals, without the early derate; net
suffixes ``_port_buffer_adc_clk_net`` shortened):

.. code-block:: text

   late end, level 0, clkbuf_leaf_25 to clkinv_8, spread 0.346 ns, slew 0.153 ns
   early end, level 0, clkbuf_leaf_182 to clkinv_2, spread 0.325 ns, slew 0.178 ns
   late end, level 0, clkbuf_leaf_26 clkbuf_leaf_29 to clkinv_8, spread 0.312 ns, slew 0.130 ns
   early end, level 0, clkbuf_leaf_126 clkbuf_leaf_128 to clkinv_2, spread 0.305 ns, slew 0.228 ns, undone
   early end, level 1, clkbuf_5_16__f to clkinv_8, spread 0.344 ns, slew 0.407 ns, undone
   late end, level 0, clkbuf_leaf_143 to clkinv_8, spread 0.304 ns, slew 0.147 ns
   late end, level 0, clkbuf_leaf_34 clkbuf_leaf_138 to clkinv_8, spread 0.313 ns, slew 0.141 ns, undone
   late end, level 1, clkbuf_5_18__f to clkinv_16, spread 0.334 ns, slew 0.237 ns, undone
   port_buffer_adc_clk_net spread 0.386 to 0.304 ns
   late end, level 0, nothing to resize among 2 groups: clkbuf_leaf_2__00401_ hung branches
   late end, level 1, clkbuf_1_1__f__00401_ to clkinv_16, spread 0.277 ns, slew 0.180 ns, undone
   early end, level 0, clkbuf_leaf_0__00401_ to clkinv_8, spread 0.167 ns, slew 0.370 ns, undone
   early end, level 1, clkbuf_1_0__f__00401_ to clkinv_2, spread 0.383 ns, slew 0.378 ns, undone
   _00401_ spread 0.225 to 0.225 ns

The early end stopped at the builder's 0.20 ns slew limit at ss, and the late end where a larger inverter loaded
the level above again. On ``clk_sys`` the late end is an SRAM port branch with a register group, and one smaller
inverter at the early end would have narrowed the spread to 0.167 ns, but at 0.370 ns of slew. In the flow's
timing route-37 has 0.529 ns of setup slack at ss in ``func_hi`` and at least 0.149 ns of hold at ff, and the
routed ECO left no DRC or antenna marker.

At its tree stage, with placement parasitics, route-37 reaches 3.046 ns and 0.566 ns from ``clk_hi`` and 1.949 ns
and 0.317 ns from ``clk_sys`` (``make cts``), against the placement budget of 3.27 and 0.49 ns and 3.0 and 0.35 ns:
the core skew misses it by 0.076 ns, as tree-12 did by 0.084 ns. By stage (``make clock-stages STAGE=clock``), the
latest core register takes 1.119 ns to the root inverter's output, 1.480 ns of tree and 0.447 ns of leaf. ``make
cts`` fails on that stage: ``u_energy_ram.u_port0_gate.u_cell``, now on a copy of its leaf's driver 169 um away,
drives its SRAM pin with 0.153 ns of slew at tt on the placement estimate, over the 0.150 ns that the stage check
holds; routed, after the last ECO round, it is 0.090 ns. ``runs/clock_leaves.tsv`` lists every leaf of route-37's
tree stage with its load, ss delay and tt slew (generated by ``scripts/clock_leaves.py``):

.. code-block:: text

   kind   leaves  sinks  load (pF)               ss delay (ns)           tt slew (ns)
   bank      793   2-12  0.008 to 0.038, 0.024   0.356 to 0.474, 0.421   0.046 to 0.135, 0.105
   held      359   1-11  0.003 to 0.038, 0.025   0.308 to 0.490, 0.422   0.034 to 0.133, 0.101
   port       14      1  0.009 to 0.011, 0.010   0.317 to 0.450, 0.380   0.073 to 0.153, 0.114
   spare      47      2  0.005 to 0.010, 0.007   0.269 to 0.380, 0.326   0.041 to 0.106, 0.069

Latency by group at route-37's tree stage:

.. code-block:: text

   clk_hi   core clock root at 1.012 to 1.119
   clk_hi   sram    11 sinks  latency 2.551 to 2.949, mean 2.762
   clk_hi   tree  7401 sinks  latency 2.480 to 3.046, mean 2.761
   clk_hi   spare    90 sinks  latency 2.528 to 2.966, mean 2.751
   clk_sys  sram     3 sinks  latency 1.657 to 1.949, mean 1.817
   clk_sys  tree   353 sinks  latency 1.632 to 1.948, mean 1.824
   clk_sys  spare     4 sinks  latency 1.636 to 1.841, mean 1.737

Route-37 against releases 1.1 and 1.2 (``make clock-check``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Route-37 insertion, skew
     - Margins (insertion, skew)
     - Route-23 (1.2)
     - Route-19 (1.1)
   * - ``clk_hi``, ss
     - 3.095, 0.571
     - 0.405, 0.029
     - 4.792, 0.928
     - 3.409, 0.569
   * - ``clk_lo``, ss
     - 3.127, 0.574
     - 0.373, 0.026
     - 4.783, 0.928
     - 3.346, 0.563
   * - ``clk_hi``, tt
     - 1.714, 0.334
     - 1.786, 0.266
     - 2.570, 0.436
     - 1.87, n.r.
   * - ``clk_hi``, ff
     - 1.146, 0.236
     - 2.354, 0.364
     - 1.700, 0.290
     - 1.264, 0.239
   * - ``clk_lo``, ff
     - 1.159, 0.237
     - 2.341, 0.363
     - n.r.
     - n.r.
   * - ``clk_sys``, ss
     - 2.015, 0.395
     - 0.985, 0.105
     - 2.594, 0.483
     - 2.412, 0.305
   * - ``clk_sys``, ff
     - 0.714, 0.155
     - 2.286, 0.345
     - 0.932, 0.193
     - 0.878, 0.112

Every limit is met and ``make clock-check`` passes. Two margins that release 1.3 asks for are not: the core skew
keeps 0.029 ns (``clk_hi``) and 0.026 ns (``clk_lo``) against 0.05 ns, and ``clk_sys`` 0.105 ns against 0.15 ns.
The core skew runs from ``u_despreader.frame_wr_en`` (early 2.524 ns) to ``u_frame_ctrl.drop_count[2]`` (late
3.095 ns). At ss the eleven core SRAM pins rise 2.593 to 3.019 ns after the clock pin and the spare flops 2.582 to
3.053 ns, within the registers' 2.524 to 3.095 ns; the ``clk_sys`` SRAM pins rise 1.713 to 2.015 ns against
1.620 to 2.011 ns at its registers. Four leaves take 0.501 to 0.507 ns at ss, over the 0.50 ns planned (three
``clk_sys`` held leaves and ``u_canceller.tap[11].u_coef_gate.u_cell_leaf4``); every leaf's clock slew at tt is at
most 0.146 ns.
