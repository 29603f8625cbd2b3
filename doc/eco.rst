Changes with the spare cells
============================

The layout carries groups of unused cells, so that a functional change after release can be made in the metal
and via layers alone. This document describes the groups of release 2.0 and the method that such a change
follows.

Spare groups
------------

The placement stage adds the groups after global placement and before the clock tree (``flow/spares.tcl``). Each
group is placed by a greedy cover of the registers in bins of 25 um. A group stands where the registers are
densest among those that no earlier group reaches, and the reach is the smallest, found by halving, that lets the
planned number of groups cover every register. The groups are placed in two passes:

1. Four groups (``spare_sys_groups``) cover the ``clk_sys`` registers that ``spare_sys_registers`` names, those of
   ``u_apb_regs`` and ``u_frame_ctrl``, and their flops take the ``clk_sys`` root. They are numbered first, from
   ``spare_00``. Release 1.4 found only four spare flops on ``clk_sys`` and needed three of them for one register
   field, so these groups keep flops on ``clk_sys`` beside the registers that a later change is most likely to
   touch.
2. The other groups cover every register by density. Their number is 1.5% of the logic cells at placement divided
   by the size of a group, and the ``clk_sys`` groups come on top of it. The flops of each group take the root of
   the register nearest its centre, so a group of this pass can be on ``clk_sys`` as well.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cells
     - Instance names
     - Connections
   * - 2 ``sdfrtp_1``
     - ``spare_NN_sdfrtp_1``, ``spare_NN_sdfrtp_2``
     - ``CLK`` on the group's clock leaf; ``D``, ``SCD``, ``SCE`` and ``RESET_B`` on the tie net, so the flop is
       held in reset; ``Q`` open
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``,
       ``o21ai_1``, ``buf_4``
     - ``spare_NN_KIND_1``, where KIND is the cell's name without its drive strength, so the ``buf_4`` is
       ``spare_NN_buf_1``
     - every input on the tie net, output open
   * - ``conb_1``
     - ``spare_NN_tie``
     - ``LO`` drives the tie net ``spare_NN_low``; ``HI`` drives ``spare_NN_high``, both enables of the
       group's clock leaf

The gates, the tie cells and the tie nets are marked do-not-touch, so repair leaves them alone. The flops are
not, because the clock tree stage moves their clock pins. It takes them off the root before the register tree is
built, and afterwards gives each group a leaf of its own (``spare_NN_leaf``), the clock gate of the register
leaves with both enables on ``spare_NN_high``, placed beside the group and driven from the input of the nearest
register leaf of its root. The leaf is sized to the mean arrival of the registers, with a buffer of the tree's kind
ahead of it (``spare_NN_leaf_feed``) where that brings the flops nearer. A group further than 150 um from every
register leaf hangs on a copy of that leaf's driver (``spare_NN_leaf_trunk``). The last layout step resizes
these cells again on the extracted parasitics. A change that uses the flops therefore does not touch the tree,
and a new register that belongs to a gated bank can take the bank's enable on the leaf's ``GATE`` pin in place of
the tie. The spare flops are on no scan chain, and the scan shift test counts them apart from the chained flops.

Compact-29, the routed layout of release 2.0, has 50 groups: ``spare_00`` to ``spare_03`` for ``clk_sys`` and 46
by density. Four of the density groups (``spare_09``, ``spare_27``, ``spare_30`` and ``spare_31``) also took
``clk_sys``, because the register nearest their centre is on it, so 16 of the 100 spare flops are on ``clk_sys``.
Every register lies within 137 um of a group. The groups, their reach and their cost in area and leakage are
recorded in *Spare cell groups*.

Procedure
---------

Release 1.4 was made by the procedure below on route-37, with the stages of ``flow/change.mk`` and the scripts
that they call. That change flow has left the mainline, and the scripts stay in release 1.4's commit (7d863ff),
which also rebuilds release 1.4. A metal-only change of release 2.0 follows the same method with those scripts,
taken from that commit. They name release 1.4's base layout, change and clock bars (``--layout route-37``,
``CHANGE = frame_level`` and the skew of route-37), and each of these must be set anew for the layout that the
change patches.

The change starts from the routed database of the release that it patches, rebuilt from that release's commit
with ``make gds`` and compared by the SHA-256 of its routed netlist with a committed value. The RTL, model and
bench of the change are patches in ``eco/NAME/``, which make applies to a copy of the release's sources, so that
the release itself still rebuilds byte for byte. The steps are:

1. Synthesis of the copy's RTL with the release's script and settings. The release's synthesis writes how it built
   each operator beside its netlist (``choices.txt``), and this synthesis builds the operators that the change
   leaves alone in the same way (167 of 179 in release 1.4).
2. A register diff evaluates the release's routed netlist and the new synthesis on the same random states of
   their registers (paired by name), ports and macro outputs, with ``scan_en`` low, and lists the registers whose
   next state differs. A register of the old netlist whose logic reads a register that only the new one has is
   listed too, because a rare difference can escape random patterns. The list must be exactly the set that the
   change builds.
3. An incremental synthesis, which sign-off's equivalence check takes: the release's synthesis, with each register
   of the list and its whole input logic (back to register outputs, ports, macro outputs and the named cells of
   the clock and reset control) as the new synthesis built them. The release's input logic of those registers that
   no longer reaches a load is removed, and nothing else changes. Two syntheses of RTL that the change leaves alone
   may still build it from other cells, and a layout that keeps the release's cells is then not provable against
   the other structure. The result is compared with the new synthesis as in step 2, where nothing may differ, and
   the comparison must fail when one register is left out of the list.
4. The mapping of the change, a Python file (``eco/NAME/change.py``), onto the spares. The change names each
   existing net that it reads by its function over registers and ports (a structural name, such as the net on a
   register's reset pin, where the function is not enough), the new registers with their spare group, the
   registers whose data pin moves, and the new gates in clusters. Each function is looked up among the nets of the
   layout by its signature. Where several nets compute it, the one whose driver reaches the new load best is
   taken. A cluster goes to the spare group that the change names, or else to the nearest group that still holds
   all its cells. Where the change replaces the function of an existing net, the readers of that net whose fan-out
   reaches only registers of the change move to the new net, and the others keep the old one. A reader that
   reaches both stops the mapping. The mapping writes the pin connections, the list of nets that change, the nets
   to be routed first and the tables of spares used and left, and fails where the list and the tables differ from
   the copies committed with the change.
5. The connections are made on a copy of the routed database with the database's own terminal calls, and the
   wiring of every net in the list is removed. A new register's flop loads on its group leaf: the enable goes to
   ``GATE`` and ``SCE`` moves from the high tie to ``scan_en`` (taken from the nearest clock gate that has it),
   since either pin opens the leaf. Its ``RESET_B`` takes the reset named by the change, through a spare
   ``buf_4`` where the group is far. Its scan pins stay tied, so it is on no chain, and the scan test names it
   among the spare flops in use.
6. The comparison of step 2 is repeated on the reconnected netlist, where nothing may differ.
7. The changed nets alone are routed. The reconnected DEF is turned into a scratch DEF in which every other net
   is special wiring with its exact shapes, the router's global and detailed stages run on the scratch design,
   and the routed nets are spliced back into the reconnected DEF, which is otherwise copied byte for byte. The
   splice fails if any held net moved. The routing runs twice: first the nets of one-drive cells that the change
   names, alone, so that they take the shortest tracks, then the others with those held. In both scratch designs a
   routing blockage one track wide runs beside every clock wire on met3 and met4, so that no new wire couples to a
   clock trunk and the trees keep their skew. The router mends antenna violations by a bridge to another layer,
   never a diode, and the remaining violations are reported. Its result depends on its thread count, which is
   held at eight.
8. The spliced DEF is read into a database, the netlist is written and the GDS is merged.
9. The two DEF files are compared: everything outside the nets section is equal, no net outside the list changed
   in connections or wiring, clock nets included, and no changed net reaches via4 or met5. The comparison must
   fail on a copy of the release DEF with one clock wire moved by a track. The two GDS files are compared layer by
   layer, which fails if via4, met5 or any cell changed.

The change then has its own sign-off configuration, with the release's locked limits and goals. ``files.synth``
is the incremental synthesis of step 3, not the patched netlist, because sign-off writes the final netlist from
the layout and proves it equal to ``files.synth`` and to the design's RTL, which is the copy's. Equivalence then
proves the change against the new synthesis and the rest of the layout against the release's synthesis, as the
release's own sign-off did. That the rest of the new synthesis computes the same rests on the comparison of step
3, which is by random patterns, and on the rtl check, which proves the layout against the changed RTL and runs what
it cannot prove on random cycles. Its ``[frozen]`` table starts from the release DEF:

.. code-block:: toml

   [frozen]
   start = "$build/final/peppermint_rx.def"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   layers = ["via4", "met5"]

``base_layers`` fails on any cell added, removed, moved or resized, fill and decaps included. ``pins``,
``pin_order`` and ``outline`` hold the abstract and the chip's floorplan. ``layers`` names the layers that must not
change at all. The change itself is on met1 to met4 and their vias, and on li1 and mcon, because the router's
access vias to the cells' li1 pins reach down to them. The project's own checks run on the patched layout: the
clock check at the limits and at the release's skew, the switch test, scan through every chain, the reset
X-check, the grid current check, the hand-off views and the pin-access trial.

``make spare-trial`` stays in the mainline and runs the procedure's first trial on the final layout: it connects
the input of ``spare_00_inv_1`` to the output of the nearest register, reroutes the two nets, and sign-off's frozen
check (``signoff/spare_trial.toml``, with the compact limits) compares the result with the final layout.

A change that needs more than the spares offer, or a cell of another size, is no longer metal-only. It goes
through the whole flow from synthesis, and its sign-off has no ``[frozen]`` section.

Reach of one-drive nets
-----------------------

At the slow corner a one-drive cell meets the 0.75 ns slew limit of the constraints at about 20 fF when its
output is a single stage (``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``nor2_1``, ``xor2_1``) and at about 47 to 61 fF
for a buffered output, a NAND or an inverter (``and2_1``, ``or2_1``, ``mux2_1``, ``nand2_1``, ``inv_1``). Routed
wire near the APB registers of route-37 carried about 0.23 fF per um. A net of the layout from a single-stage
cell can therefore be read only by a spare within about 40 um, which is usually the group beside it. In compact-29
each group's nearest neighbour stands 35 to 225 um away, 84 um at the median, and the four ``clk_sys`` groups
stand 49 to 84 um from theirs. The change reads such a net in the group beside it with a cell of the second kind,
which can carry it on to the next group, and any net that goes further than about 170 um is driven by a
``buf_4``, of which each group has one. The number of such cells in the group beside the weak nets bounds what a
change can read there.

Release 1.4
-----------

Release 1.4 added ``FRAME_LEVEL`` to ``IRQ_ENABLE`` (*Peppermint-RX interface*, section "Frames and interrupt")
on the spares of route-37, which had 47 groups and only two on ``clk_sys``. The register diff found eight
registers: the three bits of the field, ``irq``, and bits 0, 8, 9 and 10 of the read data. The field took two
flops of ``spare_22``, beside the APB registers, and one of ``spare_01``. ``IRQ_STATUS.FRAME`` was ``PENDING !=
0``, one net that fed ``irq``, the read data of ``IRQ_STATUS`` and the pop command. Its first two readers moved to
the output of a new comparator ``PENDING > FRAME_LEVEL``, built as a carry chain over ``spare_22``, ``spare_04``
(140 um north) and ``spare_34``, and the pop command kept the old net. The change used 28 spares and two spare
clock leaves in 7 groups, and routed 53 nets. Its tables of spares used and left are in release 1.4's commit.

Four layouts missed the slew limit before the fifth met it, and their lessons are the rules of steps 4, 5 and 7.
The figures are the flow's, at ss.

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

The synthesis of the changed RTL mapped the canceller's complex multipliers to other cells than release 1.3's
synthesis did (its cone of one product bit held 62 full adders where release 1.3's had 49), and the layout kept
route-37's. With that synthesis as ``files.synth``, 220 registers of the multipliers stayed undecided, and so they
did with the multipliers listed under ``[[retimed]]`` and with a synthesis that followed release 1.3's operator
choices. The incremental synthesis of step 3 took 8 flops and 126 gates from the synthesis of the changed RTL into
release 1.3's and removed the five old flops and the 34 gates of their old logic. Against it, equivalence proved
all 7,781 registers, 109 outputs and 384 macro inputs (signoff-equiv-2, 24 s).

Release 2.0 synthesizes ``FRAME_LEVEL`` from the RTL with the rest of the block, so none of this remains in its
layout, and all of its spares are whole.
