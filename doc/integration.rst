=================
Integration notes
=================

``peppermint_rx`` is delivered to the chip top as one flat hard block on sky130hd, with its seven SRAM macros
inside. This page gives what the top needs to place, supply, clock, reset, connect and time it. The ports and
registers are specified in *Peppermint-RX interface*, and the design in *Peppermint-RX design*. The block is not
signed off yet, for the reason given in *Peppermint-RX*, section Status.

Outline and pins
================

The die is 2,622.92 um wide and 1,849.60 um tall, with its origin at the lower left corner. The outline was fixed
at RTL freeze and does not move with later changes. The core is 2,602.7 um by 1,827.8 um inside a 10 um margin.

Every signal pin sits on the edge that *Peppermint-RX interface* gives for its port. The position, layer and
mode budgets of each pin are listed in *Peppermint-RX pin order*, which ``make handoff`` generates from the routed
layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pin centres (um)
     - Ports
   * - north
     - met2
     - x = 577.53 to 599.61
     - ``clk_hi``, ``clk_lo``, ``adc_clk``, ``adc_rate``, ``adc_i[9:0]``, ``adc_q[9:0]``, ``adc_valid`` (25 pins),
       in the gap between ``u_energy_ram`` and ``u_ring0``
   * - south
     - met2
     - x = 1,304.33 to 1,390.81, with ``apb_paddr[1:0]`` at 1,837.93 and 1,838.85 and ``scan_in[7:0]`` at
       1,852.65 to 1,859.09
     - ``clk_sys``, ``clk_scan``, ``rst_core_n``, ``rst_sys_n``, the APB ports, ``irq``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (104 pins)
   * - west
     - met3
     - y = 789.14 to 952.34
     - ``dma_in_data[63:0]``, ``dma_in_ctrl[7:0]`` (72 pins)
   * - east
     - met3
     - y = 789.14 to 950.98
     - ``dma_out_data[63:0]``, ``dma_out_ctrl[7:0]`` (72 pins)

Signals inside the block are routed on met1 to met4, with clock nets on met3 and met4. The power grid uses met1
rails, met4 straps and met5 straps. The abstract obstructs li1 and met1 to met5 over the whole outline, so the top
routes nothing across the block. The sensor hub's DMA bus therefore goes through the block's own pass-through,
which enters on the west edge and leaves on the east edge at the same height.

Every input pin has a ``sky130_fd_sc_hd__diode_2`` on its net beside the pin, and the abstract gives each input
pin that diffusion area (0.4347 um2). The top's wire to an input can then be about 270 um of met3 before it
reaches the antenna limit, where one gate alone allowed about 40 um. Outputs are driven by a buffer and need no
diode.

Frozen pins and outline
-----------------------

Release 1.3 rebuilds the clock tree and the clock mux, and keeps the pins, their order and the outline of release
1.2 (layout route-23), so that a top placed against release 1.2 stays valid. Sign-off's frozen check compares
every later layout with ``signoff/frozen/peppermint_rx.pins.def``. That file holds the header, the die, the rows,
the macro ``u_coef_ram.u_macro`` and the pins of the routed DEF of route-23, and nothing else.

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
into ``build/frozen/`` and fails when the result differs from the committed file. It must be run on a build of
route-23 (commit f6d39c7). A file regenerated from a later layout would freeze that layout instead of release 1.2.
On route-23 the check passed all three items (*Frozen pins and outline against route-23*), and on route-37 it
passed in signoff-full-15.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, which feeds the cells' ``VPWR``, ``VPB``, ``VGND`` and ``VNB``
and the macros' ``vccd1`` and ``vssd1``. The top supply layer is met5, with horizontal straps 1.6 um wide that run
from the west edge to the east edge, 67 for each net at a pitch of 27.2 um. The ``VDD`` straps lie between
y = 38.08 um and 1,833.28 um and the ``VSS`` straps between y = 24.48 um and 1,819.68 um, at their centres. The
chip grid must join every strap at both ends, on the west and the east edge.

