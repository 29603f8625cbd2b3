=======================
Peppermint-RX interface
=======================

This document gives what is seen at the ports and registers of ``peppermint_rx``, fully enough to verify the
block from outside. The data path and its arithmetic are in *Peppermint-RX design*.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk_hi``
     - in
     - 1
     - north
     -
     - 80 MHz radio PLL, core clock in high-rate mode
   * - ``clk_lo``
     - in
     - 1
     - north
     -
     - 32 MHz crystal, core clock in low-rate mode
   * - ``adc_clk``
     - out
     - 1
     - north
     -
     - the core clock, for the ADC to launch samples from
   * - ``adc_rate``
     - out
     - 1
     - north
     - core
     - running rate: 1 high (strobe every 5 cycles), 0 low (every 4)
   * - ``adc_i``, ``adc_q``
     - in
     - 10
     - north
     - core
     - two's-complement I/Q sample
   * - ``adc_valid``
     - in
     - 1
     - north
     - core
     - one-cycle sample strobe
   * - ``clk_sys``
     - in
     - 1
     - south
     -
     - 48 MHz system clock for APB and the pass-through
   * - ``rst_core_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``rst_sys_n``
     - in
     - 1
     - south
     - async
     - ``clk_sys`` reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - south
     - ``clk_sys``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - ``clk_sys``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - ``clk_sys``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - ``clk_sys``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - south
     - ``clk_sys``
     - transfer end and error
   * - ``irq``
     - out
     - 1
     - south
     - ``clk_sys``
     - registered level interrupt
   * - ``clk_scan``
     - in
     - 1
     - south
     -
     - 25 MHz scan clock
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - selects ``clk_scan`` on both trees and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk_scan``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     - ``clk_scan``
     - eight scan chains, chain 7 on ``sys_clk``
   * - ``dma_in_data``, ``dma_in_ctrl``
     - in
     - 64, 8
     - west
     - ``clk_sys``
     - sensor hub DMA bus
   * - ``dma_out_data``, ``dma_out_ctrl``
     - out
     - 64, 8
     - east
     - ``clk_sys``
     - the same bus two ``clk_sys`` cycles later

``adc_*`` inputs are sampled on the rising edge of the core clock. The ADC launches them on the rising edge of
``adc_clk`` and must meet 45% of the core period, counted from that edge at the ``adc_clk`` pin. ``scan_out`` is
driven low outside scan mode.

ADC interface
=============

A sample is taken on each core cycle with ``adc_valid`` high. The ADC sends one strobe every 5 ``adc_clk`` cycles
while ``adc_rate`` is 1 and every 4 while it is 0. ``adc_rate`` changes only on the first ``adc_clk`` edge after a
rate switch. During a switch ``adc_clk`` stops, low, from the last rising edge of the old clock to the first of the
new: at most 4 periods of the old clock and 4.5 of the new. The ADC sends nothing in that gap. Strobes are ignored
while ``CTRL.RX_EN`` is 0 and while the core domain is in reset. ``ADC_COUNT`` counts every accepted strobe.

Pass-through
============

``dma_out_data`` and ``dma_out_ctrl`` equal ``dma_in_data`` and ``dma_in_ctrl`` two ``clk_sys`` rising edges earlier.
Neither stage has a reset, so the bus keeps forwarding through either reset. After power-up the outputs are
unknown until two ``clk_sys`` edges have passed.

APB
===

The slave follows APB3. Every access ends with ``apb_pready`` high in an access-phase cycle. Wait states depend on
the target, so a master must not count on a fixed number.

.. list-table::
   :header-rows: 1

   * - Target
     - Typical wait states
   * - ``clk_sys`` registers
     - 0
   * - coefficient and energy windows
     - 2
   * - frame window
     - 5
   * - core registers
     - 6 to 12 at 80 MHz, more at 32 MHz
   * - ``RATE_SEL`` write that switches
     - until the new clock runs

