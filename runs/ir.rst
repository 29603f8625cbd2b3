=====================================
Static IR drop at the strap end feeds
=====================================

The met5 straps of ``VDD`` and ``VSS`` run the full width of the block, 1.6 um wide at a pitch of 27.2 um for
each net, and the chip grid joins them at the west and east edges alone. Until signoff-full-6 the IR analysis
fed each net over its block pins, which cover every strap from end to end, so no current flowed along met5 and the
drop came out at 0.037%. ``signoff/peppermint_rx.sources.toml`` now lists the feed points instead: both ends of
each of the 67 straps of a net, 134 points per net on the straps' centre lines at x = 0 and x = 2,622.92 um.
``make power-sources`` writes the list from the routed DEF and fails when the committed copy differs from it.

Run signoff-ir-1
================

The power and ir checks ran on layout route-12, the same DEF as signoff-full-6, with the workload's activity
on the final netlist at tt_025C_1v80 and 3 mW added to each SRAM macro
(``signoff run signoff/peppermint_rx.toml --only power,ir -j 3``, 12 minutes). Both checks passed:

.. code-block:: text

   PASS  power        6 of 6 items passed, 623 s
   PASS  ir           2 of 2 items passed, 708 s
           note: static, with ideal supplies: VDD at the 134 points of power.sources; VSS at the 134 points of power.sources
   drop/VDD  0.31178 % (at most 3), 5.61 mV at clkbuf_6_20__f_port_buffer_adc_clk_net (1025.8, 1145.12)
   drop/VSS  0.30739 % (at most 3), 5.53 mV at clkbuf_6_20__f_port_buffer_adc_clk_net (1025.8, 1147.84)

The SRAM power is only what their typical Liberty and the 3 mW per macro give, so the power and the drop are
estimates.

.. list-table:: Worst drop against the feeds
   :header-rows: 1

   * - Figure
     - signoff-full-6, whole straps
     - signoff-ir-1, strap ends
   * - feed shapes per net
     - 201 pin shapes
     - 134 points
   * - ``VDD`` worst drop
     - 0.49 mV (0.027%) at ``u_energy_ram`` (310.27, 1575.35)
     - 5.61 mV (0.312%) at (1025.8, 1145.12)
   * - ``VSS`` worst drop
     - 0.666 mV (0.037%) at ``u_ring2`` (951.97, 282.43)
     - 5.53 mV (0.307%) at (1025.8, 1147.84)
   * - mean drop over the pins in the voltage file, ``VDD`` and ``VSS``
     - 0.010 mV, 0.010 mV
     - 3.00 mV, 2.94 mV
   * - worst macro pin, ``VDD`` and ``VSS``
     - 0.49 mV, 0.666 mV
     - 4.45 mV and 4.30 mV, both at ``u_ring0``
   * - share of the 3% limit
     - 1.2%
     - 10.4%

Release layout
==============

Signoff-full-8 ran the same checks with the same feed points on layout route-15, the layout of release 1.0
(``make power-sources`` found the committed list equal to that layout's). Power was 109.1 mW:

.. code-block:: text

   ir/VDD.log: Worstcase IR drop: 5.54e-03 V, Percentage drop  : 0.31 %
   ir/VSS.log: Worstcase IR drop: 5.50e-03 V, Percentage drop  : 0.31 %

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 5.54 mV (0.31%)
     - ``VPWR`` of a cell at (956.1, 748.0)
   * - ``VSS``
     - 5.50 mV (0.31%)
     - ``VGND`` of a cell at (955.9, 750.7)

The peak lies about 355 um west of the middle of the straps, as on route-12, and the block uses about a tenth of
the 3% limit. The current density was not compared again on this layout.

Where the drop lies
===================

The worst drop in each 200 um column of the die is 1.9 mV next to the west edge and 0.9 mV next to the east
edge, and it peaks at x = 1,026 um, some 285 um west of the middle of the straps. Both rails have the same
profile. It is set by the met5 straps. A strap is
46.7 ohm from end to end (0.0285 ohm per square over 2,622.9 um by 1.6 um), and the 60.5 mA of the block
(108.9 mW at 1.8 V) shares out to about 0.9 mA per strap. For an even load fed at both ends this gives
0.9 mA x 46.7 ohm / 8 = 5.3 mV in the middle, which is close to the 5.6 mV that the solver found. The drop is
a tenth of the limit, so the grid needs no change.

Current density
===============

A one-off script, which is not part of the repository, compared each segment of ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` with ``DCCURRENTDENSITY AVERAGE`` of the technology LEF. Wires were taken at the grid's own
widths (met1 rails 0.48 um, met4 and met5 straps 1.6 um) and via arrays at the cut counts of the DEF's via rules
(5 for via, 4 for via2 and via3, 1 for via4). The worst segments within two strap pitches (54.4 um) of a feed
point, and anywhere, were:

.. list-table::
   :header-rows: 1

   * - Segment
     - Limit
     - Near a feed point
     - Anywhere
   * - met5 strap
     - 16.3 mA
     - 1.71 mA (10.5%), ``VSS`` at (50.8, 1574.9)
     - the same
   * - via4, one cut
     - 2.49 mA
     - 0.53 mA (21.4%), ``VSS`` at (50.8, 1574.9)
     - 1.61 mA (64.6%), ``VSS`` at (72.6, 1574.9), on the ring of ``u_energy_ram``
   * - met4 strap
     - 10.9 mA
     - 0.26 mA (2.4%)
     - 2.08 mA (19.2%), ``VSS`` at (2550.3, 269.3)
   * - via, via2 and via3 stacks to the rails
     - 1.45 mA and 1.92 mA
     - 0.035 mA (2.4%)
     - 0.044 mA (3.1%)
   * - met1 rail
     - 1.34 mA
     - 0.036 mA (2.7%)
     - 0.061 mA (4.6%)

No segment exceeds its limit. Note that the currents are the workload's averages at the typical corner, and
that the macros' ring sides (1.74 um) were held to the 1.6 um strap width.

Not checked
===========

The chip grid, the package and the top's own drop are outside this analysis, which holds every feed point at the
ideal supply. A top that joins a strap at one edge only is not covered. The current density check is not kept in
the repository, so it does not run again on a new layout. ``make power-sources`` needs the routed DEF, so it is
not part of ``make ci``.