Static IR drop was analysed with each net held at its supply at both ends of every strap, 134 feed points per
net on the straps' centre lines at the two edges, and nowhere else. At the workload's 109.1 mW at tt_025C_1v80,
with 3 mW added to each SRAM macro, run signoff-full-8 on layout route-15 gave a worst drop of 5.54 mV (0.31%) on
``VDD`` and 5.50 mV (0.31%) on ``VSS``, both near x = 956 um, y = 749 um. The block therefore uses about a
tenth of its 3% per rail (10.3%). The figures are estimates, because the SRAM power comes from their typical
Liberty and the added 3 mW. The limit of 3% is the block's own share, and the drop in the top's grid and package
comes on top of it. The run is described in *Static IR drop at the strap end feeds*.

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

The trees were measured by ``make clock-check`` on route-37, the layout of release 1.3, as recorded in *Clock tree
and its delay*. Every limit is met:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register after the pin
     - Skew
   * - core
     - 3.095 ns from ``clk_hi`` and 3.127 ns from ``clk_lo`` at ss_100C_1v60, 1.71 ns at tt_025C_1v80, 1.15 ns at
       ff_n40C_1v95
     - 0.571 ns from ``clk_hi`` and 0.574 ns from ``clk_lo`` at ss, 0.334 ns at tt, 0.236 ns at ff
   * - ``clk_sys``
     - 2.015 ns at ss_100C_1v60, 0.714 ns at ff_n40C_1v95
     - 0.395 ns at ss, 0.155 ns at ff
   * - core in scan shift, from ``clk_scan``
     - 5.845 ns at ss_100C_1v60, 2.060 ns at ff_n40C_1v95
     - 0.832 ns at ss, 0.324 ns at ff (no limit applies)

Starting and stopping the core clocks
-------------------------------------

After ``rst_core_n`` is released the core runs on ``clk_lo``, so ``clk_lo`` must be running at that time. The core
clock starts within 4 ``clk_lo`` periods (125 ns) of the release and the core logic leaves reset 2 core cycles
later. The rate-switch test measured a restart of 74.8 ns on the routed netlist (*Rate-switch test*).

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
every clock that they feed. Each may be used alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
     - Alone, it clears
     - Alone, it keeps
   * - ``rst_core_n``
     - 62.5 ns (two ``clk_lo`` periods)
     - the core domain, the clock mux, ``RATE_SEL``, both frame pointers (every stored frame is dropped), the
       ``clk_sys`` side of the core handshakes
     - ``IRQ_STATUS``, ``IRQ_ENABLE``, the memory contents, the pass-through
   * - ``rst_sys_n``
     - 41.7 ns (two ``clk_sys`` periods)
     - the APB slave, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``, the request of a core access in flight
     - ``RATE_SEL``, the frame pointers, the core domain and its reception, the pass-through

While the ``clk_sys`` domain is in reset ``apb_pready`` stays low, and an access in the first cycle after the
release is served. While the core is in reset a core register access ends at once with ``PSLVERR`` and reads 0,
while the memory windows are still served. In test mode the synchronizers are bypassed and both reset ports reach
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
``adc_rate`` may take 40% of it. Both are counted from the mean clock arrival at the block's port registers, whose
skew was 0.292 ns at ss in signoff-full-12 (0.099 ns in release 1.0). The constraints make ``adc_clk`` a generated clock on its port in every mode.

System ports
============

The pass-through has two ``clk_sys`` flop stages, which are the two stages that the top-level pipeline plan puts on
the sensor hub's bus. Both stand near the centre of the band between the macro rows. ``dma_out_data`` and
``dma_out_ctrl`` equal ``dma_in_data`` and ``dma_in_ctrl`` two ``clk_sys`` rising edges earlier. Neither stage has
a reset, so the bus keeps forwarding through both resets, and its outputs are unknown after power-up until two
``clk_sys`` edges have passed.

The APB3 slave runs on ``clk_sys`` and has variable wait states. ``irq`` is a level, registered on ``clk_sys``,
and takes the budget of the APB read data. ``apb_paddr[1:0]`` are ignored.