An access to an unmapped address ends with ``apb_pslverr`` high, reads 0 and has no effect. A write to a
read-only register or window is ignored without error. While the ``clk_sys`` domain is in reset ``apb_pready`` is 0,
so no transfer is accepted. An access in the first cycle after that reset is released is served normally.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - 0x000
     - ``ID``
     - RO
     - 0x50525831
     - ``clk_sys``
   * - 0x004
     - ``RATE_SEL``
     - RW
     - 0 (core reset only)
     - ``clk_sys``
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - ``clk_sys``
   * - 0x00C
     - ``IRQ_STATUS``
     - RO / W1C
     - 0
     - ``clk_sys``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``clk_sys``
   * - 0x014
     - ``FRAME_STATUS``
     - RO
     - 0
     - ``clk_sys``
   * - 0x018
     - ``FRAME_POP``
     - WO
     - 0
     - ``clk_sys``
   * - 0x100
     - ``CTRL``
     - RW
     - 0x00004106
     - core
   * - 0x104
     - ``CMD``
     - WO
     - 0
     - core
   * - 0x108
     - ``SEARCH``
     - RW
     - 0x00640082
     - core
   * - 0x10C
     - ``SEARCH2``
     - RW
     - 0x08050258
     - core
   * - 0x110
     - ``MON``
     - RW
     - 0x00000026
     - core
   * - 0x114
     - ``CONV``
     - RW
     - 0x00020200
     - core
   * - 0x118
     - ``CANC_COUNT``
     - RO
     - 0
     - core
   * - 0x11C
     - ``ADC_COUNT``
     - RO
     - 0
     - core
   * - 0x120
     - ``DROP_COUNT``
     - RO
     - 0
     - core
   * - 0x124
     - ``CORE_STATUS``
     - RO
     - 0
     - core
   * - 0x140 + 4t
     - ``DESC[t]``, t = 0..7
     - RO
     - 0
     - core
   * - 0x400 - 0x7FC
     - coefficient window
     - RW
     - not cleared
     - ``clk_sys``
   * - 0x800 - 0xBFC
     - energy window
     - RO
     - not cleared
     - ``clk_sys``
   * - 0xC00 - 0xFFC
     - frame window
     - RO
     - not cleared
     - ``clk_sys``

Every other address is unmapped. Bits not listed read 0 and ignore writes. ``FRAME_POP`` and ``CMD`` read 0.

