====================================
Sign-off of the compact slot
====================================

Each run was ``signoff run signoff/peppermint_rx-compact.toml -D build=FOLDER -j 8`` on a copy of the build
folder (``synth``, ``final`` and ``views``) that the flow had left for the layout named, so that the flow could go
on in the build folder meanwhile.

Signoff-compact-1 (compact-9)
=============================

28 checks passed, and one failed on a net of the ring banks' write data that ran along the south strip, which then
had no rows for repair to buffer it:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1042 s
           fail slew/func_hi/ss_100C_1v60: 1 pins over; worst u_ring2.u_macro/din0[23] 0.7684 ns (at most 0.75)

The strips kept their rows from compact-10 on. Signoff-compact-2 on compact-19 passed electrical, 28 of 28, and
26 other checks before it was stopped.

Signoff-compact-3 (compact-29, release 2.0)
===========================================

The run, with ``--record``, took 56 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  frozen       3 of 3 items passed, 125 s
   PASS  antenna      1 of 1 items passed, 869 s
   PASS  crossings    9 of 9 items passed, 967 s
   PASS  parasitics   3 of 3 items passed, 998 s
   PASS  electrical   28 of 28 items passed, 998 s
   PASS  slack        75 of 75 items passed, 1000 s
   PASS  corners      15 of 15 items passed, 1000 s
   PASS  routing      6 of 6 items passed, 1711 s
   PASS  equiv        6 of 6 items passed, 1712 s
   PASS  power        6 of 6 items passed, 2255 s
   PASS  placement    4 of 4 items passed, 2260 s
   PASS  coverage     3 of 3 items passed, 2474 s
   PASS  bench        18 of 18 items passed, 2496 s
   PASS  drc          3 of 3 items passed, 2516 s
   PASS  grid         7 of 7 items passed, 2535 s
   PASS  macros       15 of 15 items passed, 2663 s
   PASS  lvs          12 of 12 items passed, 2674 s
   PASS  ir           2 of 2 items passed, 2678 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 130 points of powe
   PASS  clocks       24 of 24 items passed, 2776 s
   PASS  constrained  26 of 26 items passed, 2776 s
   PASS  exceptions   3 of 3 items passed, 2777 s
   PASS  sdc          32 of 32 items passed, 2777 s
   PASS  rtl          7 of 7 items passed, 2841 s
           note: not a full proof: 411 of 23800 compare points rest on 20000 random cycles (u_canceller.group_im[24
   PASS  gatesim      24 of 24 items passed, 3281 s
   PASS  mutants      2 of 2 items passed, 3347 s
           note: survivor 6 (all): rtl/rx_canceller.sv:150: u_canceller.waiting_q[0] inverted in 'waiting_valid ? w
           note: survivor 10 (all): rtl/rx_sync.sv:13: u_apb_regs.u_acknowledge_sync.last_stage is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peppermint_rx-compact: 30 passed; not applicable: rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``: power 66.44 mW, setup 0.494 ns, hold 0.139 ns, 35,268 cells at
synthesis, cell area 536,137 um2, 2.41 m of wire. The report also gives an IR drop of 0.20% (3.58 mV) and lines and
branches covered at 98.6% and 97.5%. The two surviving mutants are those of release 1.x.

Signoff-release-10 (compact-29, release 2.0)
============================================

The release run, with ``--release``, on the same copy:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx-compact: 31 passed; not applicable: rebuilt, levels, faults

Signoff-clean-7 (compact-29 from a fresh clone)
===============================================

``make signoff`` in a fresh clone of afcd8b0, with its build folder outside the project's, took 67 minutes. It
rebuilt compact-29's DEF and netlist to the same SHA-256 and ended in SIGNOFF PASS with 30 checks; with no lock
outside the project's folder, the lock check did not apply. The hand-off check then found its views within 0.25
ns of sign-off on sign-off's own parasitics:

.. code-block:: text

   SIGNOFF PASS peppermint_rx-compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   reference: build/signoff/peppermint_rx/report.json on this layout, within 0.25 ns on its own parasitics, and the flow's reports
   func_hi     ss_100C_1v60     0.329    0.329    0.493    0.494      0.566    0.566    0.543    0.543
   HANDOFF PASS: 0 problems

Signoff-clean-8 (compact-29 from a fresh clone on a replaced machine)
=====================================================================

``make signoff`` in a fresh clone of 33bd810, on a newly started machine with an empty build cache, and with
its build folder outside the project's, took 69 minutes (4,157 s), while ``.ci/run`` ran beside it for its first
14. It rebuilt compact-29's DEF and netlist to the same SHA-256 (8cec4006..., 8e328627...), ended in SIGNOFF PASS
with 30 checks (no lock outside the project's folder), and the clock check, scan through every chain, the reset
X-check, the switch test with its four planted faults, the grid current check, the hand-off check with its broken
views and the pin-access trial with its broken trials passed, each with the figures of signoff-clean-7:

.. code-block:: text

   SIGNOFF PASS peppermint_rx-compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   latency_func_hi_ss_100C_1v60.tsv     clk_hi      7496     2.787    3.324   0.537   0.60      3.324   3.50
   latency_func_hi_ss_100C_1v60.tsv     clk_sys      375     2.041    2.403   0.362   0.50      2.403   3.00
   func_hi     ss_100C_1v60     0.329    0.329    0.493    0.494      0.566    0.566    0.543    0.543
   HANDOFF PASS: 0 problems
   signal pins 273, reached 273

Signoff-sdc-2 (compact-31 with release 2.0's constraints)
=========================================================

Release 2.1's trial layout was judged with release 2.0's SDC files and the locked limits, which count the ADC
budget from ``adc_clk`` at its pin. The check fails as it should:

.. code-block:: text

   FAIL  sdc          28 of 32 items passed, 668 s
           fail input_delay/func_hi: adc_i[0], adc_i[1], adc_i[2] and 18 more: [3.165, 8.79] ns against the pin edge at ss_100C_1v60 (min at most 0, max 
           fail output_delay/func_hi: adc_rate: [-3.165, 1.835] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 5)
           fail input_delay/func_lo: adc_i[0], adc_i[1], adc_i[2] and 18 more: [3.174, 17.24] ns against the pin edge at ss_100C_1v60 (min at most 0, max
           fail output_delay/func_lo: adc_rate: [-3.174, 9.326] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 12.5)

Signoff-compact-4 (compact-32, release 2.1)
===========================================

The run, with ``--record``, read the build folder itself and took 49 minutes at eight cores, beside ``.ci/run`` and
the hand-off views.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  frozen       3 of 3 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 597 s
   PASS  crossings    9 of 9 items passed, 706 s
   PASS  placement    4 of 4 items passed, 719 s
   PASS  lvs          12 of 12 items passed, 925 s
   PASS  grid         7 of 7 items passed, 1322 s
   PASS  bench        18 of 18 items passed, 1350 s
   PASS  parasitics   3 of 3 items passed, 1410 s
   PASS  electrical   28 of 28 items passed, 1410 s
   PASS  antenna      1 of 1 items passed, 1411 s
   PASS  slack        75 of 75 items passed, 1412 s
   PASS  corners      15 of 15 items passed, 1414 s
   PASS  routing      6 of 6 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  coverage     3 of 3 items passed, 2116 s
   PASS  macros       15 of 15 items passed, 2160 s
   PASS  power        6 of 6 items passed, 2194 s
   PASS  constrained  26 of 26 items passed, 2195 s
   PASS  clocks       24 of 24 items passed, 2195 s
   PASS  exceptions   3 of 3 items passed, 2196 s
   PASS  sdc          32 of 32 items passed, 2196 s
   PASS  ir           2 of 2 items passed, 2476 s
   PASS  rtl          7 of 7 items passed, 2519 s
           note: not a full proof: 411 of 23932 compare points rest on 20000 random cycles (u_canceller.unit[0].u_cmul
   PASS  gatesim      24 of 24 items passed, 2859 s
   PASS  mutants      2 of 2 items passed, 2909 s
           note: survivor 6 (all): rtl/rx_canceller.sv:150: u_canceller.waiting_q[0] inverted in 'waiting_valid ? wait
           note: survivor 10 (all): rtl/rx_sync.sv:13: u_apb_regs.u_acknowledge_sync.last_stage is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peppermint_rx-compact: 30 passed; not applicable: rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``: power 65.38 mW, setup 0.350 ns, hold 0.141 ns, 35,236 cells at
synthesis, cell area 530,730 um2, 2.40 m of wire. The report also gives an IR drop of 0.19% (3.48 mV) and lines and
branches covered at 98.6% and 97.6%. The two surviving mutants are those of release 2.0.

Signoff-release-11 (compact-32, release 2.1)
============================================

The release run, with ``--release``, on the same build folder, at seven cores beside signoff-clean-9:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS peppermint_rx-compact: 31 passed; not applicable: rebuilt, levels, faults

Signoff-clean-9 (compact-32 from a fresh clone)
===============================================

``make signoff`` in a fresh clone of 31b746e, with its build folder outside the project's, took 56 minutes beside
signoff-release-11. It rebuilt compact-32's DEF and netlist to the same SHA-256 (20f05066..., b755264a...), ended in
SIGNOFF PASS with 30 checks (no lock outside the project's folder), and the clock check, scan through every chain,
the reset X-check, the switch test with its four planted faults, the grid current check, the hand-off check with its
broken views and the pin-access trial with its broken trials passed:

.. code-block:: text

   SIGNOFF PASS peppermint_rx-compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   latency_func_hi_ss_100C_1v60.tsv     clk_sys      417     2.014    2.444   0.430   0.50      2.444   3.00
   scan shift: PASS, 7801 of 7801 scan flops on 8 chains, 1122 shift cycles, 98 spare flops off the chains
   HANDOFF PASS: 0 problems
   signal pins 273, reached 273