Port budgets
============

Every budget below is the external delay that the constraints set with ``-max``, counted from the mean clock
arrival at the port registers. Every minimum external delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - core
     - 45% of the period (5.625 ns at 80 MHz, 14.0625 ns at 32 MHz)
     -
   * - ``adc_rate``
     - core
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
layout is built again. The 94 spare flops are on no chain. ``scripts/scan_shift.py`` traced and shifted every
chain of the routed netlist of route-37, through the gate copies (``make own-checks``), and passed, with 7,754 of
7,754 scan flops on chains:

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
     - 353

The tester drives every input and strobes every output 12 ns after the scan clock. Only scan shift is timed
(``scan_en`` held at 1), so scan capture has no constraints.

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
50 um larger on each side and routes one net from the top's edge to every signal pin. On release 1.1 (run
pin-access-2), on release 1.2 (pin-access-3, route-23) and on release 1.3 (pin-access-4, route-37) the router
reached all 273 pins with no violation and no net over the antenna limits (*Pin access of the abstract*). The
pins of release 1.2 keep their edges and layers, but their order along each edge differs from release 1.1's;
release 1.3 keeps release 1.2's pins and order. The pins are the minimum area of their layer, and the met2 pins
are 0.485 um deep, so a top's pin placement by centre can leave them off the 5 nm grid.

``peppermint_rx.v`` lists the fill and tap cells without connections. ``peppermint_rx_supply.v`` is the netlist
for chip LVS, written in the same session from the routed database. It has the signal ports of ``peppermint_rx.v``
and the supply ports ``VDD`` and ``VSS``, and it contains every instance of the routed DEF whose cell has supply
pins in its LEF. The physical-only cells are therefore included: tap cells, fill cells, decap cells and antenna
diodes. The spare cells are in both netlists, with their inputs on their tie cells and their outputs open
(*Changes with the spare cells*). Every standard cell has ``VPWR`` and ``VPB`` on ``VDD`` and ``VGND`` and
``VNB`` on ``VSS`` (a tap cell has ``VPWR`` and ``VGND`` only), and every SRAM macro has ``vccd1`` on ``VDD`` and
``vssd1`` on ``VSS``. For route-37 it holds 294,376 instances: 46,259 logic, spare and clock cells, 196,305 decaps, 167
antenna diodes, 38,482 tap cells, 13,156 fill cells and the 7 macros.

Timing views
------------

Each Liberty view is a library named like its file, such as ``peppermint_rx_func_hi_ss_100C_1v60``, with one
cell, ``peppermint_rx``. Each was written in a session of its own with only its corner loaded, from the hand-off
constraints of its mode and corner without the driving cells and with the corner's SPEF. The views differ from the block's own
constraints as follows:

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

Release 1.4
===========

