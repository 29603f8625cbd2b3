=================
Spare cell groups
=================

Layout compact-29 carries 50 spare groups of 13 cells, 650 cells in all, which the placement stage added after
global placement (``flow/spares.tcl``), and the clock tree stage gave each group a clock leaf of its own. The cells
of a group, their connections and the two passes that place the groups are given in *Changes with the spare
cells*. The placement log of compact-29:

.. code-block:: text

   spares: 4 groups on clk_sys for 132 registers, reach 103 um
   spares: 46 groups of 13 cells for 41767 logic cells, reach 112 um

The first four groups, ``spare_00`` to ``spare_03``, cover the 132 ``clk_sys`` registers of ``u_apb_regs`` and
``u_frame_ctrl`` (settings ``spare_sys_groups`` and ``spare_sys_registers``). They stand at x = 1,198 to 1,464 um
and y = 912 to 1,114 um, among the APB registers and the frame logic, and each is the nearest group of 76 to 139
registers. The groups by register density come on top of them. Their count is 1.5% of the 41,767 logic cells at
placement divided by the group size, which gives 48, and the cover needed 46 at a reach of 112 um. Four of those
took ``clk_sys`` as well, because the register nearest their centre is on it: ``spare_09`` and ``spare_30`` beside
the APB registers, ``spare_31`` beside the system-port read registers of ``u_energy_ram``, and ``spare_27`` beside
the pass-through stages. Eight groups, 16 of the 100 spare flops, are therefore on ``clk_sys``, where route-37 had
two groups.

The cover's reach is measured between the centres of 25 um bins before legalisation. After legalisation every one
of the 7,767 registers lies within 137 um of the centre of its nearest group (furthest from ``spare_20``, below
``u_energy_ram``), under the map's limit of 150 um.

Up to compact-19 the four ``clk_sys`` groups were taken from the count by density, so that cover had four groups
fewer to spend. Compact-19 had 45 groups, 41 of them by density, and ``make spare-map`` failed on it:

.. code-block:: text

   spare map: 45 groups, 7767 registers, each within 153 um of a group (furthest from group 36), runs/spares.png
   spare map: FAIL, a register stands 153 um from the nearest group, over 150

From compact-20 on, with the ``clk_sys`` groups on top of the count, every layout that was mapped had 50 groups
and a furthest register at 137 to 139 um.

.. image:: spares.png
   :width: 480

The picture shows the macros in grey, the registers in blue and each group's centre in red. The groups follow the
logic in the middle band between ``u_coef_ram`` and ``u_frame_ram`` and above the south ring banks. Four stand in
the north row's ADC channel: ``spare_46`` by the ADC interface's sample registers, ``spare_35`` and ``spare_49`` by
its port registers, and ``spare_41`` by the clock pins, whose ten nearest registers are the flops of the clock mux.
``spare_27`` stands below ``u_frame_ram`` at the east end of the DMA band. ``make spare-map`` draws the picture
from the final DEF (``scripts/spare_map.py``), writes the table of groups below into
``build/final/spare_groups.rst``, and fails when a register stands further than 150 um from every group. On
compact-29 it gave:

.. code-block:: text

   spare map: 50 groups, 7767 registers, each within 137 um of a group (furthest from group 20), runs/spares.png
   spare map: 705 cells, 7456 um2, leakage 3.7 nW in .../sky130_fd_sc_hd__tt_025C_1v80.lib

With the limit set to 120 um (``--reach 120``) on the same DEF, it fails as it must:

.. code-block:: text

   spare map: FAIL, a register stands 137 um from the nearest group, over 120

That case is run by hand, with the picture written outside the repository. No script in ``tests/`` repeats it.

Cost
====

.. list-table::
   :header-rows: 1

   * - Figure
     - Spares
     - Share
   * - cells
     - 705: 650 in the groups, 50 clock leaves, 4 leaf feed buffers and one copied leaf driver
     - the 650 group cells are 1.6% of the logic cells at placement
   * - area
     - 7,456 um2, the clock cells included
     - 1.4% of the 535,704 um2 of logic, clock and spare cells in compact-29
   * - leakage at tt_025C_1v80
     - 3.7 nW
     - the kit's Liberty figure of each cell, summed

The 100 spare flops load the trees, 84 on the core tree and 16 on the ``clk_sys`` tree. Each group's flops hang on
a clock gate of their own, held open by the group's tie cell, beside the nearest register leaf of their root. The
leaf is sized to the registers' mean arrival, with a buffer ahead of it in four groups (``spare_17``,
``spare_29``, ``spare_36`` and ``spare_41``). ``spare_41``'s nearest register leaf stood 213 um away, beyond the
150 um reach, so its leaf hangs on a copy of that leaf's driver, a ``clkbuf_16`` (``spare_41_leaf_trunk``). At
ss_100C_1v60 in ``func_hi`` the flow's timing of compact-29 gives:

.. code-block:: text

   clk_hi   tree  7401 sinks  latency 2.787 to 3.324, mean 3.045, spread 0.536
   clk_hi   spare    84 sinks  latency 2.789 to 3.271, mean 2.988, spread 0.481
   clk_sys  tree   356 sinks  latency 2.041 to 2.403, mean 2.228, spread 0.362
   clk_sys  spare    16 sinks  latency 2.069 to 2.337, mean 2.202, spread 0.268

On both trees the spare flops arrive inside the registers' spread, so they do not widen the skew that
``make clock-check`` counts (0.537 ns on the core tree, 0.362 ns on ``clk_sys``). In compact-20, the first layout
with 50 groups, light spare leaves set the early end of both trees, and the clock check failed:

.. code-block:: text

   FAIL latency_func_hi_ss_100C_1v60.tsv clk_hi: skew 0.617 ns over 0.6 ns, from spare_19_sdfrtp_1/CLK to u_canceller.coef_im[5][11]$_DFF_PP0_/CLK
   FAIL latency_func_hi_ss_100C_1v60.tsv clk_sys: skew 0.521 ns over 0.5 ns, from spare_27_sdfrtp_1/CLK to u_apb_regs.apb_prdata[19]$_DFFE_PP0P_/CLK

Compact-29 keeps a leaf of its own for each group. The tree stage now upsizes the leaf drivers for their leaves'
edges before the last balance, which then sizes every spare leaf toward the registers' mean against the leaves as
they stand, and the register leaves are planned lighter (*Clock tree and its delay*, section "Release 2.0: the
compact slot"). Hanging the spare flops on held-open register leaves instead overloaded those leaves to 0.05 pF
(compact-23, compact-24), and with the leaf's load counted it gave no better skew (compact-25, compact-28,
compact-30), so it was dropped.

Checks on the spares
====================