Fields
------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``RATE_SEL``
     - 0
     - ``SEL``
     - 1 selects ``clk_hi``, 0 selects ``clk_lo``
   * - ``STATUS``
     - 0
     - ``HI``
     - the core clock runs from ``clk_hi`` (enable synchronized to ``clk_sys``)
   * - 
     - 1
     - ``LO``
     - the core clock runs from ``clk_lo``
   * - 
     - 2
     - ``CORE_RESET``
     - the ``clk_sys`` side of the core reset is asserted
   * - 
     - 3
     - ``PENDING``
     - a timed-out core access still waits for its acknowledge
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 0
     - ``FRAME``
     - more published frames are waiting than ``IRQ_ENABLE.FRAME_LEVEL`` (level, not cleared by a write). Before
       release 1.4, and at a level of 0, at least one published frame is waiting
   * - 
     - 1
     - ``DROP``
     - a frame was dropped because every slot was full
   * - 
     - 2
     - ``SWITCH``
     - a ``RATE_SEL`` write saw ``STATUS`` show its selected clock running while it waited
   * - 
     - 3
     - ``CONVERGED``
     - the canceller signalled convergence
   * - 
     - 4
     - ``TIMEOUT``
     - a core or ``RATE_SEL`` access ended by the time limit
   * - ``IRQ_ENABLE``
     - 10:8
     - ``FRAME_LEVEL``
     - from release 1.4, the number of waiting frames, 0 to 7, that ``FRAME_STATUS.PENDING`` must exceed to set
       ``IRQ_STATUS.FRAME``. Bits 7:5 and 31:11 are ignored and read 0
   * - ``FRAME_STATUS``
     - 3:0
     - ``WR_COUNT``
     - frames published since the core reset, modulo 16
   * - 
     - 7:4
     - ``RD_COUNT``
     - frames popped since the core reset, modulo 16
   * - 
     - 11:8
     - ``PENDING``
     - published frames not yet popped, 0 to 8
   * - 
     - 14:12
     - ``HEAD``
     - slot of the oldest waiting frame
   * - ``FRAME_POP``
     - 0
     - ``POP``
     - writing 1 releases the head slot; ignored when nothing is waiting at the ``clk_sys`` edge that ends the
       write
   * - ``CTRL``
     - 0
     - ``RX_EN``
     - accept ADC samples
   * - 
     - 1
     - ``MON_EN``
     - run the monitor in high-rate mode
   * - 
     - 2
     - ``RESEARCH_EN``
     - re-search after each convergence
   * - 
     - 7:4
     - ``CHANNEL``
     - channel whose coefficients are loaded; a change starts a load and abandons frames in progress
   * - 
     - 9:8
     - ``ADAPT``
     - 0 off, 1 while the blocker flag is set, 2 always, 3 as 2
   * - 
     - 15:12
     - ``MU_SHIFT``
     - LMS step ``2^-(MU_SHIFT+2)``
   * - ``CMD``
     - 0
     - ``LOAD``
     - reload the coefficients of ``CHANNEL`` and restart convergence; a load in progress restarts
   * - 
     - 1
     - ``RESEARCH``
     - start a re-search
   * - 
     - 2
     - ``CLEAR``
     - clear ``CANC_COUNT``, ``ADC_COUNT`` and ``DROP_COUNT``
   * - ``SEARCH``
     - 9:0
     - ``LIVE_THRESHOLD``
     - live lock threshold on ``R_0`` (130)
   * - 
     - 25:16
     - ``RE_THRESHOLD``
     - re-search lock threshold on ``R_0`` (100)
   * - ``SEARCH2``
     - 12:0
     - ``RE_SUM``
     - re-search preamble sum threshold (600)
   * - 
     - 19:16
     - ``SAMPLE_SHIFT``
     - ring sample shift before the 8-bit products (5)
   * - 
     - 27:24
     - ``CHIP_SHIFT``
     - differential product shift to the soft chip (8)
   * - ``MON``
     - 2:0
     - ``BURST``
     - burst candidate level (6)
   * - 
     - 6:4
     - ``MARGIN``
     - blocker margin in levels (2)
   * - ``CONV``
     - 11:0
     - ``MIN``
     - samples after a load before convergence can be signalled (512)
   * - 
     - 19:16
     - ``SHIFT``
     - error-to-input magnitude ratio ``2^-SHIFT`` for convergence (2)
   * - ``CANC_COUNT``
     - 31:0
     -
     - samples processed by the canceller
   * - ``ADC_COUNT``
     - 31:0
     -
     - ADC strobes accepted
   * - ``DROP_COUNT``
     - 15:0
     -
     - frames dropped, saturating
   * - ``CORE_STATUS``
     - 0
     - ``CONVERGED``
     - convergence was signalled since the last load; cleared when the first schedule of a load has made its
       error
   * - 
     - 1
     - ``LOADING``
     - a coefficient load is in progress: from ``CMD.LOAD``, a channel change, or the arrival at the canceller of a
       rate change's first half-band output, until the load's last schedule
   * - 
     - 2
     - ``RESEARCH``
     - a re-search is waiting or running
   * - 
     - 3
     - ``LOCKED``
     - the live context, or a re-search that has taken over at the live position, is locked on a preamble or
       frame
   * - 
     - 4
     - ``RATE``
     - the core's running rate, as on ``adc_rate``
   * - 
     - 31:8
     - ``W``
     - ring write count
   * - ``DESC[t]``
     - 6:0
     - ``LENGTH``
     - PSDU length in bytes
   * - 
     - 7
     - ``RESEARCH``
     - found by the re-search
   * - 
     - 16:8
     - ``QUALITY``
     - smallest winning correlation over the PHR and PSDU symbols
   * - 
     - 29:17
     - ``ERASURES``
     - chips of weight 0 in the PHR and PSDU
   * - 
     - 30
     - ``FCS_OK``
     - the PSDU's last two bytes are its CRC-16
   * - 
     - 31
     - ``VALID``
     - the slot holds a published frame; cleared when the slot is claimed again

Windows
-------

