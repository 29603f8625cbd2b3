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

Route-23
========

Run frozen-1 checked the copied build of route-23 (SHA-256 of the netlist ``b751251fcd8fbedc``...)::

   signoff run signoff/peppermint_rx.toml --only frozen -j 4 -v --out build/signoff/frozen

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 36 s

The check compares the signal pins. The supply pins are the met5 straps at the block's edge, which
``make power-sources`` holds against ``signoff/peppermint_rx.sources.toml``. ``make frozen-start`` passed on
route-23 and failed on a copy of its DEF with ``adc_i[0]`` moved by one met2 track, on a DEF cut short in its PINS
section and on a missing DEF.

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