The scan shift test (``scripts/scan_shift.py`` on compact-29's routed netlist) counts the 100 spare flops apart,
none of them in use, and finds every one of the 7,757 other scan flops on its chain. The sign-off run of compact-29
had not ended when this record was written, so its equivalence, structure, electrical, LVS and DRC checks with
the spares in the layout are not recorded here. ``make spare-trial`` was not run on compact-29.

Groups
======

The table is written by ``make spare-map`` (``scripts/spare_map.py``) into ``build/final/spare_groups.rst``, from
compact-29. The distance is from the group's centre to the furthest register for which it is the nearest group.
The clock is the root that the group's flops reach, traced up the clock nets of the DEF.

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Centre x, y (um)
     - Registers nearest
     - Furthest (um)
     - Clock of the flops
   * - ``spare_00``
     - 1198, 1065
     - 86
     - 100
     - ``clk_sys``
   * - ``spare_01``
     - 1275, 912
     - 133
     - 104
     - ``clk_sys``
   * - ``spare_02``
     - 1464, 1063
     - 76
     - 85
     - ``clk_sys``
   * - ``spare_03``
     - 1198, 1114
     - 139
     - 103
     - ``clk_sys``
   * - ``spare_04``
     - 1422, 589
     - 535
     - 124
     - ``core``
   * - ``spare_05``
     - 1701, 689
     - 452
     - 111
     - ``core``
   * - ``spare_06``
     - 976, 1141
     - 238
     - 116
     - ``core``
   * - ``spare_07``
     - 1025, 867
     - 429
     - 120
     - ``core``
   * - ``spare_08``
     - 1324, 1115
     - 238
     - 107
     - ``core``
   * - ``spare_09``
     - 1322, 888
     - 136
     - 99
     - ``clk_sys``
   * - ``spare_10``
     - 650, 589
     - 235
     - 116
     - ``core``
   * - ``spare_11``
     - 648, 1040
     - 107
     - 117
     - ``core``
   * - ``spare_12``
     - 851, 1239
     - 228
     - 114
     - ``core``
   * - ``spare_13``
     - 551, 1263
     - 211
     - 114
     - ``core``
   * - ``spare_14``
     - 674, 812
     - 305
     - 120
     - ``core``
   * - ``spare_15``
     - 1126, 1063
     - 124
     - 110
     - ``core``
   * - ``spare_16``
     - 1472, 738
     - 99
     - 102
     - ``core``
   * - ``spare_17``
     - 923, 738
     - 95
     - 108
     - ``core``
   * - ``spare_18``
     - 1448, 1214
     - 95
     - 103
     - ``core``
   * - ``spare_19``
     - 1599, 514
     - 123
     - 108
     - ``core``
   * - ``spare_20``
     - 327, 1290
     - 184
     - 137
     - ``core``
   * - ``spare_21``
     - 1126, 564
     - 139
     - 108
     - ``core``
   * - ``spare_22``
     - 1424, 989
     - 142
     - 104
     - ``core``
   * - ``spare_23``
     - 1226, 1264
     - 142
     - 118
     - ``core``
   * - ``spare_24``
     - 774, 589
     - 155
     - 123
     - ``core``
   * - ``spare_25``
     - 827, 914
     - 144
     - 117
     - ``core``
   * - ``spare_26``
     - 1173, 739
     - 61
     - 108
     - ``core``
   * - ``spare_27``
     - 1850, 741
     - 110
     - 90
     - ``clk_sys``
   * - ``spare_28``
     - 523, 636
     - 120
     - 116
     - ``core``
   * - ``spare_29``
     - 774, 1113
     - 174
     - 115
     - ``core``
   * - ``spare_30``
     - 1197, 939
     - 135
     - 104
     - ``clk_sys``
   * - ``spare_31``
     - 1023, 1240
     - 154
     - 107
     - ``clk_sys``
   * - ``spare_32``
     - 474, 788
     - 57
     - 132
     - ``core``
   * - ``spare_33``
     - 975, 589
     - 65
     - 113
     - ``core``
   * - ``spare_34``
     - 1252, 714
     - 147
     - 113
     - ``core``
   * - ``spare_35``
     - 545, 1490
     - 15
     - 49
     - ``core``
   * - ``spare_36``
     - 1551, 715
     - 250
     - 108
     - ``core``
   * - ``spare_37``
     - 625, 1164
     - 175
     - 119
     - ``core``
   * - ``spare_38``
     - 1549, 440
     - 106
     - 101
     - ``core``
   * - ``spare_39``
     - 544, 587
     - 132
     - 118
     - ``core``
   * - ``spare_40``
     - 1448, 1265
     - 108
     - 118
     - ``core``
   * - ``spare_41``
     - 557, 1744
     - 10
     - 40
     - ``core``
   * - ``spare_42``
     - 1427, 786
     - 137
     - 113
     - ``core``
   * - ``spare_43``
     - 1000, 1064
     - 204
     - 119
     - ``core``
   * - ``spare_44``
     - 950, 716
     - 105
     - 114
     - ``core``
   * - ``spare_45``
     - 852, 713
     - 96
     - 100
     - ``core``
   * - ``spare_46``
     - 538, 1390
     - 59
     - 114
     - ``core``
   * - ``spare_47``
     - 755, 1262
     - 132
     - 77
     - ``core``
   * - ``spare_48``
     - 601, 989
     - 218
     - 125
     - ``core``
   * - ``spare_49``
     - 543, 1563
     - 7
     - 42
     - ``core``

Earlier layouts
===============

.. list-table::
   :header-rows: 1

   * - Layout
     - Release
     - Groups
     - Groups on ``clk_sys``
     - Furthest register (um)
     - Cells
     - Area (um2)
   * - route-19
     - 1.1
     - 49
     - n.r.
     - 131
     - 686
     - 6,450
   * - route-23
     - 1.2
     - 45
     - n.r.
     - 133
     - 747
     - 7,204
   * - route-37
     - 1.3, 1.4
     - 47
     - 2
     - 134
     - 669
     - 7,010
   * - compact-9
     - 2.0
     - 45
     - 8
     - 141
     - 642
     - 6,733
   * - compact-19
     - 2.0
     - 45
     - 6
     - **153**
     - 639
     - 6,720
   * - compact-29
     - 2.0
     - 50
     - 8
     - 137
     - 705
     - 7,456

Built as ordinary sinks (route-17) the spare flops took the core tree's skew over its limit, and hung on the
leaf's own net (route-18) they took 30 clock pins over the clock slew limit at the typical corner (*Clock tree and
its delay*). Route-23 gave each group a copy of the nearest ungated register leaf with delay cells ahead of it,
and route-37 the clock gate of its own that compact-29 keeps. ``make spare-trial`` connected ``spare_00_inv_1/A``
to the output of the nearest register and rerouted the two nets on route-19 (spare-trial-1), route-23 and route-37
(spare-trial-2). Each time sign-off's frozen check passed against the final layout with no cell added, removed,
resized or moved, two nets rerouted and met5 and via4 unchanged. A first try that listed the changed layers under
``layers`` failed on li1, mcon, met1, via and met2, which showed that the key names the layers that must stay
unchanged, and that the router's access vias reach li1 and mcon.
