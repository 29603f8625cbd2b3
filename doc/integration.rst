=================
Integration notes
=================

``peppermint_rx`` is delivered as one hard block for the chip top. This page gives what the top needs to place,
connect and time it. Ports and registers are in *Peppermint-RX interface*.

Views
=====

``make handoff`` writes the views into ``build/handoff/`` from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``peppermint_rx.gds``
   * - abstract
     - ``peppermint_rx.lef``
   * - timing, one file per corner
     - ``peppermint_rx_ss_100C_1v60.lib``, ``peppermint_rx_tt_025C_1v80.lib``, ``peppermint_rx_ff_n40C_1v95.lib``
   * - netlist
     - ``peppermint_rx.v``
   * - parasitics, one file per corner
     - ``peppermint_rx_<corner>.spef``
   * - constraints, one file per mode
     - ``func_hi.sdc``, ``func_lo.sdc``, ``scan_shift.sdc``

The timing views are written one corner per session, so that the fast view keeps the fast clock-to-output delays.

Placement and pins
==================

The block is a rectangle of 2,622.9 um by 1,849.6 um. Pins sit on met2 (north and south edges) and met3 (west and
east edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``clk_hi``, ``clk_lo``, ``adc_clk``, ``adc_rate``, ``adc_i``, ``adc_q``, ``adc_valid``, in the gap between the
       energy memory and the first ring bank
   * - south
     - ``clk_sys``, ``clk_scan``, ``rst_core_n``, ``rst_sys_n``, ``apb_*``, ``irq``, ``test_mode``, ``scan_*``
   * - west
     - ``dma_in_data``, ``dma_in_ctrl``
   * - east
     - ``dma_out_data``, ``dma_out_ctrl``

The DMA bus enters on the west edge and leaves on the east edge, so the top routes the sensor hub's bus straight
through the block. The block's two flop stages are the top-level pipeline's two ``clk_sys`` stages.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, which feeds the cells' ``VPWR`` and ``VGND`` and the macros'
``vccd1`` and ``vssd1``. The top supply layer is met5, with horizontal straps 1.6 um wide that run from the west
edge to the east edge, 67 for each net at a pitch of 27.2 um. The top must join every strap at both edges.

Static IR drop was analysed with each net held at its supply at both ends of every strap, 134 feed points per
net on the straps' centre lines at the two edges, and nowhere else. At the workload's 108.9 mW at tt_025C_1v80,
with 3 mW added to each SRAM macro, run signoff-ir-1 on layout route-12 gave a worst drop of 5.61 mV (0.31%) on
``VDD`` and 5.53 mV (0.31%) on ``VSS``, both near x = 1,026 um, y = 1,146 um. The block therefore uses about a
tenth of its 3% per rail. The figures are estimates, because the SRAM power comes from their typical Liberty and
the added 3 mW. The limit of 3% is the block's own share, and the drop in the top's grid and package comes on top
of it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``clk_hi``
     - 12.5 ns
     - radio PLL, may stop in either state; firmware stops it only after ``STATUS.LO`` is 1
   * - ``clk_lo``
     - 31.25 ns
     - crystal, must run whenever ``rst_core_n`` is released
   * - ``clk_sys``
     - 20.833 ns
     - asynchronous to both
   * - ``clk_scan``
     - 40 ns
     - test only

The ADC must launch its samples from ``adc_clk`` and meet 45% of the core period at the block's port registers,
counted from the mean clock arrival at those registers. It sends one strobe every 5 ``adc_clk`` cycles while
``adc_rate`` is 1 and every 4 while it is 0.

Resets
======

Both resets are active low and may be asserted at any time. ``rst_core_n`` must stay low for at least 62.5 ns and
``rst_sys_n`` for at least 41.7 ns. Each may be used alone. Neither reset clears the DMA pass-through.

Test
====

``test_mode`` selects ``clk_scan`` on both clock trees and makes both resets direct. Eight scan chains run from
``scan_in[k]`` to ``scan_out[k]``, chains 0 to 6 on the core tree and chain 7 on the ``clk_sys`` tree. The flops of
the glitch-free clock mux are not on a chain.
