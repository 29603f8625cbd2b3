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
``make gds`` and compared by the SHA-256 of the routed netlist with the release record. Every step below runs as
a script in the flow's place-and-route tool, on a copy of that database.

1. Synthesize the changed RTL and find the registers whose next-state logic differs. Register names are the same
   in both netlists, and gate and net names are not, so each changed cone is copied by its registers.
2. Pick the spares by query. For each new gate, take the nearest instance named ``spare_*`` of the needed cell
   whose inputs are all still on its group's ``spare_NN_low`` net. A new register takes a spare flop of the
   group nearest to its loads, on the same clock root.
3. Disconnect the chosen spare's inputs from the tie net and connect them and its output to the functional nets,
   with ``odb::dbITerm`` disconnect and connect. A flop that is put to use gets its ``RESET_B`` from the reset
   of its neighbours. Its ``SCE`` and ``SCD`` stay tied, so it is added to no chain.
4. Route the changed nets only: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each net whose
   pins changed, ``global_route -end_incremental`` and ``detailed_route``. No cell is added, moved or resized,
   so no new fill is needed.
5. Check antennas with ``check_antennas``. A diode would change the base layers, so a violation is mended by
   rerouting the net with a hop to a higher layer near the gate.
6. Write the DEF, the GDS and the netlist, and run the whole sign-off with the new netlist as ``files.synth`` and
   a ``[frozen]`` section that names the release's DEF as its start:

   .. code-block:: toml

      [frozen]
      start = "build/release/peppermint_rx.def"
      keep = ["base_layers", "pins", "outline"]
      layers = ["via4", "met5"]
      reason = "metal-only change on the spare cells"

``base_layers`` fails on any cell added, removed, moved or resized, fill and decaps included. ``pins`` and
``outline`` fail on any change of a pin shape or of the die and core, so the abstract and the chip's floorplan
stay valid. ``layers`` names the layers that must not change at all: met5 and via4 carry only the supply grid. The
change itself is on met1 to met4 and their vias, and on li1 and mcon, because the router's access vias to the
cells' li1 pins reach down to them.

``make spare-trial`` runs the procedure once on the final layout: ``flow/spare_trial.tcl`` connects the input of
``spare_00_inv_1`` to the output of the nearest register, reroutes the two nets that changed and writes the layout
into ``build/spare_trial``, and sign-off's frozen check (``signoff/spare_trial.toml``) compares it with the final
layout. The inverter's output stays open, so the function does not change.

A change that needs more than the spares offer, or a cell of another size, is no longer metal-only. It goes
through the whole flow from synthesis, and its sign-off has no ``[frozen]`` section.
