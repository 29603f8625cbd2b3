=================
Integration notes
=================

``peppermint_rx`` is delivered to the chip top as one flat hard block on sky130hd, with its seven SRAM macros
inside. This page gives what the top needs to place, supply, clock, reset, connect and time it. It describes
release 2.0, the compact derivative for the next chip's slot, whose routed layout is compact-29. Every figure below
is compact-29's unless another layout is named. The block of the first chip, release 1.4, is described under
"Releases 1.x". The ports and registers are specified in *Peppermint-RX interface*, and the design in
*Peppermint-RX design*. The sign-off results of release 2.0, its sign-off timing, power and IR drop among them,
are given in the table of *Peppermint-RX*, section "Release 2.0".

Outline and pins
================

The die is 2,000 um wide and 1,800 um tall, with its origin at the lower left corner. The core is the bounding box
of the rows, x = 10.12 to 1,989.50 um and y = 10.88 to 1,787.04 um (1,979.38 um by 1,776.16 um). The outline and
the pins are frozen from compact-19 for the rest of release 2.0, as described below.

``u_energy_ram``, ``u_ring0`` and ``u_ring1`` stand in the north row, with the ADC and core clock pins in the gap
between the first two. ``u_ring2`` and ``u_ring3`` stand in the south row, and the south pins lie in the window
east of ``u_ring3``. ``u_coef_ram`` (west edge) and ``u_frame_ram`` (east edge) stand in the middle band above the
pass-through, whose pins lie at about y = 720 um. The floorplan is derived in *Floorplan of the compact slot*.

Every signal pin sits on the edge that *Peppermint-RX interface* gives for its port, on the layer and in the order
along its edge of releases 1.2 to 1.4. Only the positions moved with the slot. The position, layer and mode
budgets of each pin are listed in *Peppermint-RX pin order*, which ``make handoff`` generates from the routed
layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pin centres (um)
     - Ports
   * - north
     - met2
     - x = 521.41 to 543.49
     - ``clk_hi``, ``clk_lo``, ``adc_clk``, ``adc_rate``, ``adc_i[9:0]``, ``adc_q[9:0]``, ``adc_valid`` (25 pins),
       in the gap between ``u_energy_ram`` and ``u_ring0``
   * - south
     - met2
     - x = 1,482.81 to 1,578.49, with ``apb_paddr[1:0]`` at 1,957.53 and 1,958.45 and ``scan_in[7:0]`` at
       1,972.25 to 1,978.69
     - ``clk_sys``, ``clk_scan``, ``rst_core_n``, ``rst_sys_n``, the APB ports, ``irq``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (104 pins)
   * - west
     - met3
     - y = 661.30 to 778.26
     - ``dma_in_data[63:0]``, ``dma_in_ctrl[7:0]`` (72 pins)
   * - east
     - met3
     - y = 661.30 to 778.26
     - ``dma_out_data[63:0]``, ``dma_out_ctrl[7:0]`` (72 pins)

Signals inside the block are routed on met1 to met4, with clock nets on met3 and met4. The power grid uses met1
rails, met4 straps and met5 straps. The abstract obstructs li1 and met1 to met5 over the whole outline, so the top
routes nothing across the block. The sensor hub's DMA bus therefore goes through the block's own pass-through,
which enters on the west edge and leaves on the east edge at the same height.

Every input pin has a ``sky130_fd_sc_hd__diode_2`` on its net beside the pin, and the abstract gives each of the
156 input pins that diffusion area (0.4347 um2). The top's wire to an input can then be about 270 um of met3
before it reaches the antenna limit, where one gate alone allowed about 40 um. Outputs are driven by a buffer and
need no diode.

Frozen pins and outline
-----------------------

Release 2.0 keeps the pins, their order along each edge and the outline of compact-19 for the rest of the
release, so that a top placed against compact-19's abstract stays valid for every later layout of release 2.0.
Compact-19 passed the pin-access trial and the hand-off check. The floorplan has not changed since, so compact-29
has exactly the same pins, pin order, rows and outline. The ``[frozen]`` table of
``signoff/peppermint_rx-compact.toml`` compares every later layout with
``signoff/frozen/peppermint_rx-compact.pins.def``. That file holds the header, the die, the rows, the macro
``u_coef_ram.u_macro`` and the pins of the routed DEF of compact-19, and nothing else.

