=================
Spare cell groups
=================

Layout route-19 carries 49 spare groups of 13 cells, 637 cells in all, which the placement stage added after
global placement (``flow/spares.tcl``), and the clock tree stage gives each group a clock leaf of its own. The
group count is 1.5% of the 43,655 logic cells at placement divided by the group size, rounded, and the greedy
cover of the register bins then needed 49 of the 50 allowed at a reach of 112 um. After legalisation every one of
the 7,764 registers lies within 131 um of the centre of its nearest group (furthest from ``spare_39``), against
the aim of about 150 um. The cells of a group and their connections are given in *Changes with the spare cells*.

.. image:: spares.png
   :width: 480

The picture shows the macros in grey, the registers in blue and each group's centre in red. The groups follow the
logic, which fills the west and middle of the band between the macro rows, and one stands by the clock pins between
``u_energy_ram`` and ``u_ring0``. ``make spare-map`` draws it from the final DEF (``scripts/spare_map.py``) and fails
when a register stands further than 150 um from every group. On route-19 it gave:

.. code-block:: text

   spare map: 49 groups, 7764 registers, each within 131 um of a group (furthest from group 39), runs/spares.png
   spare map: 686 cells, 6450 um2, leakage 3.1 nW in .../sky130_fd_sc_hd__tt_025C_1v80.lib

With the limit set to 120 um it failed as it must (on route-18, whose furthest register stood 132 um away):

.. code-block:: text

   spare map: FAIL, a register stands 132 um from the nearest group, over 120

Cost
====

.. list-table::
   :header-rows: 1

   * - Figure
     - Spares
     - Share
   * - cells
     - 637 in the groups and 49 clock leaves
     - 1.5% of the logic cells at placement
   * - area
     - 6,450 um2, the clock leaves included
     - 1.2% of the standard-cell area
   * - leakage at tt_025C_1v80
     - 3.1 nW
     - the kit's Liberty figure of each cell, summed

The 98 spare flops load the core and ``clk_sys`` trees. They are taken off the clock root before the tree is built,
and each group's two flops then hang on a copy of the nearest register leaf beside them, sized to the registers'
mean arrival. Built as ordinary sinks (route-17) they took the core tree's skew over its limit, and hung on the
leaf's own net (route-18) they took 30 clock pins over the clock slew limit at the typical corner. The runs are
described in *Clock tree and its delay*.

Checks on the spares
====================

The spares went through sign-off as they are, without an entry of their own. Equivalence with the synthesized
netlist, the RTL check, structure, electrical, LVS and DRC passed with them in the layout (signoff-full-10). The
scan shift test counts the 98 spare flops apart, since they are on no chain, and still finds every other scan flop
on its chain (``make scan-test``).

``make spare-trial`` (run spare-trial-1, on route-19) tried the procedure of *Changes with the spare cells*: it
connected the input of ``spare_00_inv_1`` to the output of the nearest register and rerouted the two nets, and
sign-off's frozen check passed against the final layout:

.. code-block:: text

   spare trial: spare_00_inv_1/A from spare_00_low to u_monitor.buffer_q\[6\]\[5\], the Q of ...
   PASS  frozen       5 of 5 items passed, 69 s
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass layer/via4: 0 changes
           pass layer/met5: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

A first try that listed the changed layers under ``layers`` failed on li1, mcon, met1, via and met2, which showed
that the key names the layers that must stay unchanged, and that the router's access vias reach li1 and mcon.
The trial's layout was not run through the other checks.

Groups
======

