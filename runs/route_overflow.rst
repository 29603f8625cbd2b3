=========================
Global route and overflow
=========================

Runs route-1 to route-3 routed the clocked design of run cts-3 on met1 to met4 and decided the layer adjustments
in ``flow/settings.tcl``. An adjustment takes that share of each layer's tracks away from the global router, to
leave room for detailed routing.

Route-1 used 0.45, 0.35, 0.15 and 0.15 on met1 to met4. The global route ended with 241 gcell edges over their
reduced capacity, by 265 tracks. The edges left after the router's extra rounds lay in the canceller's logic west
of the die centre, near (575, 860) um, where the nets of its multipliers cross. The run then stopped at the fill cells, because cells placed against the padded
``conb_1`` failed the legality check. The padding is now set to zero before the fill is placed.

Lower adjustments shrank the overflow without ending it, and detailed routing was clean at each of them:

.. list-table::
   :header-rows: 1

   * - Run
     - met1, met2, met3, met4
     - Edges over capacity
     - Tracks over
     - Detailed route violations
   * - route-1
     - 0.45, 0.35, 0.15, 0.15
     - 241
     - 265
     - not reached
   * - route-2
     - 0.3, 0.25, 0.1, 0.1
     - 5
     - 6
     - 0
   * - trial
     - 0.2, 0.2, 0.1, 0.1
     - 2
     - 2
     - not run
   * - trial
     - 0.15, 0.15, 0.05, 0.05
     - 1
     - 1
     - not run
   * - route-3
     - 0, 0, 0, 0
     - 0
     - 0
     - 0

Padding every cell by one site before the global route (a trial with 0.3, 0.25, 0.1 and 0.1) left six edges
over, so the hot spot comes from the nets that cross it, not from packed cells. The flow keeps every track
(route-3 and every later run), and ``make route`` fails if any gcell edge is over its capacity. The detailed route
then had no violations. The antenna repair on the global routes, with its 30% margin, put in 68 jumpers and 8
diodes, and the antenna check after detailed routing found none.

The global router's own estimate still puts 0.2% of the die above what detailed routing can fill, with the
tightest window at 114% near (1270, 455) um. That is not an overflow, and the detailed route proves it, but it is
the place to watch if the canceller grows.