.. list-table::
   :header-rows: 1

   * - Item
     - Holds
   * - ``pins``
     - the layer and rectangle of each signal pin
   * - ``pin_order``
     - the edge of each signal pin and its place along that edge
   * - ``outline``
     - the die, and the core, which is the bounding box of the rows

The check compares the signal pins. The supply pins are the met5 straps, which the power grid makes into pins,
and the straps are held by ``make power-sources``, which fails when the feed points that it reads from the
layout's supply wires differ from the committed ones.
Sign-off refuses a start that holds no cell, so the file keeps one macro. Because the layout's other cells and
nets are missing from the start, the check's figures count nearly all of them as added or rerouted and carry no
meaning here.

``make frozen-start`` regenerates the file from ``build/final/peppermint_rx.def`` with ``scripts/frozen_pins.py``
into ``build/frozen/`` and fails when the result differs from the committed file. ``FROZEN_LAYOUT`` names the
layout in the file's header, compact-19 unless it is given, and the target fails when it is empty. Because the
file keeps only the die, the rows, one macro and the pins, a later layout with the same floorplan regenerates it
unchanged, and a layout with another floorplan gives another file and fails. On the build of compact-29,
``make frozen-start FROZEN_LAYOUT=compact-19`` passes, and the regenerated file equals the committed one.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, which feeds the cells' ``VPWR``, ``VPB``, ``VGND`` and ``VNB``
and the macros' ``vccd1`` and ``vssd1``. The top supply layer is met5, with horizontal straps 1.6 um wide that run
from the west edge to the east edge, 65 for each net at a pitch of 27.2 um. The ``VDD`` straps lie between
y = 38.08 um and 1,778.88 um and the ``VSS`` straps between y = 24.48 um and 1,765.28 um, at their centres. The
chip grid must join every strap at both ends, on the west and the east edge.

Static IR drop is analysed with each net held at its supply at both ends of every met5 strap, 130 feed points per
net on the straps' centre lines at x = 0 and x = 2,000 um, and nowhere else, with 3 mW added to each SRAM macro.
The feed points are listed in ``signoff/peppermint_rx-compact.sources.toml``, which ``make power-sources``
regenerates from the routed DEF and compares. On compact-29 the regenerated list equals the committed one. The
drop of compact-29 and the block's power are given in the table of *Peppermint-RX*, section "Release 2.0". They
are estimates, because the SRAM power comes from their typical Liberty and the added 3 mW. The limit of 3% is the
block's own share, and the drop in the top's grid and package comes on top of it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Use
   * - ``clk_hi``
     - 12.5 ns
     - radio PLL
     - core clock in high-rate mode
   * - ``clk_lo``
     - 31.25 ns
     - crystal, asynchronous to ``clk_hi``
     - core clock in low-rate mode, and after every core reset
   * - ``clk_sys``
     - 20.833 ns
     - system fabric, asynchronous to both
     - APB, register file, pass-through
   * - ``clk_scan``
     - 40 ns
     - test pin
     - scan shift only

The constraints take 3% of each period as setup uncertainty and 50 ps for hold. The core clock is built next to
the north clock pins by a glitch-free mux on ``clk_hi`` and ``clk_lo``, followed by a test mux for ``clk_scan``.
A second test mux does the same for ``clk_sys``. The flops of the glitch-free mux are clocked at the pins, ahead
of either tree.

Release 1.2 gates the clocks inside the block. Each register bank that loads under one strobe has a latch gate
with ``scan_en`` as its test enable, and each SRAM port has its own gate, enabled in the cycles in which the port
is selected; the port's read-data register stays on the ungated clock. Nothing of this reaches the ports: the
top sees the same clocks, and ``scan_en`` high opens every gate for shift.