Release 1.4 adds ``FRAME_LEVEL`` in ``IRQ_ENABLE`` bits 10:8 (*Peppermint-RX interface*, section "Frames and
interrupt"). At its reset value the block behaves as release 1.3 in every cycle, so firmware of release 1.3 runs
unchanged. The change is made in the metal and via layers of route-37 alone, on the spare cells: the base layers,
the pins, their order along each edge and the outline are those of release 1.3, so a top placed against release
1.3 keeps its floorplan, and only the masks below are new.

.. list-table:: Masks of release 1.4 against release 1.3
   :header-rows: 1

   * - Layers
     - Change
   * - li1, mcon
     - the access vias of the reconnected pins
   * - met1, via, met2, via2, met3, via3, met4
     - the wiring of the 53 nets of the change list
   * - via4, met5, every base layer and cell, the pin shapes
     - none

The comparison is made on the two GDS files by ``make change-masks``, and on the DEF files by ``make
change-compare``, which also shows that no other net, clock nets included, moved. The abstract, the pin order and
the supply netlist are those of release 1.3; the netlist, the SPEF and the timing views of release 1.4 are written
from the patched layout by ``make change-handoff``.

The three flops of the field are on no scan chain, so the chains, their lengths and the test patterns of release
1.3 are unchanged, and the field's logic has no scan coverage. The spares that the change used and those left for
the next change are listed in *Changes with the spare cells*, section "Release 1.4". Of the 47 groups, 7 were
touched and 40 are whole. ``spare_22``, the group beside the APB registers, has no cell left, and ``spare_01`` holds
the last free ``clk_sys`` flop, so a further change to the APB registers would have to reach them from groups 140 um
or more away.

Known limits
============

- The SRAM macros have a typical Liberty view only. The constraints derate their cell delays by 10% each way
  (0.90 early, 1.10 late) in place of the missing slow and fast corners. Every slack through a macro, the timing
  views' arcs that pass through one, the power and the IR drop are therefore estimates.
- The macros' Liberty sets a 0.04 ns slew limit on their address and mask pins that no cell meets. The flow reads
  a copy without that limit and holds the whole block to 0.75 ns instead. A flat top-level timing run with the
  kit's own macro views would report those pins.
- The SPEF files and the timing views come from the flow's extraction, which differs from sign-off's. On
  route-23 at ss_100C_1v60 the flow's SPEF holds 494.3 pF of wire and coupling capacitance and sign-off's
  456.2 pF, while sign-off's has 4% more wire resistance. On the flow's parasitics the slack of single endpoints
  at ss_100C_1v60 lies between 0.44 ns below and 0.25 ns above sign-off's in the functional modes and up to
  0.64 ns below it in scan shift. At tt_025C_1v80 and ff_n40C_1v95 it lies within 0.31 ns. The views are
  therefore mostly pessimistic against sign-off, but at ss a hold slack can read up to 0.25 ns better and a
  setup slack 0.14 ns better, and at ff a hold slack 0.06 ns better. The largest difference on a mode's worst
  path was the enable of ``u_frame_ram``'s port 1 clock gate from ``apb_psel``, in ``func_lo`` at
  ss_100C_1v60:

  .. list-table::
     :header-rows: 1

     * - Layout
       - Setup slack, flow (ns)
       - Setup slack, sign-off (ns)
       - ``apb_psel`` setup arc, view (ns)
       - The same arc from sign-off's path (ns)
     * - route-22
       - 3.355
       - 3.677
       - 3.970
       - 3.611
     * - route-23
       - 4.471
       - 4.535
       - 2.816
       - 2.746

  The arc is read at the clock and data slews of sign-off's path. Of the 0.32 ns on route-22, 0.28 ns is the
  extraction and 0.04 ns the reference register of the APB budgets. On route-23 the two parts are about
  0.04 ns and 0.02 ns.
- The reference register of each port budget is chosen when the constraints are read, before the parasitics,
  so it can differ from the register that sign-off chooses. On route-22 the APB budgets started 0.044 ns later
  at sign-off.
- The IR analysis and the current density check hold every feed point at the ideal supply and do not cover a top
  that joins a strap at one edge only. The current limits of the technology LEF hold at 90 C, while the slow
  corner is at 100 C.
- The block carries no metal fill, so the kit's density rules were not checked.
- The rate-switch test ran on the routed netlist with zero cell and wire delay and no jitter on either source.
  The glitches and delays of the clock mux are left to timing analysis.
- At the slow corner on route-37 the core tree has 0.026 ns of skew margin and 0.373 ns of insertion margin, and
  the ``clk_sys`` tree 0.105 ns of skew margin.
- Release 1.4's equivalence check proves the patched layout against an incremental synthesis: release 1.3's
  synthesis with the eight changed registers and their input logic from the synthesis of the changed RTL. The
  canceller's multipliers in the layout are release 1.3's, and their equality with the differently mapped
  multipliers of the full synthesis of the changed RTL is not proved; the rtl check compares the patched layout
  with the changed RTL and runs those points on random cycles.
- Release 1.4's ``clk_sys`` tree keeps route-37's skew, 0.395 ns at ss against a bar of 0.3955 ns, and the
  change's worst slew at ss is 0.706 ns on the field's reset net, on the flow's parasitics.
