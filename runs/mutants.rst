=======
Mutants
=======

The sign-off command draws 30 mutants over all modules, of which 26 must be caught, and 20 more in control logic,
of which 14 must be caught. The first draw on the full testbench caught 23 of 30 and 19 of 20. A full-scale case
whose half-band saturation changes the frame's ``QUALITY`` (``saturation`` run) and a sweep of the ``RATE_SEL``
switch across the 256-cycle limit (``switch`` run) raised this to 25 of 30. Three of the survivors then left only a
small change in time or in the least significant bits, and each got a check that compares a port-level time with
the reference model to the cycle.

Re-search prefetch (mutant 26)
==============================

The mutant inverts the held energy-record request where the prefetch branch decides it, so a read is raised in
every cycle in which the port has no other request, with the address of the last one. The re-search's own reads and
its start wait behind these reads, and its frame in ``hi_research`` came out 38 cycles late. The testbench allowed
64 ADC samples on any publication, and the specification bounded the re-search only from above, so nothing failed.

The Re-search section of the specification now gives the cycle of every step of a re-search and of the publication
of its frame, and the interface gives the interrupt delay after it. The cycle figures were read from a simulation
of the RTL with probes on the despreader, the ADC interface and ``irq`` (a scratch copy, not kept).
``model/timing.py`` places each sample of a re-search in its cycle by those rules. In ``hi_research`` it gives the
same cycle as the RTL for the frame's publication (42,983), and the ``research`` run holds the interrupt to it.

Least significant bits (mutants 17 and 25)
==========================================

Mutant 17 holds bit 1 of the real product of the first multiplier of each group (taps 0, 4, 8 and 12) at 0. Mutant
25 holds bit 0 of the imaginary input of the half-band's oldest odd tap (coefficient -2) at 0. At the default
``MU_SHIFT`` of 4 the update drops bit 1 of the product, and the half-band change reaches about 1 output in 256, so
no frame and no convergence sample of the earlier cases moved.

With adaptation always on at ``MU_SHIFT`` 0, the update keeps bit 1, and with white noise at -30 dBFS the error
average stays close to the input average. ``CONV.SHIFT`` 0 then signals convergence at the first sample after
``CONV.MIN`` where the error average falls to the input average, which a one-LSB change anywhere in the path can
move. A copy of the model with each fault was run over twelve seeds and every ``CONV.MIN`` from 64 to 2,300. The
case ``hi_convergence`` (seed 9002, ``CONV.MIN`` 948) converges at canceller sample 969 without a fault and at 951
with either one. The ``canceller`` run holds its convergence interrupt to the model's cycle (9,715).

Results
=======

.. list-table:: Interrupt after the model's cycle, from the bench logs of the second run below (mutants/runs)
   :header-rows: 1

   * - Mutant
     - Run
     - Allowed
     - Without the mutant
     - With it
   * - 26
     - ``research``
     - 41.7 to 112.5 ns
     - 44.7 ns
     - 523.8 ns
   * - 17
     - ``canceller``
     - 62.5 to 83.3 ns
     - 75.5 ns
     - 2,174.5 ns early
   * - 25
     - ``canceller``
     - 62.5 to 83.3 ns
     - 75.5 ns
     - 2,174.5 ns early

.. list-table:: Mutant runs (``--only design,bench,mutants``)
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
     - Survivors
   * - signoff-full-4, before the new checks
     - 25 of 30
     - 19 of 20
     - 11, 17, 25, 26, 27 and 99
   * - signoff-mutants-2, at commit a5655e7, after them
     - 28 of 30
     - 19 of 20
     - 11, 27 and 99

