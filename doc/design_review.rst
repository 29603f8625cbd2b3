=============
Design review
=============

The plan was reviewed against the requirements before design work began. Each row gives a failing case that was
worked through the plan, its severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named ``tb/peppermint_rx_tb.sv`` with their ``+test`` name. A second reading of the plan found
cases S1 to S6, which follow the first table.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second pass over the ring with the live detector repeats its decisions, and an ACK well above the
       convergence threshold is found again at its end and stored in a second slot.
     - serious
     - One re-search per convergence after a coefficient load, starting after the last stored frame, summing all
       preamble symbols against its own threshold, and reading burst flags after their rewrite.
     - ``research`` run: one slot and one interrupt for a frame seen once; the model's re-search case
   * - R2
     - A re-search reading four samples a cycle takes port 1 of every ring bank, so the live search loses reads,
       and the datapath needs eight multipliers.
     - serious
     - One search datapath at one sample a cycle, with a reserved cycle for every live sample.
     - ``research`` run in high-rate traffic with a forced re-search, no frame lost
   * - R3
     - With 16-bit coefficients the LMS step rounds to zero once the blocker is 36 dB down at ``mu = 2^-6``.
     - serious
     - 26-bit coefficient accumulators whose top 16 bits feed the multipliers and the memory.
     - ``model/lms_precision.py``; the canceller unit test
   * - R4
     - Slots written in low-rate mode keep energy records from half a millisecond earlier and erase clean chips.
     - minor
     - Ring control writes the neutral record into every slot that ends without a monitor record.
     - ``burst`` run: neutral records in low-rate slots
   * - R5
     - Eight 4-bit energies fill the record, so the burst flag never reaches the despreader.
     - minor
     - The record holds eight 3-bit energies, the burst, neutral and blocker flags and a sequence number.
     - ``burst`` run: burst flag in the slots of the burst
   * - R6
     - A second ``RATE_SEL`` write during a handover can turn on both clock gates.
     - serious
     - The write holds ``PREADY`` until the new clock runs, and the mux's enables are interlocked through their
       own synchronizers.
     - ``switch`` run: back-to-back reversing writes, every core clock phase at least 6.25 ns
   * - R7
     - A reset of ``clk_sys`` alone clears ``RATE_SEL`` and moves the core to ``clk_lo`` under 16 Msps traffic.
     - serious
     - ``RATE_SEL`` is cleared by the core reset only.
     - ``resets`` run: ``rst_sys_n`` alone in high-rate traffic, no sample lost
   * - R8
     - Across a switch the half-band output can follow the previous one after 5 to 7 core cycles, which breaks the
       schedule.
     - serious
     - A two-entry buffer ahead of the canceller. A schedule starts only after the previous one ends.
     - ``switch`` run; the schedule assertions in ``rx_canceller``
   * - R9
     - Searches and weights read ring and energy words that were never written.
     - serious
     - The ring write count bounds every search, and neutral records fill the slots that the monitor misses.
     - four-state reset simulation with an early re-search (``scripts/reset_xcheck``)
   * - R10
     - A PLL that stops high holds a latch-based clock gate open through both resets.
     - serious
     - Falling-edge enable flops cleared asynchronously by the core reset, ANDed with each clock.
     - ``switch`` run: ``clk_hi`` stopped high, then both resets, the core restarts on ``clk_lo``
   * - R11
     - Macros pushed against the core edge strand the pins on their outer edge.
     - serious
     - Each macro row stands about 60 um inside the core edge with a channel of rows, and 60 um between macros.
     - ``scripts/check_floorplan.py`` in CI; global routing of the first placement
   * - R12
     - met4 straps cannot cross the macros, whose met4 is obstructed.
     - serious
     - met4 straps stop at the macro halos, and met5 crosses the macros and drops onto their met4 stripes.
     - DRC, LVS and static IR of the first routed layout
   * - R13
     - The plan named four north macros but placed four on the south side, leaving 69 um for 104 APB pins.
     - minor
     - ``u_frame_ram`` is in the north row and the south side keeps the wide APB window.
     - ``scripts/check_floorplan.py``
   * - R14
     - The clock mux takes a third of the insertion budget and shortens the SRAM read window.
     - minor
     - ``rx_clock_ctrl`` sits at the clock pins, with 1.2 ns before the mux output and 2.3 ns for the tree.
     - trial clock tree after the first placement (``make cts_trial``)
   * - R15
     - The cell estimate starts 4% above the 38,000-cell target.
     - minor
     - ``TAPS`` is set from the first synthesis, 12 or 16.
     - per-module counts of the first synthesis, recorded in ``runs/``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reference delayed by 1 us leaves about 1 dB of cancellation for a 2 MHz wide Wi-Fi blocker, because flat
       noise of that width is almost unpredictable 8 samples ahead.
     - serious
     - The reference is delayed by one sample, and adaptation runs only while the monitor's blocker flag is set.
     - ``model/lms_precision.py`` suppression table; ``workload`` run with a blocker
   * - S2
     - The ADC has no core clock and no rate, so its strobes fall into the switch gap or are missed at 32 MHz.
     - serious
     - ``adc_clk`` forwards the core clock and ``adc_rate`` gives the running rate. The ADC sends nothing while
       the clock is stopped.
     - ``switch`` run: ``ADC_COUNT`` equals the strobes sent
   * - S3
     - A core reset during a waiting ``RATE_SEL`` write hangs APB or ends the write without error.
     - serious
     - Such a write ends with ``PSLVERR`` and ``RATE_SEL`` is 0.
     - ``resets`` run
   * - S4
     - After a channel change the re-search decodes a frame whose preamble came from the old channel.
     - serious
     - The re-search starts no earlier than 16 samples after the channel change, and a change abandons frames in
       progress.
     - despreader unit test; ``research`` run
   * - S5
     - ``rst_sys_n`` clears the pass-through stages and corrupts DMA traffic that has no stall.
     - serious
     - The pass-through has no reset.
     - ``resets`` run: the bus keeps forwarding through ``rst_sys_n``
   * - S6
     - A core write that timed out can still take effect later, or its late acknowledge can end the next access.
     - serious
     - A timed-out request stays pending until acknowledged or reset, every other core access ends with
       ``PSLVERR`` meanwhile, and the write may still take effect.
     - ``switch`` run: ``RATE_SEL`` to a stopped clock, then a core access
