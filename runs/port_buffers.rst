=========================================
Timing of the routed layout and its ports
=========================================

Runs route-3 to route-6 took the routed layout through the first timing sign-off. Slacks are at the slow corner in
``func_hi`` for setup and the worst over all modes and corners for hold.

Parasitics
==========

The first routed timing reports (route-2) showed a core insertion delay of 2.42 ns at the slow corner, 0.8 ns
below the placement estimate, and 0.079 ns of hold slack at the fast corner where the ECO stage, which reads
SPEF files, saw 0.085 ns. The reports had been timed with no wire parasitics at all, because extraction alone does
not annotate the timer. The flow now writes the SPEF of each corner (``flow/spef.tcl``, maximum RC rules at the
slow corner, minimum at the fast, nominal at the typical) and every timed step reads it. All routed figures here
are from run route-3 on.

Port buffers
============

The first timing sign-off (signoff-t1, ``--only slack,electrical,clocks``, layout of route-3) passed every slack
item and failed one electrical item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 114 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between: adc_clk, clk_hi, clk_lo,
           scan_out[0], scan_out[1] and 6 more

Synthesis buffers every other port. ``clk_hi`` and ``clk_lo`` met the clock mux's gates and flops directly,
``adc_clk`` hung on the core test mux output, and each ``scan_out`` came straight from the gate that holds it low
outside test mode. ``flow/place.tcl`` now puts a ``buf_8`` after each clock input, a ``clkbuf_4`` before
``adc_clk`` and a ``buf_2`` before each scan output (``flow/port_buffers.tcl``). The clock input buffers are kept
as they are, like the mux, so the mux's own flops stay clocked at the pins.

The buffers added 0.06 ns to every core sink and left the core skew 0.004 ns over its limit (route-4):

.. code-block:: text

   FAIL latency_func_hi_ss_100C_1v60.tsv clk_hi: skew 0.604 ns over 0.6 ns, from u_ring3.u_macro/clk0 to
   u_ring0.rdata1[12]$_DFF_P_/CLK

The register trees were then built with a skew limit of 0.15 ns in place of 0.3 (route-5), which brought the skew
back to 0.575 ns. The first full sign-off on route-5 stopped in the logic checks, because each port buffer and
the net behind it had the same name, which the netlist reader refuses. The nets now carry a ``_net`` suffix, as do
those of the SRAM clock leaves (route-6, with the same timing as route-5).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Core insertion, skew (ns)
     - ``clk_sys`` insertion, skew (ns)
     - Port buffers
   * - route-3
     - 0.474
     - 0.041
     - 3.291, 0.566
     - 2.137, 0.414
     - 11 missing
   * - route-4
     - 0.438
     - 0.084
     - 3.351, 0.604
     - 2.354, 0.456
     - all
   * - route-5, route-6
     - 0.724
     - 0.060
     - 3.343, 0.575
     - 2.381, 0.445
     - all

The route-4 slacks are those of the ECO stage, in ``func_hi`` at both corners.

The second timing sign-off (signoff-t2) started while route-5 was being built, so it timed route-4 or route-5. It
passed slack (75 items), electrical (28) and clocks (24), with a setup slack of 0.635 ns and a hold slack of
0.073 ns.
