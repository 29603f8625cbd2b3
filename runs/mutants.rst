=======
Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic. The first draw on the full
testbench caught 23 of 30 and 19 of 20. Two better tests followed: a full-scale case whose half-band saturation
changes the frame's ``QUALITY`` (322 without the fault, 350 with it), compared exactly in the ``saturation`` run,
and a sweep of the ``RATE_SEL`` switch across the 256-cycle limit in the ``switch`` run. The run after them
(``--only design,bench,coverage,mutants``) caught 25 of 30, against 26 needed, and the control draw passed.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Fault
     - Status
   * - 11
     - ``u_apb_regs.u_acknowledge_sync.last_stage`` never reset
     - No difference at the ports was found. The synchronizer's reset releases only after two ``clk_sys`` edges,
       so the unreset stage loads 0 from the reset first stage before it is used, and the request it qualifies
       is reset at the same instant.
   * - 17
     - bit 1 of one canceller product stuck at 0
     - A copy of the model with the same fault changed no ``QUALITY``, erasure count or convergence sample in
       the adaptive cases and nine trials with adaptation always on.
   * - 25
     - bit 0 of one odd-tap Q input of the half-band stuck at 0
     - Moves about 1 in 256 outputs by one LSB. No case in the model changed a port-level figure.
   * - 26
     - re-search energy-record prefetch inverted
     - The re-search frame is published 8 samples later. The specification bounds the re-search rate only from
       above, so no check of the time is written.
   * - 27
     - held input-buffer sample of the canceller inverted in bit 0
     - Used only across a rate change. No frame is yet compared exactly across a switch.
   * - 99 (control)
     - ``u_ring_ctrl.neutral_pending`` inverted as a write condition
     - Not caught. The control bar passes without it.