The table is written by ``make spare-map`` into ``build/final/spare_groups.rst``, from route-19. The distance is
from the group's centre to the furthest register for which it is the nearest group.

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Centre x, y (um)
     - Registers nearest
     - Furthest (um)
   * - ``spare_00``
     - 898, 1213
     - 182
     - 96
   * - ``spare_01``
     - 1048, 664
     - 194
     - 116
   * - ``spare_02``
     - 1374, 789
     - 276
     - 124
   * - ``spare_03``
     - 549, 1189
     - 308
     - 115
   * - ``spare_04``
     - 1198, 939
     - 258
     - 121
   * - ``spare_05``
     - 750, 889
     - 293
     - 117
   * - ``spare_06``
     - 1403, 1013
     - 138
     - 115
   * - ``spare_07``
     - 348, 589
     - 130
     - 115
   * - ``spare_08``
     - 599, 615
     - 130
     - 118
   * - ``spare_09``
     - 948, 1064
     - 238
     - 107
   * - ``spare_10``
     - 1224, 1164
     - 202
     - 107
   * - ``spare_11``
     - 1146, 762
     - 315
     - 119
   * - ``spare_12``
     - 925, 841
     - 181
     - 118
   * - ``spare_13``
     - 523, 791
     - 91
     - 109
   * - ``spare_14``
     - 450, 1314
     - 238
     - 116
   * - ``spare_15``
     - 1349, 611
     - 127
     - 112
   * - ``spare_16``
     - 725, 1289
     - 186
     - 112
   * - ``spare_17``
     - 1500, 938
     - 147
     - 83
   * - ``spare_18``
     - 251, 664
     - 192
     - 124
   * - ``spare_19``
     - 1129, 564
     - 175
     - 114
   * - ``spare_20``
     - 1399, 1238
     - 128
     - 106
   * - ``spare_21``
     - 273, 864
     - 111
     - 129
   * - ``spare_22``
     - 824, 665
     - 112
     - 117
   * - ``spare_23``
     - 648, 1013
     - 149
     - 114
   * - ``spare_24``
     - 526, 539
     - 222
     - 118
   * - ``spare_25``
     - 1022, 1214
     - 145
     - 113
   * - ``spare_26``
     - 449, 990
     - 77
     - 109
   * - ``spare_27``
     - 300, 1313
     - 118
     - 106
   * - ``spare_28``
     - 650, 788
     - 181
     - 115
   * - ``spare_29``
     - 772, 1141
     - 202
     - 114
   * - ``spare_30``
     - 1421, 614
     - 121
     - 118
   * - ``spare_31``
     - 626, 1334
     - 98
     - 94
   * - ``spare_32``
     - 1099, 963
     - 158
     - 116
   * - ``spare_33``
     - 421, 764
     - 126
     - 111
   * - ``spare_34``
     - 1002, 637
     - 265
     - 118
   * - ``spare_35``
     - 924, 1289
     - 172
     - 106
   * - ``spare_36``
     - 1222, 614
     - 124
     - 120
   * - ``spare_37``
     - 699, 566
     - 86
     - 112
   * - ``spare_38``
     - 1175, 1063
     - 166
     - 113
   * - ``spare_39``
     - 322, 538
     - 177
     - 131
   * - ``spare_40``
     - 627, 1814
     - 10
     - 44
   * - ``spare_41``
     - 947, 890
     - 56
     - 117
   * - ``spare_42``
     - 1398, 1064
     - 185
     - 112
   * - ``spare_43``
     - 1426, 890
     - 158
     - 117
   * - ``spare_44``
     - 397, 1088
     - 82
     - 118
   * - ``spare_45``
     - 175, 764
     - 28
     - 115
   * - ``spare_46``
     - 897, 1016
     - 129
     - 101
   * - ``spare_47``
     - 544, 815
     - 65
     - 113
   * - ``spare_48``
     - 1448, 814
     - 112
     - 99

Release 1.2
===========

On route-23 the cover gave 45 groups (90 flops) where route-19 had 49, since it follows the registers'
placement, and every register lies within 133 um of a group (``make spare-map``, ``runs/spares.png``). Each
group's flops hang on their own copy of the nearest ungated register leaf, with delay cells ahead of the copy
that bring them to the mean arrival of the registers; the map counts those delay cells with the groups (747 cells,
7,204 um2). ``make spare-trial`` passed sign-off's frozen check on route-23: no cell added, removed, resized or
moved, two nets rerouted, met5 and via4 unchanged.

Release 1.3
===========

On route-37 the cover gave 47 groups (94 flops), and every register lies within 134 um of a group, furthest from
group 28 (``make spare-map``, ``runs/spares.png``, which now shows route-37; the table above stays route-19's).
Each group's flops hang on a clock gate of their own held open by the group's tie cell (``spare_NN_leaf``), beside
the nearest register leaf, sized to the registers' mean arrival with a buffer ahead where that comes nearer; no
delay cell is used. The map counts 669 cells and 7,010 um2 in the groups. ``make spare-trial`` (run spare-trial-2) connected ``spare_00_inv_1/A`` to the Q
of ``u_chan_filter.line_q[14][10]`` and passed sign-off's frozen check against route-37: no cell added, removed,
resized or moved, two nets rerouted, met5 and via4 unchanged.
