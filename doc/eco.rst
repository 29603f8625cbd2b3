Changes with the spare cells
============================

The layout carries groups of unused cells, so that a functional change after release can be made in the metal
and via layers alone. This document describes the groups and the procedure that such a change follows.

Spare groups
------------

The placement stage adds the groups after global placement and before the clock tree. A group stands where the
registers are densest among those that no earlier group reaches, and the reach is the smallest that lets the
planned number of groups cover every register. The number of groups is 1.5% of the logic cells at placement
divided by the size of a group.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cells
     - Instance names
     - Connections
   * - 2 ``sdfrtp_1``
     - ``spare_NN_sdfrtp_1``, ``spare_NN_sdfrtp_2``
     - ``CLK`` on the group's clock leaf, on the root of the nearest register; ``D``, ``SCD``, ``SCE`` and
       ``RESET_B`` on the tie net, so the flop is held in reset; ``Q`` open
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``,
       ``o21ai_1``, ``buf_4``
     - ``spare_NN_nand2_1`` and so on, by cell
     - every input on the tie net, output open
   * - ``conb_1``
     - ``spare_NN_tie``
     - ``LO`` drives the tie net ``spare_NN_low``; ``HI`` drives ``spare_NN_high``, both enables of the
       group's clock leaf

The gates, the tie cells and the tie nets are marked do-not-touch, so repair leaves them alone. The flops are
not, because the clock tree stage moves their clock pins. It takes them off the root before the register tree is
built, and afterwards gives each group a leaf of its own (``spare_NN_leaf``), the clock gate of the register
leaves with both enables on ``spare_NN_high``, placed beside the group and driven from the input of the nearest
register leaf. The leaf is sized, with a buffer of the tree's kind ahead of it (``spare_NN_leaf_feed``) where that
brings the flops nearer, to the mean arrival of the registers; the last layout step resizes it again on the
extracted parasitics. A change that uses the flops therefore does not touch the tree, and a new register that
belongs to a gated bank can take the bank's enable on the leaf's ``GATE`` pin in place of the tie. The spare flops are on no scan chain, and the scan shift test counts them
apart from the chained flops.

The groups, their reach and their cost in area and leakage are recorded in *Spare cell groups*.

Procedure
---------

A change starts from the routed database of the release that it patches, rebuilt from that release's commit with
``make gds`` and compared by the SHA-256 of its routed netlist with the value kept in ``eco/NAME/base.sha256``.
The RTL, model and bench of the change are patches in ``eco/NAME/``, applied by ``make change-src`` to a copy of
the release's sources in ``build/NAME/src``, so that the release itself still rebuilds byte for byte. Each step
below is a stage of ``flow/change.mk`` and writes into ``build/NAME``.

1. ``change-synth`` synthesizes the copy's RTL with the release's script and settings.
2. ``change-diff`` evaluates the release's routed netlist and the new synthesis on the same random states of
   their registers (paired by name), ports and macro outputs, with ``scan_en`` low, and lists the registers whose
   next state differs. A register of the old netlist whose logic reads a register that only the new one has is
   listed too, because a rare difference can escape random patterns. The list must be exactly the set that the
   change builds.
