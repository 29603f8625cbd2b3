==================================
Hand-off timing against sign-off's
==================================

The hand-off check compared the hand-off constraints, timed on the flow's parasitics, with sign-off's worst
slack of each mode and corner. Release 1.2 had widened its tolerance from 0.25 ns to 0.35 ns for one figure of
route-22, which was rebuilt from commit 53a1a60 for these runs (the same core tree, 4.896 ns and 0.796 ns at ss, and
the same sign-off figures as signoff-full-11). Each layout was checked with ``signoff run ... --only timing -j 4``
and ``make handoff``.

Cause
=====

With the tolerance at 0.25 ns the check failed on route-22:

.. code-block:: text

   FAIL func_lo_ss_100C_1v60: setup WNS 3.355 ns with the hand-off constraints, 3.677 ns at sign-off

Both tools report the same path, from ``apb_psel`` through the APB decode to the enable (``GATE``) of
``u_frame_ram.u_port1_gate``, as a clock-gating check against the rising edge of ``clk_sys``. The timing view
models it as the ``setup_rising`` arc of ``apb_psel``, which equals the flow's path to 5 ps (3.970 ns against
3.975 ns). The difference to sign-off lies in the inputs of the timer. Timing route-22 with each of sign-off's
inputs in turn gave:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Parasitics
     - Slack (ns)
     - Sign-off less this (ns)
   * - hand-off
     - flow's
     - 3.355
     - 0.322
   * - hand-off
     - sign-off's
     - 3.639
     - 0.038
   * - as sign-off read them
     - flow's
     - 3.395
     - 0.282
   * - as sign-off read them
     - sign-off's
     - 3.680
     - -0.002

The data path lost 0.29 ns to the flow's extraction. Over the same wires the flow's SPEF held up to a quarter
more capacitance (the net of ``max_length14781``: 112 fF against 107.7 fF, of ``rebuffer3520``: 57 fF against
45.7 fF). Over the whole of route-23 it holds 494.3 pF against sign-off's 456.2 pF, with 4% less resistance.
No option of the flow's extraction brought it nearer: the kit's via resistances, the coupling reach, the
coupling threshold and the other engine left the capacitance within 0.1% (``-context_depth 1`` removed 2%).
The remaining 0.04 ns is the reference register of the APB budgets, which the flow chooses before the parasitics
are read. In ``scan_shift`` sign-off also credits 0.08 ns of clock reconvergence on the test mux's path to the
same gate, which the flow's timer does not.

Route-23 shows the same cause on other paths. Its worst slacks agree within 0.123 ns (``func_hi`` at ss), but
768 setup endpoints of each functional mode and 973 of scan shift differ by more than 0.25 ns at ss. The largest
are 0.377 ns for setup (``u_monitor.odd_absolute_i[20]``), 0.442 ns for hold (``adc_rate``) and 0.639 ns in scan
shift, all with the flow pessimistic. A tolerance on the flow's parasitics would therefore hold only while no
such path becomes a mode's worst.

Fix
===

``make handoff`` times the hand-off constraints once more on the SPEF that sign-off extracted, whenever a
sign-off report is present, and the check holds those figures to sign-off's within 0.25 ns. The comparison with
the flow's own reports stays at 5 ps. The views and the SPEF files are still the flow's, and *Integration
notes*, section Known limits, gives the difference.

.. list-table::
   :header-rows: 1

   * - Layout
     - Largest difference to sign-off, flow's parasitics (ns)
     - On sign-off's parasitics (ns)
     - Check at 0.25 ns
   * - route-22
     - 0.322, ``func_lo`` setup at ss
     - 0.038, the same
     - fail before, pass after
   * - route-23
     - 0.123, ``func_hi`` setup at ss
     - 0.011, ``scan_shift`` hold at ff
     - pass before and after
   * - route-37
     - 0.103, ``func_hi`` setup at ss
     - 0.021, ``func_hi`` setup at tt
     - pass

``make handoff-test`` passed 9 of 9 cases on route-23, two of them new: a report on sign-off's parasitics
0.3 ns off sign-off, and a missing one. On route-37, the layout of release 1.3, ``make handoff`` passed with the table below and
``make handoff-test`` again caught 9 of 9:

.. code-block:: text

                             setup                                 hold
   mode        corner        hand-off     flow    on rc sign-off   hand-off     flow    on rc sign-off
   func_hi     ss_100C_1v60     0.529    0.529    0.632    0.632      0.579    0.579    0.561    0.563
   func_hi     tt_025C_1v80     4.286    4.286    4.181    4.202      0.265    0.265    0.260    0.260
   func_hi     ff_n40C_1v95     4.667    4.667    4.599    4.620      0.149    0.149    0.146    0.146
   func_lo     ss_100C_1v60     4.006    4.006    4.018    4.018      0.579    0.579    0.561    0.563
   scan_shift  ss_100C_1v60     4.006    4.006    4.018    4.018      0.626    0.626    0.610    0.620
   scan_shift  ff_n40C_1v95     5.369    5.369    5.371    5.371      0.149    0.149    0.146    0.146

(six of the nine rows; "on rc" is the hand-off constraints timed on sign-off's SPEF).

Not checked
===========

The reference register is still chosen before the parasitics, both in the flow's reports and in the hand-off
constraints. The views were not made from sign-off's parasitics, and on route-22 the pin-order comparison of
``make handoff`` was not run, since its committed order belongs to route-23.