Release 1.3 keeps every gate of release 1.2 and clones each bank gate once for each leaf of about ten
registers; the ungated registers hang on the same gate cell held open. The clock mux merges its two sides in NAND
gates, and each test mux is an inverting cell followed by a ``clkinv_16``, the root of its tree. The ports, the
clocks that the top sees and their relation to ``adc_clk`` are those of release 1.2.

Release 2.0 keeps that structure over the smaller slot. Its leaves are planned at 0.032 pF and split when they
read more than 0.034 pF, sizing slows no leaf gate past 0.47 ns at ss, and a leaf gate that is slower at full
drive is split. A leaf driver whose leaves see an edge slower than 0.20 ns is upsized. The ``clk_sys`` gates of the
SRAM ports are balanced with the leaves by the tree builder and sized toward the registers' mean arrival, with no
buffer ahead of them (*Clock tree and its delay*, section "Release 2.0: the compact slot"). The trees of
compact-29 were measured by ``make clock-check``, and every limit is met:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register after the pin
     - Skew
   * - core
     - 3.324 ns from ``clk_hi`` and 3.343 ns from ``clk_lo`` at ss_100C_1v60, 1.801 ns and 1.813 ns at
       tt_025C_1v80, 1.192 ns and 1.201 ns at ff_n40C_1v95
     - 0.537 ns from ``clk_hi`` and 0.538 ns from ``clk_lo`` at ss, 0.294 ns and 0.295 ns at tt, 0.203 ns at ff
   * - ``clk_sys``
     - 2.403 ns at ss_100C_1v60, 1.293 ns at tt_025C_1v80, 0.862 ns at ff_n40C_1v95
     - 0.362 ns at ss, 0.194 ns at tt, 0.139 ns at ff
   * - core in scan shift, from ``clk_scan``
     - 5.381 ns at ss_100C_1v60, 2.900 ns at tt_025C_1v80, 1.905 ns at ff_n40C_1v95
     - 0.732 ns at ss, 0.398 ns at tt, 0.270 ns at ff (no limit applies)

Starting and stopping the core clocks
-------------------------------------

After ``rst_core_n`` is released the core runs on ``clk_lo``, so ``clk_lo`` must be running at that time. The core
clock starts within 4 ``clk_lo`` periods (125 ns) of the release and the core logic leaves reset 2 core cycles
later. The rate-switch test measured a restart of 74.8 ns on the routed netlist of compact-29, as on release
1.x's (*Rate-switch test*).

Firmware moves the core between the two clocks by writing ``RATE_SEL``. The write holds ``apb_pready`` low until
``STATUS`` shows the selected clock running. The core clock, and with it ``adc_clk``, then stops low from the last
rising edge of the old clock until the new side is enabled, for at most 4 periods of the old clock and 4 of the
new (175 ns). No high or low phase is shorter than 6.25 ns. Each side of the mux turns its enable off on its own
clock, so the old clock must keep running until the switch has completed. Firmware stops the PLL only after
``STATUS.LO`` is 1.

If the selected clock does not start within 256 ``clk_sys`` cycles (5.33 us), the ``RATE_SEL`` write ends with
``PSLVERR`` and sets ``IRQ_STATUS.TIMEOUT``. ``SEL`` keeps the written value, and the switch completes when that
clock starts. A core register write made during a switch waits and is not lost.

If ``clk_hi`` stops while it drives the core, high or low, the core clock stays stopped until ``clk_hi`` runs
again or ``rst_core_n`` is asserted. The core reset clears the mux's enable flops asynchronously, so a clock
stopped high cannot hold the core clock, and the core restarts on ``clk_lo``. The rate-switch test stops ``clk_hi``
high, pulses both resets at their minimum length and sees the core restart and stay on ``clk_lo``.

Resets
======