3. ``change-map`` maps the change, a Python file (``eco/NAME/change.py``), onto the spares. The change names each
   existing net that it reads by its function over registers and ports (a structural name, such as the net on a
   register's reset pin, where the function is not enough), the new registers with their spare group, the registers
   whose data pin moves, and the new gates in clusters. Each function is looked up among the nets of the layout by
   its signature; where several nets compute it, the one whose driver reaches the new load best is taken. Each
   cluster goes to the nearest spare group that still holds all its cells. The stage writes the pin connections,
   the list of nets that change (``eco/NAME/nets.txt``) and the tables of spares used and left, and fails where the
   last three differ from the committed copies.
4. ``change-connect`` makes the connections on a copy of the routed database with the database's own terminal
   calls, and removes the wiring of every net in the list. A new register's flop loads on its group leaf: the
   enable goes to ``GATE`` and ``SCE`` moves from the high tie to ``scan_en`` (taken from the nearest clock gate
   that has it), since either pin opens the leaf. Its ``RESET_B`` takes the reset named by the change, through a
   spare ``buf_4`` where the group is far. Its scan pins stay tied, so it is on no chain, and the scan test names
   it among the spare flops in use.
5. ``change-verify`` repeats the comparison of step 2 on the reconnected netlist, where nothing may differ.
6. ``change-route`` routes the changed nets alone. The reconnected DEF is turned into a scratch DEF in which every
   other net is special wiring with its exact shapes, the router's global and detailed stages run on the scratch
   design, and the routed nets are spliced back into the reconnected DEF, which is otherwise copied byte for byte.
   The splice fails if any held net moved. The router mends antenna violations by a bridge to another layer
   (``-bridge_antennas``), never a diode, and the remaining violations are reported.
7. ``change-final`` and ``change-gds`` read the spliced DEF into a database, write the netlist and merge the GDS.
8. ``change-compare`` compares the two DEF files: everything outside the nets section is equal, no net outside
   the list changed in connections or wiring, clock nets included, and no changed net reaches via4 or met5.
   ``change-compare-test`` shows it failing on a copy of the release DEF with one clock wire moved by a track.
   ``change-masks`` compares the two GDS files layer by layer and fails if via4, met5 or any cell changed.

The change then has its own sign-off configuration (``signoff/peppermint_rx-NAME.toml``), with the release's
locked limits and goals. ``files.synth`` is the synthesis of step 1, not the patched netlist, because sign-off
writes the final netlist from the layout and proves it equal to ``files.synth`` and to the design's RTL, which is
the copy's. Its ``[frozen]`` table starts from the release DEF:

.. code-block:: toml

   [frozen]
   start = "$build/final/peppermint_rx.def"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   layers = ["via4", "met5"]

``base_layers`` fails on any cell added, removed, moved or resized, fill and decaps included. ``pins``,
``pin_order`` and ``outline`` hold the abstract and the chip's floorplan. ``layers`` names the layers that must not
change at all. The change itself is on met1 to met4 and their vias, and on li1 and mcon, because the router's
access vias to the cells' li1 pins reach down to them. The project's own checks run on the patched layout
through ``make change-clock-check change-netlist-checks change-checks``: the clock check at the limits and at the
release's skew, the switch test, scan through every chain, the reset X-check, the grid current check, the hand-off
views and the pin-access trial.

Reach of one-drive nets
-----------------------

The groups stand about 130 to 170 um apart where the logic is dense. At the slow corner a one-drive cell meets the
0.75 ns slew limit of the constraints at about 20 fF (``xnor2_1``, ``a21oi_1``) to 50 fF (``and2_1``, ``mux2_1``),
which is less wire than the distance to a second group. A net of the layout that comes from such a cell can
therefore be read only in the group beside it, and a net that crosses to another group needs a ``buf_4``, of which
each group has one. A change whose logic must read many weak nets in one place is bounded by the cells of the
nearest group, as release 1.4 found.

``make spare-trial`` still runs the procedure's first trial on the final layout: it connects the input of
``spare_00_inv_1`` to the output of the nearest register, reroutes the two nets, and sign-off's frozen check
(``signoff/spare_trial.toml``) compares the result with the final layout.

A change that needs more than the spares offer, or a cell of another size, is no longer metal-only. It goes
through the whole flow from synthesis, and its sign-off has no ``[frozen]`` section.

Release 1.4
-----------

Release 1.4 adds ``FRAME_LEVEL`` to ``IRQ_ENABLE`` (*Peppermint-RX interface*, section "Frames and interrupt").
The register diff finds eight registers: the three bits of the field, ``irq``, and bits 0, 8, 9 and 10 of the read
data. The field takes two flops of ``spare_22``, beside the APB registers, and one of ``spare_01``; these are the only
groups on ``clk_sys``. The comparator ``PENDING > FRAME_LEVEL`` is a carry chain: its upper bits are decided in
``spare_22`` with ``PENDING`` as mux select and gate inputs, and the terms of the field's bits come from
``spare_04`` and ``spare_39``. The old logic of the eight registers stays in place, its outputs without loads.

.. include:: ../eco/frame_level/spares_used.rst

The change misses the slew limit of the constraints at the slow corner: 23 pins on 9 nets stay over 0.75 ns,
at worst 0.916 ns at sign-off, and the typical and fast corners are clean. Every such net is a one-drive net of the
layout (old read data, ``PENDING`` and the read strobe) that the change must carry to a second group, or a
one-drive spare output that crosses between groups. The change needs about 13 cells next to the APB registers,
where ``spare_22`` has ten, and only its ``buf_4`` can drive a net to the next group. Three layouts were tried:

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Slew at ss (flow's parasitics)
   * - change-1
     - each gate on the nearest free spare of its cell, ``buf_4`` on nets longer than 150 um, muxes to hold the
       field
     - 42 pins over, 3 over capacitance, worst 2.152 ns
   * - change-2
     - the field held by its leaf's ``GATE``, gates in clusters, weak nets read in ``spare_22`` and copied out
       through buffered outputs
     - 23 pins over, worst 0.898 ns
   * - change-3
     - change-2 with the clock tree's wide-spacing rule on the changed nets
     - 29 pins over, worst 1.050 ns; the longer detours outweighed the lower coupling

The layout of release 1.4 is change-2 rerouted with bridges for antennas (change-4). To meet the limit the
spares would have needed a second group, or two more ``buf_4``, within about 60 um of the APB registers; the next
spare plan places a group within that distance of each register bank whose logic is built from one-drive cells.

The change list has 58 nets. The spares left, by group and cell:

.. include:: ../eco/frame_level/spares_left.rst
