========================================
Frozen pins and outline against route-23
========================================

Release 1.3 must keep the pin shapes, the pin order and the outline of route-23, the layout of release 1.2, so the
main sign-off configuration has a ``[frozen]`` table with ``keep = ["pins", "pin_order", "outline"]``. Its start,
``signoff/frozen/peppermint_rx.pins.def``, is taken from the routed DEF of route-23 by ``scripts/frozen_pins.py``
(``make frozen-start``). The full DEF is 83 MB, and the start is 183 kB. What the check holds for a top is given in
*Integration notes*, section Frozen pins and outline.

Start without cells
===================

The first start held the header, the die, the rows and the PINS section only, and was tried on route-19's DEF.
Sign-off read it with all 275 pins and the layout's die and core, and then refused it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 33 s
           error run: build/signoff/scratch_r19/frozen/start.v holds no cell in peppermint_rx

The check writes a netlist of the start and refuses one without cells. One component line was added, the macro
``u_coef_ram.u_macro`` with its fixed place, and the same start then passed on route-19. One cell is the least
that the check accepts, and a macro is placed by the floorplan, which release 1.3 keeps. With a single cell in the
start, the figures count the layout's other cells and nets as added and rerouted (``cells_added=47690``,
``nets_rerouted=50852`` on route-23), so they are not read.

Route-23 and broken copies
==========================

The check ran on the copied build of route-23 (SHA-256 of the netlist ``b751251fcd8fbedc``...) and on copies of
its DEF, each changed in one way under ``build/``, with ``-D build=FOLDER``::

   signoff run signoff/peppermint_rx.toml --only frozen -j 4 -v --out build/signoff/frozen
   signoff run signoff/peppermint_rx.toml --only frozen -j 4 -v -D build=build/frozen_bad/moved --out build/signoff/frozen_moved

.. list-table::
   :header-rows: 1

   * - Layout
     - pins
     - pin_order
     - outline
     - Verdict
   * - route-23
     - pass
     - pass
     - pass
     - SIGNOFF PARTIAL, frozen passed
   * - ``adc_i[0]`` moved by one met2 track (0.46 um east), order kept
     - fail, 1 change
     - pass
     - pass
     - SIGNOFF FAIL
   * - ``adc_i[4]`` and ``adc_i[5]`` swapped
     - fail, 2 changes
     - fail, 3 changes
     - pass
     - SIGNOFF FAIL
   * - die one site (0.46 um) wider on the east
     - pass
     - pass
     - fail, die
     - SIGNOFF FAIL
   * - top row (``ROW_671``) removed
     - pass
     - pass
     - fail, core
     - SIGNOFF FAIL
   * - route-19, the layout of release 1.1
     - fail, 173 changes
     - fail, 170 changes
     - pass
     - SIGNOFF FAIL
   * - ``VDD`` pin moved down by 3.4 um
     - pass
     - pass
     - pass
     - SIGNOFF PARTIAL, frozen passed

Lines from the reports:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 36 s
   fail pins: 1 changes: adc_i[0] (was met2 591.26 1849.115 591.4 1849.6, is met2 591.72 1849.115 591.86 1849.6)
   fail pin_order: 3 changes: adc_i[4] (was top edge after adc_clk, is top edge after adc_i[5]), adc_i[5] (was ...
   fail outline: 1 changes: die (was 0.0 0.0 2622.92 1849.6, is 0.0 0.0 2623.38 1849.6)
   fail outline: 1 changes: core (was 10.12 10.88 2612.8 1838.72, is 10.12 10.88 2612.8 1836.0)

The check compares signal pins only, so the moved ``VDD`` pin passed. The straps that form the supply pins are
held by ``make power-sources``, which failed on a copy with one ``VDD`` met5 stripe moved down by 3.4 um and
passed on route-23. ``make frozen-start`` passed on route-23 and failed on the copy with the moved pin, on a DEF
cut short in its PINS section and on a missing DEF.

Spare trial
===========

The spare trial's configuration included the main one, and two ``[frozen]`` tables can't be combined
(``frozen.start is already set, to another value, by an included file``). It now includes the limits and names
the layout and the macro views itself. ``make spare-trial`` on route-23 passed as before: 5 of 5 items, no cell
added, removed, resized or moved, two nets rerouted.

Not run
=======

No full sign-off ran with the new table, so the record in ``runs/signoff.csv`` holds no figure of the frozen check
yet. CI's sign-off runs still read the configuration. ``signoff validate`` passed on both configurations,
``make early-check`` passed its four checks on route-23's placed design, and ``make bench SIGNOFF_CORES=4`` passed
design, bench, coverage and mutants in 26 minutes. The clone that ran them had no locked files beside it, so the
lock check had nothing to compare, and none of the files changed here is locked.