Both resets are active low, may be asserted at any time, and are released through a two-flop synchronizer on
every clock that they feed. Each may be used alone. ``rst_core_n`` reaches the ``clk_sys`` side of the core through a
synchronizer that asserts it too, at the second ``clk_sys`` rising edge, so ``clk_sys`` must run while
``rst_core_n`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
     - Alone, it clears
     - Alone, it keeps
   * - ``rst_core_n``
     - 62.5 ns (two ``clk_lo`` periods, three ``clk_sys`` periods)
     - the core domain, the clock mux, ``RATE_SEL``, both frame pointers (every stored frame is dropped), the
       ``clk_sys`` side of the core handshakes
     - ``IRQ_STATUS``, ``IRQ_ENABLE``, the memory contents, the pass-through
   * - ``rst_sys_n``
     - 41.7 ns (two ``clk_sys`` periods)
     - the APB slave, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``, the request of a core access in flight
     - ``RATE_SEL``, the frame pointers, the core domain and its reception, the pass-through

While the ``clk_sys`` domain is in reset ``apb_pready`` stays low, and an access in the first cycle after the
release is served. While the core is in reset a core register access ends with ``PSLVERR`` and reads 0, while
the memory windows are still served. In test mode the synchronizers are bypassed and both reset ports reach
the flops directly.

The constraints bound each reset from its port to every clock that it reaches at that clock's period, without a
hold check. *Peppermint-RX pin order* marks both resets as asynchronous.

ADC interface
=============

``adc_clk`` is the core clock, buffered to the north edge. The ADC must launch ``adc_i``, ``adc_q`` and
``adc_valid`` on the rising edge of ``adc_clk``, and the block captures them on the rising edge of the core clock.
The ADC sends one strobe every 5 ``adc_clk`` cycles while ``adc_rate`` is 1 and every 4 while it is 0, each one
core cycle wide. It samples ``adc_rate`` on the rising edge of ``adc_clk``. ``adc_rate`` changes only on the first
edge after a rate switch, and the ADC sends nothing while ``adc_clk`` is stopped.

The ADC inputs must arrive within 45% of the core period, and the wire to the ADC and its setup time on
``adc_rate`` may take 40% of it. Both are counted from the rising edge of ``adc_clk`` at its pin, and each input
may change as early as that edge. ``adc_clk`` leaves the tree ahead of the port registers, so the inputs carry
enough delay inside the block to hold past the registers' later edge. The constraints make ``adc_clk`` a generated
clock on its port in every mode and refer the ADC ports to it.

System ports
============

The pass-through has two ``clk_sys`` flop stages, which are the two stages that the top-level pipeline plan puts on
the sensor hub's bus. Both stand at the east end of the DMA band (x = 1,762 to 1,876 um, y = 645 to 781 um),
above the APB window. ``dma_out_data`` and ``dma_out_ctrl`` equal ``dma_in_data`` and ``dma_in_ctrl`` two
``clk_sys`` rising edges earlier. Neither stage has a reset, so the bus keeps forwarding through both resets, and
its outputs are unknown after power-up until two ``clk_sys`` edges have passed.

The APB3 slave runs on ``clk_sys`` and has variable wait states. ``irq`` is a level, registered on ``clk_sys``,
and takes the budget of the APB read data. ``apb_paddr[1:0]`` are ignored.

Port budgets
============

Every budget below is the external delay that the constraints set with ``-max``. The ADC ports count from
``adc_clk`` at its pin, and the others from the mean clock arrival at their port registers. Every minimum external
delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - ``adc_clk``
     - 45% of the period (5.625 ns at 80 MHz, 14.0625 ns at 32 MHz)
     -
   * - ``adc_rate``
     - ``adc_clk``
     -
     - 40% of the period (5 ns at 80 MHz, 12.5 ns at 32 MHz)
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - ``clk_sys``
     - 10.4 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``clk_sys``
     -
     - 9.4 ns
   * - ``dma_in_data``, ``dma_in_ctrl``
     - ``clk_sys``
     - 11.5 ns
     -
   * - ``dma_out_data``, ``dma_out_ctrl``
     - ``clk_sys``
     -
     - 8.3 ns
   * - ``scan_en``, ``scan_in[6:0]`` in the functional modes
     - core
     - 4 ns
     -
   * - ``scan_in[7]`` in the functional modes
     - ``clk_sys``
     - 4 ns
     -
   * - every data port in scan shift
     - ``clk_scan`` at the test mux of its tree
     - 12 ns
     - 12 ns

Test
====

``test_mode`` is static. When it is high, both test muxes select ``clk_scan`` and the reset synchronizers are
bypassed. ``scan_en`` selects the shift path of every scan flop and holds the clock gates open. In the functional
modes the chip's test controller holds ``scan_en`` and ``scan_in`` static, and they are still timed at 4 ns so that
the shift paths keep their hold repair. ``scan_out`` is driven low outside test mode.

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` at 25 MHz. Chains 0 to 6 are on the core tree and chain 7
is on the ``clk_sys`` tree, so no chain crosses between the trees. The flops of the glitch-free clock mux are on no
chain. The chains are stitched by location, so the split between chains 0 to 6 can move by one flop when the
layout is built again. The 100 spare flops are on no chain. ``scripts/scan_shift.py`` (``make scan-test``) traced
and shifted every chain of the routed netlist of compact-29, through the gate copies, and passed, with 7,757 of
7,757 scan flops on chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Flops per chain
   * - 0, 1, 2, 4, 5
     - core
     - 1,057
   * - 3, 6
     - core
     - 1,058
   * - 7
     - ``clk_sys``
     - 356

