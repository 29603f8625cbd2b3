=========
ECO trial
=========

The routed layout of route-5 met timing, so its ECO stage changed nothing:

.. code-block:: text

   eco: setup WNS 0.724, hold WNS 0.084 at both corners, from build/route
   eco: nothing to repair

To see the repair branch of ``flow/eco.tcl`` work before it is needed, run eco-trial forced a round with
``ECO_HOLD_FLOOR=0.2`` on the same database and the flow's own SPEF files, into a scratch folder. The round
removed the fill, repaired hold to the flow's margin of 0.1 ns at both corners with 86 hold buffers and 21 resized
cells, placed only the new and resized cells, routed the changed nets again and put the fill back. Detailed
routing ended with no violations after four passes, and the antenna check found none. The run took 20 s.

The first version of the round removed only the spacer cells. The kit's decaps are core cells, so they stayed and
counted as movable, and legalization moved fill cells up to 773 um and tore up the wires of 5,125 nets. The
round now removes the fill by its masters and locks every cell that kept its size while the new ones are placed.

The stage now runs two rounds, one in ``scan_shift`` at the fast corner and then one in ``func_hi`` at both
corners. The ``scan_shift`` round made the first real repair, on route-9 (``signoff_full.rst``): 28 hold buffers
and 11 port buffers, with detailed routing clean after three passes.

Not checked: a round from sign-off's own parasitics (``make eco ECO_PARASITICS=build/signoff/NAME/parasitics``),
since no sign-off run has failed on slack yet, and the timing of the trial's result, which was not kept.
