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
the 3% limit.

Signoff-full-10 ran the same checks on route-19, the layout of release 1.1, with the decaps in the fill and the
same feed points. Power was 109.3 mW:

.. code-block:: text

   ir/VDD.log: Worstcase IR drop: 5.61e-03 V, Percentage drop  : 0.31 %
   ir/VSS.log: Worstcase IR drop: 5.55e-03 V, Percentage drop  : 0.31 %

The worst ``VDD`` pin is the ``VPWR`` of a decap at (969.0, 769.8) and the worst ``VSS`` pin the ``VGND`` of a
decap at (968.3, 767.0), in the same place as on route-15. The analysis is static, so the decaps' capacitance
does not enter it.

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

``make grid-current`` (part of ``make own-checks``) solves the grid of each net with the place-and-route tool's
static analysis, fed only at the feed points of ``signoff/peppermint_rx.sources.toml`` and loaded with the power of
every instance from the sign-off run's power report, plus the 3 mW that the specification allows each SRAM. It
judges every met1 rail, met4 and met5 strap, via array and SRAM supply pin side against ``DCCURRENTDENSITY
AVERAGE`` of the technology LEF, read at run time, at the narrowest width of the wire and per cut of the array.
The limits are for the average current at a junction temperature of 90 C, while the slow corner is at 100 C. The
check fails when any shape is over its limit, when a solved segment matches no wire of the DEF, or when the
current out of the feed points differs from the power by more than 1%. ``make grid-current-test`` narrows the
``VSS`` met5 strap at y = 922.08 um to 0.05 um for 2 um from its west feed, and the check then fails on that
strap at 1.43 times its limit.

Run grid-current-1, on route-19 with the power of signoff-full-10 (109.27 mW, 60.71 mA out of the feed points of
each net):

.. code-block:: text

   layer            shapes        limit  worst mA  fraction  place (um)         net  from feed
   met1 rails          673    2.8 mA/um     0.040     0.030  (254.38, 647.36)   VSS      254.4
   met4 straps         191    6.8 mA/um     0.504     0.046  (580.06, 474.64)   VDD      580.1
   met5 straps         134  10.17 mA/um     0.784     0.048  (61.72, 1384.48)   VSS       61.7
   via arrays        38904  0.29 mA/cut     0.007     0.025  (37.26, 481.44)    VDD       38.1
   via2 arrays       38904  0.48 mA/cut     0.009     0.019  (37.26, 481.44)    VDD       38.1
   via3 arrays       38904  0.48 mA/cut     0.009     0.019  (37.26, 481.44)    VDD       38.1
   via4 arrays        8145  2.49 mA/cut     0.537     0.216  (2550.31, 486.88)  VSS       72.6
   met3 macro pins      28    6.8 mA/um     0.227     0.019  (310.27, 1378.83)  VSS      310.3
   met4 macro pins      28    6.8 mA/um     0.794     0.067  (2546.91, 479.18)  VDD       76.2
   PASS: every strap and via within its limit

The worst shape is a single-cut via4 on the supply ring of ``u_ring3`` at 21.6% of its limit. The via4 next to a
feed point carries at most 7.4%, and no strap reaches 5%.

An earlier script, run once on route-12 and not kept, read the segment currents of sign-off's own solution and
found 1.71 mA on a met5 strap and 64.6% on a via4 of the ``u_energy_ram`` ring, about three times the figures
above. The place-and-route tool's solver spreads each SRAM's current over all the shapes of its supply pins,
while sign-off's solution seems to take it in at fewer points. The cause was not settled. The same solve also
reads a higher drop than sign-off's IR check (7.9 and 8.2 mV against 5.5 mV on route-15), which is not
explained either. Even at three times the figures of grid-current-1 every shape stays under its limit.

Release 1.3
===========

Sign-off's IR check on route-37 (signoff-full-15) read 0.21% on ``VDD`` (3.79 mV) and 0.21% on ``VSS`` (3.77
mV). Run grid-current-2, on route-37 with the power of signoff-full-15 (66.48 mW, 36.93 mA out of the feed points
of each net):

.. code-block:: text

   layer            shapes        limit  worst mA  fraction  place (um)         net  from feed
   met1 rails          673    2.8 mA/um     0.027     0.020  (335.80, 1240.32)  VSS      335.9
   met4 straps         191    6.8 mA/um     0.508     0.047  (580.06, 1369.52)  VDD      580.1
   met5 straps         134  10.17 mA/um     0.501     0.031  (19.03, 745.28)    VDD       19.0
   via arrays        38904  0.29 mA/cut     0.011     0.039  (580.06, 1482.40)  VDD      580.1
   via2 arrays       38904  0.48 mA/cut     0.014     0.029  (580.06, 1482.40)  VDD      580.1
   via3 arrays       38904  0.48 mA/cut     0.014     0.029  (580.06, 1482.40)  VDD      580.1
   via4 arrays        8145  2.49 mA/cut     0.278     0.112  (580.06, 500.48)   VDD      580.1
   met3 macro pins      28    6.8 mA/um     0.142     0.012  (310.27, 1378.83)  VSS      310.3
   met4 macro pins      28    6.8 mA/um     0.376     0.032  (72.61, 1381.65)   VSS       72.7
   PASS: every strap and via within its limit

``make grid-current-test`` failed on its narrowed strap as it must (1.51 times the limit) and passed on the intact
grid.

Not checked
===========

The chip grid, the package and the top's own drop are outside this analysis, which holds every feed point at the
ideal supply. A top that joins a strap at one edge only is not covered. ``make power-sources`` and ``make
grid-current`` need the routed DEF, and the grid check also the sign-off run's power, so neither is part of
``make ci``.