The second run took 22 minutes with ``-j 3``, and its 11 bench runs took 11.7 s of simulation. Its report ends::

   PASS  bench        17 of 17 items passed, 874 s
   FAIL  mutants      2 of 3 items passed, 1297 s
           fail pending/*: nothing fails under the pending row peppermint_rx:mutants: remove the row

Both bars are met. The check fails only because ``signoff/pending`` still lists the mutant score. A run on a copy
of commit 251515e with the new checks, before the switch cases landed, gave the same counts.

Survivors
=========

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Status
   * - 11
     - ``u_apb_regs.u_acknowledge_sync.last_stage`` never reset
     - No port shows it. The stage then loads the first stage, which the reset holds at 0, on every ``clk_sys``
       edge. Every user of the acknowledge (``request``, ``pending`` and the end of a core access) is itself held
       in reset by ``sys_core_rst_n``, which is released only two ``clk_sys`` edges after ``rst_core_n`` rises. In
       test mode the synchronizers are bypassed, but the minimum core reset (62.5 ns) is longer than a
       ``clk_scan`` period (40 ns), so an edge still clears the stage before the reset ends.
   * - 27
     - held input-buffer sample of the canceller inverted in bit 0
     - No input within the interface reaches it. Strobes are at least 4 core cycles apart, so half-band outputs
       are at least 8 apart and a canceller schedule never waits for the one before it, also across a rate switch.
       A bounded proof of the canceller with that spacing assumed found the buffer's second entry never filled,
       and with 3-cycle spacing it found a trace that fills it, so the assumption is what decides it. The proof was a
       one-off run and is not kept in the repository. A probe in a
       copy of the RTL never saw the entry used in the ``switch_frames``, ``switch`` and ``workload`` runs, and
       forcing a closer strobe trips the half-band's spacing assertion. Three tests (the exact frame comparison
       across four switches, the back-to-back switch case and the blocker case of ``switch_frames``) miss it.
       The sign-off command's own proof of it is made with unconstrained inputs, so it stays a survivor.
   * - 99 (control)
     - ``u_ring_ctrl.neutral_pending`` inverted as a write condition
     - No port shows it with strobes spaced as the interface requires. The changed branch decides a write only
       while ``neutral_pending`` is set, and that needs a monitor record or rewrite in the cycle of a ring write.
       Records come only at the high rate, where every capture is 5 cycles after the one before, and ring control
       sees a ring write and a record or rewrite at fixed delays after the captures that made them, so their
       phases modulo 5 are fixed. A probed copy of the RTL counted, over all 11 bench runs, 5,045 records, 18
       rewrites and 5,815 neutral records. No record or rewrite came in the cycle of a ring write, and
       ``neutral_pending`` was never set.

Release 1.2
===========

The gated RTL changed the draw. signoff-full-11 and signoff-full-12 each caught 28 of 30 and 20 of 20 (one more control mutant proved
equivalent, one set aside by rule). The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Status
   * - 6
     - ``u_canceller.waiting_q[0]`` inverted in ``waiting_valid ? waiting_q : in_q``, in the logic of
       ``current_q``
     - The same fault as release 1.1's mutant 27, the held input sample in bit 0, drawn at another place. The held
       sample is used only when a half-band output comes while the canceller's schedule still waits for the one
       before, which needs strobes closer than the interface allows; in the workload the waiting bank's gate never
       opened (``runs/power.rst``). The bench is locked for this release, so the survivor stays listed.
   * - 11
     - ``u_apb_regs.u_acknowledge_sync.last_stage`` never reset
     - As in release 1.1 (above).

Release 1.1's mutant 99 (control) was not drawn again.

Release 1.3
===========

The clock mux path changed in the RTL, and the draw changed with it. Signoff-full-15 caught 28 of 30 and 20 of 20
in control logic (one more control mutant proved equivalent; mutant 105 set aside by rule, since it changes only a
RAM's idle pins, unused reads, the order of words or scan mode, and redrawn). No new mutant survives; the two
survivors are release 1.2's, one under a new number:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Status
   * - 6
     - ``u_canceller.waiting_q[0]`` inverted in ``waiting_valid ? waiting_q : in_q``, in the logic of
       ``current_q``
     - As in release 1.2 (above). The bench is locked, so the survivor stays listed.
   * - 10
     - ``u_apb_regs.u_acknowledge_sync.last_stage`` never reset
     - Release 1.2's mutant 11, as in release 1.1 (above).

Weaknesses
==========

The model leaves out the waits for an energy record. In the probed ``research`` run the re-search of
``hi_research`` waited once, for one cycle, which a later hold absorbed, so its frame was published in the model's
cycle. The bench allows 4 cycles. In the probed ``lowrate`` run the re-searches waited 37 times in 2,089 samples,
each time 4 cycles after a live record read, so at the low rate the rules give only the earliest cycle, and no
low-rate re-search frame is timed. The cycle rules are compared at the ports only at the high rate and only for a
re-search that a convergence signal starts. The low-rate column of the specification's table rests on the probes of
one ``lowrate`` run.

The interrupt crosses to ``clk_sys``, so it places a core cycle only to within one ``clk_sys`` period (1.7 core
cycles), and a re-search frame only to within that plus the 4-cycle allowance: with the expected cycle set one
early in a copy of ``hi_research``'s ``timing.txt`` the run still passed (57.2 ns). A line that does not parse
fails the run, which a copy with ``PUBLISHED zero 42983`` showed.

``hi_convergence`` rests on a narrow margin by design: its error average meets the input average at sample 969
only just, so any change to the canceller's arithmetic at ``MU_SHIFT`` 0 moves it, wanted or not.

Release 1.4
===========

On the bench of the change (the patched copy, with the ``frame_level`` run), signoff-change-1 caught 28 of 30 and
19 of 20. Mutants 6 and 10 are release 1.3's survivors above. The draw of the control mutants moved with the RTL
and brought a new survivor, mutant 111 in ``u_despreader.contexts[1].u_context``: the whole ``case (state)`` result
of ``research_frame`` inverted, so the lock writes ``live`` and the flag then toggles on each sample of the context.
At the decision and at the descriptor it holds ``live`` XOR the parity of the samples since the lock, which in
``hi_research`` is odd, so the descriptor came out right and the ``research`` run passed on the mutant (3.7 s).
The check of descriptor bit 7 does see the flag: with context 1's ``live`` inverted instead, the ``research`` run
fails in 1.6 s (``DESC c000ca06, expected c000ca86``).

The parity is that of the samples from the lock to the correlation peak, since every symbol then ends a multiple
of 64 samples later, and the mutant is right only where the lock falls one sample before the peak. In
``hi_research`` the correlations at ring samples 310 to 313 are 18, 66, 200 and 208, so the case's thresholds lock
at 312 and the peak is at 313. The bench of the change (``eco/frame_level/3_research_phase.patch``) gives the
``research`` run a third part that replays the case with a threshold of 40, which locks at 311, two samples ahead.
First a re-search is commanded at ADC sample 4000 with the live search held off, and the re-search context takes
the frame over, descriptor ``c000ca86``; then the same samples are played again with the live threshold at 40,
and the frame is found live, descriptor ``c000ca06``. The reference model gives both descriptors, for a command
anywhere between ADC samples 1400 and 7000.

.. list-table:: The third part of ``research`` against mutant 111, made by hand in ``contexts[1]`` alone
   :header-rows: 1

   * - Design
     - Simulator
     - Result
   * - mutant, new bench
     - Verilator, and the four-state simulator
     - fails: ``early lock, re-search frame 0: DESC c000ca06, expected c000ca86`` and ``early lock, live frame 0:
       DESC c000ca86, expected c000ca06``
   * - mutant, the bench before it
     - four-state, all 12 runs
     - passes, as sign-off's mutant 111 did
   * - the design, new bench
     - Verilator, all 12 runs
     - passes; ``research`` now simulates 2,844.8 us (1,896.9 us before)

signoff-release-8 then caught 28 of 30 and 20 of 20, and the bench's 12 runs took 35.3 s of simulation against
32.2 s in signoff-change-2. Mutants 6 and 10 remain, as in release 1.3.

The part rests on the correlations of ``hi_research``: if the case or the correlator's arithmetic changes, the
threshold of 40 has to be checked again against the model, and nothing in the bench would show that it no longer
locks two samples ahead. Its live step relies on the re-search context staying live after the takeover, which
was seen in temporary displays of the RTL and is not checked by the bench. The same mutant in ``contexts[0]`` is
caught by ``workload`` in the live role; in the re-search role of ``contexts[0]`` it is not checked.
