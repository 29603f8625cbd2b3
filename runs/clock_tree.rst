========================
Clock tree and its delay
========================

Runs cts-trial to cts-3 and route-7 to route-12 built the clock trees and decided the structure of
``flow/cts.tcl``. Figures are at ss_100C_1v60 in ``func_hi``, from the flow's own timing reports, with the
parasitics that the table gives. Insertion delay is the latest late arrival at a sink. Skew is the latest late
arrival less the earliest early arrival, so that the 5% derates count against it. The clock mux's own five flops are clocked at
the pins and are left out.

Trial tree
==========

The trial tree (cts-trial) was built by the tree builder on every sink of each test mux, the SRAM clock pins and
the monitor's clock gate included. It missed both insertion delays:

.. code-block:: text

   clk_hi   core test mux output at 0.949 to 1.049
   clk_hi   sram    11 sinks  latency 3.272 to 3.763, mean 3.517, spread 0.491
   clk_hi   tree  7396 sinks  latency 3.285 to 3.829, mean 3.527, spread 0.544
   clk_sys  sram     3 sinks  latency 2.880 to 3.291, mean 3.090, spread 0.412
   clk_sys  tree   353 sinks  latency 3.008 to 3.369, mean 3.190, spread 0.361

The path to the latest core register ran through nine cells after the test mux. Two of them carried the clock from
the mux at the north edge to the centre of the registers, and the clock gate hung on the second of them at 1.96 ns,
so that its 1,554 monitor registers got the gate's 0.5 ns and three more levels on top of the main tree. The
``clk_sys`` tree had ten levels for 356 sinks, because the builder balanced its 353 registers, which sit in two
groups near the die centre, against the three SRAMs in the corners. At the slow corner each ``clkbuf_16`` of the
tree took 0.36 to 0.50 ns. The 1 ns from the pins to the mux output is the mux's own and2, or2 and mux2 cells,
which the RTL fixes.

Changes
=======

Options of the tree builder alone (wider clusters, a longer buffer distance, buffers or inverters in the list)
left the latest core sink between 3.79 and 4.34 ns (cts-1). A tree built level by level in the flow, with wide fanout at each
level and the roots beside the mux (cts-2), came out at 2.94 to 4.13 ns, since single buffers then drove wires of
up to 0.44 pF across the die. The structure that was kept (cts-3) removes the causes one by one:

- The register trees are built first, without the SRAM pins and the clock gate, so that the builder balances the
  registers only. This took ``clk_sys`` from ten levels to seven.
- The tree cells are inverters with a ``clkbuf_16`` root. At 0.15 pF a ``clkinv_16`` switches in 0.22 ns and a
  ``clkbuf_16`` in 0.43 ns at the slow corner, so the long wires cost half as much.
- The clock gate takes its clock straight from the test mux and is placed beside it. Its own delay then stands
  in place of the register tree's root buffer, and its registers get a tree of their own.
- Each SRAM clock pin gets a copy of the register leaf nearest to it, fed from that leaf's input, so that it sees
  the same cells and polarity as the registers there. A macro more than 400 um from that leaf also gets a copy of
  the leaf's driver to carry the long wire. The SRAM branches no longer load the mux output, which had cost
  0.33 ns on every branch when they were driven from it.
- ``-max_skew`` was lowered from 0.3 to 0.15 ns in run route-5, after the port buffers of run route-4 added
  0.06 ns of skew (``runs/port_buffers.rst``).
- Nothing balanced the gated tree against the register tree, and after the despreader's RTL change the gated
  registers came 0.12 ns early and the core skew rose to 0.724 ns (route-7). The flow now measures the mean late
  arrival of both groups after the trees are built and puts the delay cell ahead of the gate that brings them
  nearest, a ``clkbuf_1`` in route-8, which left 0.006 ns between the means.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Core insertion
     - Core skew
     - ``clk_sys`` insertion
     - ``clk_sys`` skew
   * - cts-trial
     - placement
     - 3.829
     - 0.544
     - 3.369
     - 0.489
   * - cts-2
     - placement
     - 4.129
     - 1.434
     - 3.092
     - 0.942
   * - cts-3
     - placement
     - 3.224
     - 0.527
     - 2.104
     - 0.406
   * - route-5
     - extracted, max RC
     - 3.343
     - 0.575
     - 2.381
     - 0.445
   * - route-7
     - extracted, max RC
     - 3.371
     - 0.724
     - 2.303
     - 0.469
   * - route-8
     - extracted, max RC
     - 3.356
     - 0.552
     - 2.284
     - 0.450
   * - route-10
     - extracted, max RC
     - 3.360
     - 0.566
     - 2.566
     - 0.387
   * - route-12
     - extracted, max RC
     - 3.357
     - 0.567
     - 2.566
     - 0.388
   * - limit
     -
     - 3.5
     - 0.6
     - 3.0
     - 0.5

The ``clk_sys`` skew of cts-trial counts the SRAMs (2.880 to 3.369). The clock input buffers of route-9 put
0.3 ns on ``clk_sys``. With the flow's extraction the core tree of route-12 reaches its latest sink at 3.357 ns
from ``clk_hi`` and 3.337 ns from ``clk_lo`` at the slow corner, 1.86 ns at the typical one and 1.26 ns at the
fast one (``make clock-check``). The margins left are 0.14 ns of insertion and 0.033 ns of skew on the core tree
and 0.11 ns of skew on ``clk_sys``, all at the slow corner. The rising edge reaches the SRAMs with at least
5.49 ns of low phase at 80 MHz.