The three flops of ``FRAME_LEVEL`` are on chain 7. The tester drives every input and strobes every output 12 ns
after the scan clock. Only scan shift is timed (``scan_en`` held at 1), so scan capture has no constraints.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the routed database. Corners are ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``peppermint_rx.odb``
     - routed database, a copy of the final one
   * - ``peppermint_rx.def``
     - routed DEF, a copy of the final one
   * - ``peppermint_rx.gds``
     - layout with the kit's cells and the SRAM layouts merged, a copy of the final one
   * - ``peppermint_rx.lef``
     - abstract
   * - ``peppermint_rx.v``
     - flat netlist of the routed block
   * - ``peppermint_rx_supply.v``
     - flat netlist with supply connections and the physical-only cells, for chip LVS
   * - ``peppermint_rx_ss_100C_1v60.spef``, ``peppermint_rx_tt_025C_1v80.spef``, ``peppermint_rx_ff_n40C_1v95.spef``
     - parasitics of one corner, from the flow's extraction
   * - ``peppermint_rx_func_hi_ss_100C_1v60.sdc`` and the eight others of
       ``peppermint_rx_{func_hi,func_lo,scan_shift}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.sdc``
     - constraints of one mode at one corner, standing alone
   * - ``peppermint_rx_func_hi_ss_100C_1v60.lib`` and the five others of
       ``peppermint_rx_{func_hi,func_lo}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib``
     - timing view of one mode at one corner
   * - ``pin_order.rst``
     - the pin order, which must equal *Peppermint-RX pin order*

Layout, abstract and netlist
----------------------------

The database has schema revision 0.139, which OpenROAD 26Q2 (schema 0.129) refuses to read, so a top flow on
OpenROAD reads the DEF. The GDS also carries every pin shape of the top cell on the metal's drawing datatype, so
that wires of the top meet them. The abstract has the pin shapes of the signal ports and the met5 straps of ``VDD``
and ``VSS`` as pins, and obstructs li1 and met1 to met5 over the whole outline. A top can reach each signal pin
only on the pin's own layer from outside the outline. ``make pin-access`` places the abstract in a trial top
50 um larger on each side and routes one net from the top's edge to every signal pin. On compact-29 the router
reached all 273 pins with no violation and no net over the antenna limits, as it did on the released layouts of
releases 1.1 to 1.3 (*Pin access of the abstract*):

.. code-block:: text

   side   layer  pins  reached
   east   met3     72       72
   north  met2     25       25
   south  met2    104      104
   west   met3     72       72
   signal pins 273, reached 273
   router violations 0

``make pin-access-test`` breaks the trial in three ways (two pins 0.09 um apart, a wire taken out, a wire that stops
1 um short of the block), and on compact-29 the check failed on each.

The pins are the minimum area of their layer, and the met2 pins are 0.485 um deep, so a top's pin placement by
centre can leave them off the 5 nm grid.

