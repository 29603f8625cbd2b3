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

1. ``change-synth`` synthesizes the copy's RTL with the release's script and settings. The release's synthesis
   writes how it built each operator beside its netlist, and this synthesis builds the operators that the change
   leaves alone in the same way (167 of 179 in release 1.4).
2. ``change-diff`` evaluates the release's routed netlist and the new synthesis on the same random states of
   their registers (paired by name), ports and macro outputs, with ``scan_en`` low, and lists the registers whose
   next state differs. A register of the old netlist whose logic reads a register that only the new one has is
   listed too, because a rare difference can escape random patterns. The list must be exactly the set that the
   change builds.
3. ``change-incremental`` writes the netlist that sign-off's equivalence check takes: the release's synthesis,
   with each register of the list and its whole input logic (back to register outputs, ports, macro outputs and
   the named cells of the clock and reset control) as the new synthesis built them. The release's input logic of
   those registers that no longer reaches a load is removed, and nothing else changes. Two syntheses of RTL that
   the change leaves alone may still build it from other cells, and a layout that keeps the release's cells is
   then not provable against the other structure. The stage compares the result with the new synthesis as step 2
   does, where nothing may differ, and ``change-incremental-test`` shows that comparison failing when one
   register is left out of the list.
4. ``change-map`` maps the change, a Python file (``eco/NAME/change.py``), onto the spares. The change names each
   existing net that it reads by its function over registers and ports (a structural name, such as the net on a
   register's reset pin, where the function is not enough), the new registers with their spare group, the registers
   whose data pin moves, and the new gates in clusters. Each function is looked up among the nets of the layout by
   its signature; where several nets compute it, the one whose driver reaches the new load best is taken. A cluster
   goes to the spare group that the change names, or else to the nearest group that still holds all its cells.
   Where the change replaces the function of an existing net, the readers of that net whose fan-out reaches only
   registers of the change move to the new net, and the others keep the old one; a reader that reaches both
   stops the stage, as ``change-map-test`` shows on a copy of the change that asks for it. The stage writes the pin connections, the list of nets that change (``eco/NAME/nets.txt``),
   the nets to be routed first, and the tables of spares used and left, and fails where the list and the tables
   differ from the committed copies.
5. ``change-connect`` makes the connections on a copy of the routed database with the database's own terminal
   calls, and removes the wiring of every net in the list. A new register's flop loads on its group leaf: the
   enable goes to ``GATE`` and ``SCE`` moves from the high tie to ``scan_en`` (taken from the nearest clock gate
   that has it), since either pin opens the leaf. Its ``RESET_B`` takes the reset named by the change, through a
   spare ``buf_4`` where the group is far. Its scan pins stay tied, so it is on no chain, and the scan test names
   it among the spare flops in use.
6. ``change-verify`` repeats the comparison of step 2 on the reconnected netlist, where nothing may differ.
7. ``change-route`` routes the changed nets alone. The reconnected DEF is turned into a scratch DEF in which every
   other net is special wiring with its exact shapes, the router's global and detailed stages run on the scratch
   design, and the routed nets are spliced back into the reconnected DEF, which is otherwise copied byte for byte.
   The splice fails if any held net moved. It runs twice: first the nets of one-drive cells that the change names,
   alone, so that they take the shortest tracks, then the others with those held. In both scratch designs a
   routing blockage one track wide runs beside every clock wire on met3 and met4, so that no new wire couples to a
   clock trunk and the trees keep their skew. The router mends antenna violations by a bridge to another layer
   (``-bridge_antennas``), never a diode, and the remaining violations are reported. Its result depends on its
   thread count, which the stage holds at eight.
8. ``change-final`` and ``change-gds`` read the spliced DEF into a database, write the netlist and merge the GDS.
9. ``change-compare`` compares the two DEF files: everything outside the nets section is equal, no net outside
   the list changed in connections or wiring, clock nets included, and no changed net reaches via4 or met5.
   ``change-compare-test`` shows it failing on a copy of the release DEF with one clock wire moved by a track.
   ``change-masks`` compares the two GDS files layer by layer and fails if via4, met5 or any cell changed.

The change then has its own sign-off configuration (``signoff/peppermint_rx-NAME.toml``), with the release's
locked limits and goals. ``files.synth`` is the incremental synthesis of step 3, not the patched netlist, because
sign-off writes the final netlist from the layout and proves it equal to ``files.synth`` and to the design's RTL,
which is the copy's. Equivalence then proves the change against the new synthesis and the rest of the layout
against the release's synthesis, as the release's own sign-off did. That the rest of the new synthesis computes
the same rests on the comparison of step 3, which is by random patterns, and on the rtl check, which proves the
layout against the changed RTL and runs what it cannot prove on random cycles. Its ``[frozen]`` table starts from
the release DEF:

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
0.75 ns slew limit of the constraints at about 20 fF when its output is a single stage (``xnor2_1``, ``a21oi_1``,
``o21ai_1``, ``nor2_1``, ``xor2_1``) and at about 47 to 61 fF for a buffered output, a NAND or an inverter
(``and2_1``, ``or2_1``, ``mux2_1``, ``nand2_1``, ``inv_1``). Routed wire near the APB registers carries about
0.23 fF per um. A net of the layout from a single-stage cell can therefore be read only by a spare within about
40 um, which at one group per 130 um means the group beside it. The change reads such a net there with a cell of
the second kind, which can carry it on to the next group, and any net that goes further than about 170 um is
driven by a ``buf_4``, of which each group has one. The number of such cells in the group beside the weak nets
bounds what a change can read there.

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
groups on ``clk_sys``.

``IRQ_STATUS.FRAME`` was ``PENDING != 0``, one net of the layout that feeds ``irq``, the read data of ``IRQ_STATUS``
and the pop command. Its first two readers move to the output of the comparator ``PENDING > FRAME_LEVEL``, and
the pop command keeps the old net, so ``irq`` and read data bit 0 need no new gates. Read data bits 8 to 10 take
new gates ahead of their registers. The read strobe of ``IRQ_ENABLE`` selects the field for bit 8, since the old
data is low whenever it is high, and bits 9 and 10 merge the old data with the field's terms from the north.

The comparator is a carry chain. Its last stage and ``IRQ_STATUS.FRAME`` are in ``spare_22``, where ``PENDING[3:2]``
is read; ``PENDING[1:0]`` is read there too and forwarded by an ``or2_1`` and an ``and2_1``. The lower stages are in
``spare_04`` (140 um north) and ``spare_34``, and the two carries into the last stage come back from ``spare_04``
through a ``nand2_1`` and its ``buf_4``. The read strobe goes north through ``spare_22``'s ``buf_4``, and the
field's term for bit 10 comes back through the ``buf_4`` of ``spare_39``. The old logic of the changed gates stays in
place, its outputs without loads.

.. include:: ../eco/frame_level/spares_used.rst

Four layouts missed the slew limit before the fifth met it; the figures are the flow's, at ss.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Slew at ss
   * - change-1
     - each gate on the nearest free spare of its cell, ``buf_4`` on nets longer than 150 um, muxes to hold the
       field
     - 42 pins over, 3 over capacitance, worst 2.152 ns
   * - change-2
     - the field held by its leaf's ``GATE``, gates in clusters, ``irq`` and all four read data bits rebuilt ahead
       of their registers, weak nets read in ``spare_22`` and copied out
     - 23 pins over, worst 0.898 ns
   * - change-3
     - change-2 with the clock tree's wide-spacing rule on the changed nets
     - 29 pins over, worst 1.050 ns; the longer detours outweighed the lower coupling
   * - change-4
     - change-2 rerouted with bridges for antennas
     - 23 pins over, worst 0.898 ns
   * - change-5
     - the readers of ``IRQ_STATUS.FRAME`` moved, every single-stage output kept inside its group, the nets of
       ``PENDING`` routed first, clock keep-outs
     - none over, worst 0.706 ns (the field's reset net)

The change list has 53 nets. The spares left, by group and cell:

.. include:: ../eco/frame_level/spares_left.rst

The synthesis of the changed RTL maps the canceller's complex multipliers to other cells than release 1.3's
synthesis did (its cone of one product bit holds 62 full adders where release 1.3's has 49), and the layout keeps
route-37's. With that synthesis as ``files.synth``, 220 registers of the multipliers stayed undecided, and so they
did with the multipliers listed under ``[[retimed]]`` and with a synthesis that follows release 1.3's operator
choices. The incremental synthesis of step 3 takes 8 flops and 126 gates from the synthesis of the changed RTL into
release 1.3's and removes the five old flops and the 34 gates of their old logic; against it, equivalence proves all 7,781 registers, 109
outputs and 384 macro inputs (signoff-equiv-2, 24 s).
