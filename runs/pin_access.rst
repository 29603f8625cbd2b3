==========================
Pin access of the abstract
==========================

Run pin-access-1 placed the abstract of release 1.0 (layout route-15, ``build/handoff/peppermint_rx.lef``) in a
trial top and routed one net to every signal pin, and run pin-access-2 did the same with the abstract of release
1.1 (layout route-19). The abstract obstructs li1 and met1 to met5 over the whole
outline, so the run shows whether a top-level router can reach the pins through that obstruction.

The trial
=========

``make pin-access`` writes a top, ``peppermint_rx_trial``, with one port for each signal pin of the abstract and
one instance ``u_block`` (``scripts/trial_top.py``), and ``flow/pin_access.tcl`` lays it out. The die is
2,724.12 um by 1,958.40 um, with the block fixed at (50.6, 54.4) in R0. The margins are whole multiples of the met4
pitch across and of 13.6 um up, so the block keeps the top's met1 to met5 tracks and its site rows. Every top pin
lies on the die edge that faces its block pin, on the same layer and at the same position along the edge, with
the block pin's size rounded up to 10 nm. ``VDD`` and ``VSS`` are left out, because the chip grid joins their met5
straps. The nets are routed on met1 to met4 by ``global_route`` and ``detailed_route`` with 4 threads.

``scripts/pin_access_check.py`` then reads the routed DEF and the router's reports. It fails on any violation in
the detailed router's report, any pin access error, a net without wire, a net over the antenna limits, or a block
pin that is not joined to its top pin by touching metal and vias. ``make pin-access-test`` feeds it two pins
0.09 um apart, a net with its wire taken out and a wire stopped 1 um short of the block, and expects each to fail.

Results
=======

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pin size (um)
     - Pins
     - Reached
   * - north
     - met2
     - 0.14 x 0.485
     - 25
     - 25
   * - south
     - met2
     - 0.14 x 0.485
     - 104
     - 104
   * - west
     - met3
     - 0.8 x 0.3
     - 72
     - 72
   * - east
     - met3
     - 0.8 x 0.3
     - 72
     - 72

The router left no violations and gave no pin access error, and every one of the 273 nets has wire that joins
its two pins. Each wire enters its block pin on the pin's own layer from outside the outline. The route took
0.2 s of wall time and 14,258 um of wire.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   signal pins 273, reached 273

All 273 pins lie on their tracks (met2 x centres on 0.23 + 0.46 k um, met3 y centres on 0.34 + 0.68 k um). The
only pin access error seen came from a copy of the abstract broken on purpose, with ``apb_pwrite`` moved 0.69 um
towards its neighbour, which gave ``DRT-0073`` (no access point) for that pin.

Antennas
========

The global router found 93 nets over the antenna limits and took each to the next layer up for a short jump near
the block pin, after which ``check_antennas`` found none. They are the 72 inputs of ``dma_in_data`` and
``dma_in_ctrl`` on met3, and 21 met2 inputs on the north and south edges, most of them of ``adc_i``, ``adc_q``
and ``apb_pwdata``. OpenROAD's own detailed router, run by hand on the same script, reached every pin
with no violations as well, but it makes no jumps, and 72 nets stayed over the limit:

.. code-block:: text

   Net: dma_in_ctrl[0]
     Pin:   u_block/dma_in_ctrl[0] (peppermint_rx)
       Layer: met3
         Partial area ratio:  507.57
         Required ratio:  400.00 (Side area) (VIOLATED)

Every ``dma_in`` pin drove one gate of 0.159 um2 and carried no diode, so about 40 um of met3 from the top alone
reached the side area ratio of 400. With the block's own met3 on the pin, which the abstract gives as partial
area, 24 to 39 um remained, less than the trial's margin of 50.6 um.

Release 1.1 places a ``sky130_fd_sc_hd__diode_2`` (0.4347 um2 of diffusion) on the net of every input port, next
to the pin. Each input pin of its abstract carries that diffusion area, which raises the met3 limit to about
2,770, or some 270 um of met3. Run pin-access-2 repeated the trial on the abstract of layout route-19: every pin
was reached with no violation, the global router found no net over the antenna limits (93 in pin-access-1), and
OpenROAD's router, run by hand on the same script, left none either.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Pins not reached
     - Nets over the antenna limits
   * - pin-access-1, first attempt
     - 258 (Off Grid, met2)
     - 0
     - 0
   * - pin-access-1
     - 0
     - 0
     - 0
   * - pin-access-1 on OpenROAD's router
     - 0
     - 0
     - 72
   * - pin-access-2 (route-19, input diodes)
     - 0
     - 0
     - 0
   * - pin-access-2 on OpenROAD's router
     - 0
     - 0
     - 0

In the first attempt the top's met2 pins took the block pin's 0.485 um height, and ``place_pin``, which is given
the centre, put their edges 2 nm off the 5 nm grid. Those 258 markers lay on the trial's own pins, not on the
block's. The trial now rounds each size up to 10 nm.

Not tried
=========

The trial does not cover the supply pins, a block that is turned or mirrored, top wires longer than the margin,
or timing. No DRC or LVS was run on the top's wires merged with the block's GDS. OpenROAD's router ends its wires
at the outline, where they meet the block pin edge to edge without overlap, and such a joint was not checked with
the sign-off decks.

Release 1.2
===========

Run pin-access-3 repeated the trial on the abstract of layout route-23: 273 of 273 pins reached (72 east on
met3, 25 north and 104 south on met2, 72 west on met3), no router violation, no pin-access message, no net
without wire and no net over the antenna limits. ``make pin-access-test`` caught its three broken trials. The
pins keep their edges and layers, and their order along each edge changed with the gated netlist.

Release 1.3
===========

Run pin-access-4 repeated the trial on the abstract of layout route-37: 273 of 273 pins reached (72 east on
met3, 25 north and 104 south on met2, 72 west on met3), no router violation, no pin-access message, no net
without wire and no net over the antenna limits. ``make pin-access-test`` caught its three broken trials. The
pins, their edges, layers and order are those of release 1.2.