Coefficient word ``n`` (0x400 + 4n) is word ``n`` of the coefficient memory. Tap ``k`` of channel ``c`` is word
``16c + k``, real part in bits 15:0, imaginary in 31:16, Q2.14. Energy word ``n`` (0x800 + 4n) is the record of
ring slot ``n``. Frame word ``n`` (0xC00 + 4n) returns frame memory bytes ``4n`` to ``4n+3``, byte ``4n`` in bits
7:0, so slot ``t`` is words ``32t`` to ``32t+31``. A coefficient write reaches the memory at the ``clk_sys`` edge that
ends its access phase, with the address and data of its setup phase. The windows run on ``clk_sys`` and are served
during a core reset. Memory contents are never cleared by a reset and are unknown after power-up.

Core register access
--------------------

Core registers cross by a four-phase request and acknowledge handshake. The ``clk_sys`` side raises the request
with the address and data held, the core side performs the access and raises the acknowledge with the read data
held, and both return low before the next access. ``apb_pready`` stays low until the acknowledge is seen.

* During a core reset an access ends with ``PSLVERR``, has no effect and reads 0. So does an access that is waiting
  when the core reset asserts. The times are given under Resets.
* A write made while the core clock is switching waits and is never lost, because a switch ends well inside the
  time limit.
* If no acknowledge arrives within 256 ``clk_sys`` cycles, the access ends with ``PSLVERR`` and ``IRQ_STATUS.TIMEOUT``
  is set. The request stays raised until its acknowledge arrives or a reset clears it, and ``STATUS.PENDING`` shows
  it. The timed-out write may therefore still take effect when the core clock runs. While it is pending, every
  other core access ends at once with ``PSLVERR`` and no effect.

Rate switch
-----------

A write to ``RATE_SEL`` sets ``SEL`` at once. If the selected clock already runs, the access ends. Otherwise
``apb_pready`` stays low until ``STATUS`` shows the selected clock running, then the access ends, without error
unless the core reset has fallen (see Resets), and sets ``IRQ_STATUS.SWITCH``. A second write cannot reach
``RATE_SEL`` while the first is held. If the core reset is asserted while the write waits, or when it arrives, the
access ends with ``PSLVERR`` and ``SEL`` is 0. If 256 ``clk_sys`` cycles pass first, the access ends with
``PSLVERR``, ``SEL`` keeps the written value and the switch completes when that clock starts. ``IRQ_STATUS.SWITCH``
and ``IRQ_STATUS.TIMEOUT`` are set at the ``clk_sys`` edge that raises ``apb_pready``. A ``RATE_SEL`` write cut off
by ``rst_sys_n`` has set ``SEL`` if its setup phase had ended, and the switch then completes. Firmware stops the PLL
only after ``STATUS.LO`` is 1.

The core clock stops, low, from the last rising edge of the old clock to the first of the new: at most 4 periods
of the old clock and 4.5 of the new. No high or low phase of the core clock is shorter than half a period
of ``clk_hi`` (6.25 ns). After the switch the canceller reloads the
coefficients of ``CTRL.CHANNEL`` and the filters restart at the new rate. No accepted ADC sample and no register
write is lost across a switch.

Frames and interrupt
--------------------

A frame is published when its last byte is written, which increments ``WR_COUNT`` and sets ``DESC[t].VALID`` for its
slot. Firmware reads the head slot's descriptor and bytes, then writes ``FRAME_POP``. ``irq`` is high while any bit
of ``IRQ_STATUS & IRQ_ENABLE`` is set, registered on ``clk_sys``.

From release 1.4, ``IRQ_STATUS.FRAME`` is set while ``FRAME_STATUS.PENDING`` is greater than
``IRQ_ENABLE.FRAME_LEVEL``, so firmware can let frames collect and drain them in batches. ``PENDING`` runs from 0
to 8 and the level from 0 to 7, so a level of 7 signals only a full buffer of eight frames. The flag rises with the
publication that takes ``PENDING`` above the level and falls with the pop that brings it back to the level. At the
reset level of 0 the block behaves exactly as release 1.3 in every cycle.

A write of ``IRQ_ENABLE`` loads the enables and ``FRAME_LEVEL`` together, at the ``clk_sys`` edge that ends its access
phase, so a write of the level takes effect with the same cycle offsets as a write of the enable bits. From that
edge ``IRQ_STATUS.FRAME`` compares ``PENDING`` with the new level, and ``irq`` follows at the next edge. A write of
any other register leaves the level unchanged.