``peppermint_rx.v`` lists the fill and tap cells without connections. ``peppermint_rx_supply.v`` is the netlist
for chip LVS, written in the same session from the routed database. It has the signal ports of ``peppermint_rx.v``
and the supply ports ``VDD`` and ``VSS``, and it contains every instance of the routed DEF whose cell has supply
pins in its LEF. The physical-only cells are therefore included: tap cells, fill cells, decap cells and antenna
diodes. The spare cells are in both netlists, with their inputs on their tie cells and their outputs open
(*Changes with the spare cells*). Every standard cell has ``VPWR`` and ``VPB`` on ``VDD`` and ``VGND`` and
``VNB`` on ``VSS`` (a tap cell has ``VPWR`` and ``VGND`` only), and every SRAM macro has ``vccd1`` on ``VDD`` and
``vssd1`` on ``VSS``. For compact-29 it holds 184,112 instances: 45,902 logic, spare and clock cells, 86,146
decaps, 173 antenna diodes, 22,107 tap cells, 29,777 fill cells and the 7 macros.

Timing views
------------

Each Liberty view is a library named like its file, such as ``peppermint_rx_func_hi_ss_100C_1v60``, with one
cell, ``peppermint_rx``. Each was written in a session of its own with only its corner loaded, from the hand-off
constraints of its mode and corner without the driving cells and with the corner's SPEF. The views differ from the
block's own constraints as follows:

- The ``func_hi`` views hold ``test_mode`` at 0 and the clock mux on ``clk_hi``, and time the ADC ports against
  ``clk_hi``. The ``func_lo`` views do the same with ``clk_lo``. There is no view of scan shift.
- ``clk_scan``, ``test_mode``, ``scan_out[7:0]`` and ``apb_paddr[1:0]`` have no data arcs.
- ``clk_hi``, ``clk_lo`` and ``clk_sys`` carry only pulse-width, minimum-period and clock-tree delay entries, and
  serve as the related pins of the other ports' arcs. ``adc_clk`` has a combinational arc from the core clock.
- The model writer leaves out exceptions given with ``-to``. The maximum-delay bounds on the clock crossings and on
  the resets are therefore missing, and the views may be tighter than the block's constraints on those paths.
- The resets have setup-type arcs only, with no hold or removal arcs.
- No driving cell is counted into the arcs. The top's own drivers apply.
- The 5% on-chip variation derate is inside the setup and hold check arcs, not in the delay arcs.

Constraints
-----------

The timer wrote each mode's constraints back out after reading them on the routed database at each corner, so the
files source nothing. They hold the clocks, case analysis, derates, driving cells, loads and exceptions of the
mode. Each port budget refers to the clock pin of one reference register, the port register whose arrival lies
nearest the mean at that corner. The register differs between corners, and one corner's register stood 50 ps off
the mean arrival at another, so each corner has a file of its own. Because they name internal pins and
instances, the files fit only the block's own flat netlist (``peppermint_rx.v``). The sources in ``constraints/``
read a helper of the sign-off command and serve the block's own flow.

Checks on the views
-------------------

``make handoff`` compares ``pin_order.rst`` with *Peppermint-RX pin order* and runs ``scripts/check_handoff.py``,
which reads the views back and fails on any of these:

- a netlist port without a pin in the abstract on the edge that *Peppermint-RX interface* gives, or an abstract
  without a power or a ground pin,
- a supply netlist without the ``VDD`` and ``VSS`` ports, without an instance of the routed DEF whose cell has
  supply pins in the cell or SRAM LEF, with another cell or instance count than the DEF, or with a supply pin that
  is not connected to the net its LEF use gives (power on ``VDD``, ground on ``VSS``),
- a Liberty view with another library name, voltage or temperature than its corner's, a missing port, a port
  without arcs that has no listed reason, ADC ports timed against another clock than the mode's core clock, or
  mean clock-to-output delays that do not rise from ff to tt to ss,
- constraints that read another file or define no clock,
- constraints that, timed again on the routed layout at their corner, give a setup or hold WNS more than 5 ps away
  from the flow's own report of that mode and corner, an unconstrained endpoint, or other slew, capacitance and
  fanout counts than the flow's.

