================
Rate-switch test
================

The rate-switch test simulates the netlist with zero cell delay while firmware switches the core clock between
``clk_hi`` and ``clk_lo`` under traffic. It fails on a core clock pulse shorter than 6.25 ns, on a lost ADC sample
and on a lost register write, which are the limits of the rate-switch target.

Run
===

The netlist is the one written after global placement with the eight scan chains stitched
(``build/global/peppermint_rx.v``, SHA-256 ``9c0ef1d95e6c47e9``...). It was synthesized from the RTL of commit
2a983be, which commit 5b30535 leaves unchanged. The cells are the kit's functional models with zero delay and the
memories are the simulation models in ``tb/models``. The run was made with

.. code-block:: text

   scripts/switch_test.sh --seed 1 build/global/peppermint_rx.v

with the four-state simulator held to 4 threads. Seed 1 gives these clock phases:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Phase
   * - ``clk_hi``
     - 12.5 ns
     - 1.680 ns
   * - ``clk_lo``
     - 31.25 ns
     - 26.482 ns
   * - ``clk_sys``
     - 20.833 ns
     - 15.912 ns

The ADC model sends noise strobes from ``adc_clk``, spaced as ``adc_rate`` asks. Each of 100 alternating
``RATE_SEL`` writes has a core register write (``SEARCH``, ``SEARCH2``, ``MON`` or ``CONV``) just before it and
another just after, and both are read back. The request time moves by one ``clk_sys`` cycle stretched by up to
4 ns and 1 to 63 idle cycles. Every eighth switch is followed by a pair of reversing ``RATE_SEL`` writes back to
back. In four switches the new clock is held low, so the ``RATE_SEL`` write ends by the time limit, a core write
then waits in the gap and the clock starts 60 to 160 ``clk_sys`` cycles later. Every tenth switch the ADC pauses
for 1.5 us and ``ADC_COUNT`` and ``CANC_COUNT`` are compared with the strobes sent. The canceller must count half
the samples of each run at one rate, rounded down. At the end ``clk_hi`` stops while high, both resets are
pulsed at their minimum length and the core must restart and stay on ``clk_lo``.

Results
=======

.. code-block:: text

   SUMMARY switches_to_high 66 switches_to_low 65 back_to_back 13 held 4
   SUMMARY shortest_high_ns 6.250 shortest_low_ns 6.250 longest_gap_ns 93.552
   SUMMARY boundary_strobes_to_high 15 boundary_strobes_to_low 8
   SUMMARY request_phases_hi 8 request_phases_lo 8 restart_ns 81.052
   SUMMARY samples_sent 2439 samples_counted 2439 count_checks 13
   SUMMARY writes_made 206 writes_checked 206
   DONE 277.9 us, 0 failures
   switch test: PASS, 5 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - switches to ``clk_hi`` / to ``clk_lo``
     - 50 each at least
     - 66 / 65
   * - shortest high / low phase of ``adc_clk``
     - 6.25 ns
     - 6.250 / 6.250 ns
   * - longest stop of the core clock in a switch (held switches excluded)
     - 175 ns (4 periods of each clock)
     - 93.6 ns
   * - strobes captured on the first edge after the gap, to ``clk_hi`` / to ``clk_lo``
     - 1 each at least
     - 15 / 8
   * - eighths of each source period met by a request, ``clk_hi`` / ``clk_lo``
     - 8
     - 8 / 8
   * - ADC strobes sent / ``ADC_COUNT``
     - equal
     - 2,439 / 2,439 in 13 comparisons
   * - ``CANC_COUNT`` against the expected count
     - equal
     - equal at every comparison (1,171 after the switches)
   * - register writes made / read back
     - equal
     - 206 / 206
   * - core clock restart on ``clk_lo`` after the resets
     - 125 ns (4 ``clk_lo`` periods)
     - 81.1 ns

The test passes. Every edge of ``adc_clk`` fell on a rising edge of the running source, and ``adc_rate`` changed on
the first edge of the new clock in every switch. Seeds 2 to 5 passed on the same netlist, seed 1 passed on the
netlist after placement repair (``build/place/peppermint_rx.v``) and on the RTL, each with the same switch counts.

Check on a bad netlist
======================

The test was run again, with seed 1, on a copy of the netlist in which the other-side inputs of both enable gates
of the clock mux are tied inactive (``tests/netlist/faults/run_cut_interlock.sh``). Each side then enables as soon
as its select arrives, while the other side still runs. The test fails as it must:

.. code-block:: text

   SUMMARY shortest_high_ns 6.250 shortest_low_ns 0.198 longest_gap_ns 71.677
   DONE 273.1 us, 140 failures
   SWITCH FAIL 6701.680 ns: core clock low for 3.323 ns
   SWITCH FAIL 14232.930 ns: adc_rate 1 on the low clock

.. list-table::
   :header-rows: 1

   * - Netlist
     - Shortest low phase
     - Failures
     - Result
   * - as placed
     - 6.250 ns
     - 0
     - PASS
   * - interlock cut
     - 0.198 ns
     - 140
     - FAIL

With zero delay a short pulse clocks the flops like any other, and no sample or write was lost in that run. Only
the pulse and rate checks caught the fault.

Not covered
===========

No routed netlist existed at the time of the run, so the test has not yet seen the clock tree. Cell and wire delays
are absent, and the mux's own delays and glitches are left to timing analysis. The ADC data are noise and only
their counts are checked. Neither source clock has jitter. The zero-delay result relies on the simulator settling
a buffered clock before any flop output changes. In a two-flop check Icarus Verilog 13 did not, and a value passed
through two flops on one edge, so the test must not be moved to a simulator without that check.