The core cycle in which a frame is published and the cycle of a convergence signal are given in *Peppermint-RX
design* (Re-search). When ``irq`` was low and the bit is enabled, ``irq`` rises more than 2 and at most 3 ``clk_sys``
periods after the core edge of a publication, and more than 3 and at most 4 after that of a convergence signal.
From release 1.4 the publication is the one that takes ``PENDING`` above ``FRAME_LEVEL``.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 62.5 ns (two ``clk_lo`` periods, three ``clk_sys`` periods)
     - the core domain, the clock mux (restarts on ``clk_lo``), ``RATE_SEL``, both frame pointers, the ``clk_sys`` side
       of core handshakes, ``STATUS.PENDING``
     - ``IRQ_STATUS``, ``IRQ_ENABLE`` (with ``FRAME_LEVEL`` from release 1.4), memory contents, the pass-through
   * - ``rst_sys_n``
     - 41.7 ns (two ``clk_sys`` periods)
     - the APB slave, ``IRQ_STATUS``, ``IRQ_ENABLE`` (with ``FRAME_LEVEL`` from release 1.4), ``irq``, the request of
       a core access in flight
     - ``RATE_SEL``, the frame pointers, the core domain, the pass-through

Each reset is released on each clock by a two-flop synchronizer. ``rst_sys_n`` is asserted asynchronously, and so is
``rst_core_n`` in the core domain and the clock mux. After ``rst_core_n`` rises the core clock starts on ``clk_lo``
within 4 ``clk_lo`` periods and the core logic leaves reset 2 core cycles later.

The ``clk_sys`` side of ``rst_core_n`` (``RATE_SEL``, the frame pointers, the ``clk_sys`` side of the handshakes
and ``STATUS.CORE_RESET``) is asserted by a synchronizer too, at the second ``clk_sys`` rising edge after the port
falls, and released at the fourth after it rises, so ``clk_sys`` must run during a core reset. From that edge a
core access or ``RATE_SEL`` write is refused at once. A core access or ``RATE_SEL`` write whose ``apb_pready``
rises at a ``clk_sys`` edge after ``rst_core_n`` falls ends with ``PSLVERR`` and reads 0, and one that is waiting
has ``apb_pready`` high by the fourth ``clk_sys`` rising edge after the fall. ``SEL`` is 0 once such a write has
ended. A switch that ``STATUS`` showed complete before the ``clk_sys`` side took effect still sets
``IRQ_STATUS.SWITCH``.

A reset of ``clk_sys`` alone never changes the core clock, and the core keeps receiving. A write that ``rst_sys_n``
cuts off, to a core register, ``RATE_SEL``, ``FRAME_POP`` or the coefficient window, takes effect whole or not at all.
A reset of the core alone drops every stored frame, because both frame pointers return to 0.

Collisions
==========

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a coefficient word in the core cycle in which a load reads it
     - that tap gets an unknown value until the next load; firmware changes a channel's words only while that
       channel is not selected or ``RX_EN`` is 0
   * - APB read of a frame slot that is not published
     - unknown bytes; a published slot is never written before it is popped
   * - APB read of an energy word in the cycle in which ring control writes it
     - unknown value for that read
   * - ``FRAME_POP`` in the cycle in which a frame is published
     - both take effect; with nothing waiting before that edge, the pop is ignored
   * - ``IRQ_STATUS`` write-one-to-clear in the cycle in which the event sets the bit
     - the bit stays set
   * - ``IRQ_ENABLE`` write that ends at the ``clk_sys`` edge at which ``PENDING`` changes (from release 1.4)
     - both take effect, and ``IRQ_STATUS.FRAME`` compares the new ``PENDING`` with the new level from that edge
   * - ``CMD.LOAD`` or a channel change during a load
     - the load restarts from its first schedule
   * - A frame whose PHR is decided while all eight slots hold frames not yet popped
     - dropped, ``DROP_COUNT`` and ``IRQ_STATUS.DROP`` updated; no stored frame changes
   * - Channel change while either context is in a frame
     - that frame is abandoned and its slot released unpublished