Where the sign-off report belongs to the same DEF, the hand-off constraints are timed once more on the
parasitics that sign-off extracted from the layout, and each setup and hold WNS must lie within 0.25 ns of
sign-off's. The comparison is made on sign-off's parasitics because the flow's extraction differs from sign-off's
(see Known limits). The check then fails if that timing is missing. ``make handoff-test`` breaks the views on
purpose and expects the check to fail on each.

On compact-29 ``make handoff`` ended in HANDOFF PASS, and ``make handoff-test`` saw the check fail on each of its
nine broken views. No sign-off report of compact-29 existed at that time, so the comparison on sign-off's
parasitics was not made.

Known limits
============

- The SRAM macros have a typical Liberty view only. The constraints derate their cell delays by 10% each way
  (0.90 early, 1.10 late) in place of the missing slow and fast corners. Every slack through a macro, the timing
  views' arcs that pass through one, the power and the IR drop are therefore estimates.
- The macros' Liberty sets a 0.04 ns slew limit on their address and mask pins that no cell meets. The flow reads
  a copy without that limit and holds the whole block to 0.75 ns instead. A flat top-level timing run with the
  kit's own macro views would report those pins.
- The SPEF files and the timing views come from the flow's extraction, which differs from sign-off's. The two
  have not yet been compared on compact-29. On release 1.x's route-23 at ss_100C_1v60 the flow's SPEF held
  494.3 pF of wire and coupling capacitance and sign-off's 456.2 pF, while sign-off's had 4% more wire
  resistance. On the flow's parasitics the slack of single endpoints at ss_100C_1v60 lay between 0.44 ns below
  and 0.25 ns above sign-off's in the functional modes and up to 0.64 ns below it in scan shift. At tt_025C_1v80
  and ff_n40C_1v95 it lay within 0.31 ns. The views are therefore mostly pessimistic against sign-off, but at ss a
  hold slack can read up to 0.25 ns better and a setup slack 0.14 ns better, and at ff a hold slack 0.06 ns
  better. The largest difference on a mode's worst path, 0.32 ns on route-22 at the enable of ``u_frame_ram``'s
  port 1 clock gate from ``apb_psel``, was 0.28 ns of extraction and 0.04 ns of the APB budgets' reference
  register.
- The reference register of each port budget is chosen when the constraints are read, before the parasitics,
  so it can differ from the register that sign-off chooses. On route-22 the APB budgets started 0.044 ns later
  at sign-off.
- The IR analysis and the current density check hold every feed point at the ideal supply and do not cover a top
  that joins a strap at one edge only. The current limits of the technology LEF hold at 90 C, while the slow
  corner is at 100 C.
- The block carries no metal fill, so the kit's density rules were not checked.
- The rate-switch test ran on the routed netlist with zero cell and wire delay and no jitter on either source.
  The glitches and delays of the clock mux are left to timing analysis.
- At the slow corner on compact-29 the core tree has 0.062 ns of skew margin and 0.157 ns of insertion margin
  (from ``clk_lo``), and the ``clk_sys`` tree 0.138 ns of skew margin.

Releases 1.x
============

The first chip carries release 1.4, layout change-5 (route-37 with the metal-only change of ``FRAME_LEVEL``).
That block keeps its own outline, 2,622.92 um by 1,849.60 um, its pins and their order (frozen from route-23), and
its own views. They are built from release 1.4's commit, 7d863ff, in a fresh clone, as *Peppermint-RX*, section
Releases, describes, and a further change to the first chip's block starts from that commit. No view of release
2.0 fits the first chip's slot, and no view of release 1.x fits the new one.

Release 2.0 has the function of release 1.4, with ``FRAME_LEVEL`` in ``IRQ_ENABLE`` bits 10:8 (*Peppermint-RX
interface*, section "Frames and interrupt") at the same reset value, so firmware written for release 1.3 or 1.4
runs unchanged. In release 1.4 the field was built on spare cells, and its three flops were on no scan chain.
Release 2.0 synthesizes it from the RTL with the rest of the block, so its flops are on chain 7 and every layer of
the layout is new.
