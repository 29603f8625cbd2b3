====================
Peppermint-RX design
====================

Peppermint-RX is the 802.15.4 (2.4 GHz O-QPSK) receive baseband of the coexistence IoT chip. It takes 10-bit
I/Q samples from the radio's ADC, measures adjacent Wi-Fi energy, cancels the blocker with an adaptive
prediction-error filter, despreads the chips, stores received frames and presents them over APB3. It is one
flat sky130hd block, ``peppermint_rx``, with seven 1RW+1R SRAM macros. It closes at 80 MHz in high-rate mode
(``func_hi``), at 32 MHz in low-rate mode (``func_lo``) and at 25 MHz in scan shift (``scan_shift``).

This document is the specification. Ports, registers and the behaviour seen from outside are in
*Peppermint-RX interface*, which is written to verify from. The reference model in
``model/`` follows this document bit for bit.

Data path
=========

All sample processing runs on the core clock ``core_clk``. Rates are complex samples per second.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Rate in (high / low)
     - Function
   * - ADC interface
     - ``rx_adc_if``
     - 16 / 8 Msps
     - port registers for ``adc_i``, ``adc_q`` and ``adc_valid``, strobe count
   * - Wideband monitor
     - ``rx_monitor``
     - 16 Msps, high rate only
     - 8-band windowed DFT, band energies, blocker and burst flags, one record each 2 us
   * - Half-band decimator
     - ``rx_halfband``
     - 16 / 8 Msps
     - 15-tap half-band low-pass, decimation by 2, 12-bit output
   * - Canceller
     - ``rx_canceller``
     - 8 / 4 Msps
     - two-entry input buffer, ``TAPS``-tap complex prediction-error filter, complex LMS
   * - Channel filter
     - ``rx_chan_filter``
     - 8 / 4 Msps
     - low-pass to the 2 MHz channel, decimation by 2 in high-rate mode, 16-bit output at 4 Msps
   * - Ring control
     - ``rx_ring_ctrl``
     - 4 Msps
     - writes the 2,048-sample ring and the energy history, counts written samples
   * - Despreader
     - ``rx_despreader``
     - 4 Msps
     - differential soft chips, erasure weights, live search and re-search, PHR and PSDU bytes
   * - Frame store
     - ``rx_frame_ctrl``
     - bytes
     - eight 128-byte slots, descriptors, frame pointers to ``clk_sys``
   * - APB registers
     - ``rx_apb_regs``
     - ``clk_sys``
     - APB3 slave, register file, handshakes into the core domain, interrupt
   * - Pass-through
     - ``rx_passthru``
     - ``clk_sys``
     - two flop stages on the 72-bit DMA bus
   * - Clock and reset control
     - ``rx_clock_ctrl``
     - every clock
     - glitch-free core clock mux, test muxes, reset synchronizers

Sample timing
-------------

The ADC launches its samples from ``adc_clk``, which is the core clock as it leaves the block, and spaces its
strobes by ``adc_rate``: one strobe every 5 core cycles when ``adc_rate`` is 1 (16 Msps at 80 MHz), every 4 when
it is 0 (8 Msps at 32 MHz). The strobe is one core cycle wide. While the core clock is switched there are no
``adc_clk`` edges, so the ADC holds its samples and no strobe can fall into the gap.

.. list-table:: Core cycles between outputs
   :header-rows: 1

   * - Stage
     - High rate (80 MHz)
     - Low rate (32 MHz)
   * - ADC strobe
     - 5
     - 4
   * - Half-band output, canceller sample
     - 10
     - 8
   * - Canceller schedule
     - 8, then 2 idle
     - 8
   * - Channel filter output, ring write
     - 20
     - 8

Every stream between units is a one-cycle ``valid`` pulse with data held until the next pulse. No unit can
stall the one before it.

Rate changes
------------

A rate change takes effect at a sample boundary. The running rate (``adc_rate``) changes on the first core edge of
the new clock, and the first ADC sample that the port registers capture at or after that edge is the first sample
of the new rate. A strobe captured before that edge belongs to the old rate, even when it is accepted after it. The
ADC interface tags the first new-rate sample that is accepted, and the tag travels with the stream together with
the rate of its run: the half-band passes both on with its first output made only from new-rate samples, and the
canceller with the error of that output. Each unit clears its state when the tagged sample reaches it. The
half-band and the channel filter take it as input 0 with earlier inputs read as 0, the canceller's reference delay
line reads zero and a coefficient load starts with its schedule, and the channel filter takes the rate that came
with the tag. The running rate is not used past the ADC interface, because a second switch can land while the first
run's tagged sample is still on its way. Samples accepted before the change are still processed at the old rate,
and every output made only from them comes out, except a monitor record (see Wideband monitor). An output that
would need a new-rate input as well is dropped. The ring write count, the energy history and the despreader's state
are kept.

Half-band decimator
-------------------

The input ``x(n)`` is the 10-bit two's-complement ADC sample. The coefficients are::

   h = [-2, 0, 18, 0, -71, 0, 311, 512, 311, 0, -71, 0, 18, 0, -2]    (sum 1024)

Output ``m`` is produced when input ``2m+1`` arrives (inputs counted from 0 after reset or a rate change, with
``x`` before input 0 taken as 0)::

   acc(m) = sum over j = 0..14 of h[j] * x(2m+1-j)
   y(m)   = sat12((acc(m) + 128) >>> 8)

``>>>`` is an arithmetic shift and ``satN`` clamps to the N-bit two's-complement range. The gain is 4, so a
full-scale ADC input uses the 12-bit range. The response is flat to 2 MHz and -19.5 dB at 5 MHz at 16 Msps.

Canceller
---------

The canceller is a one-step linear predictor. With ``x(n)`` the 12-bit half-band output, the reference vector is
the input delayed by one sample, ``u(n, k) = x(n-1-k)`` for ``k = 0 .. TAPS-1``. The output is the prediction
error::

   acc_re(n) = sum over k of ( wr_k(n) * re u(n,k) - wi_k(n) * im u(n,k) )
   acc_im(n) = sum over k of ( wr_k(n) * im u(n,k) + wi_k(n) * re u(n,k) )
   e(n)      = sat12( x(n) - ((acc(n) + 8192) >>> 14) )        (real and imaginary parts alike)

Each coefficient is held in a 26-bit accumulator ``W_k`` (real and imaginary) in Q2.24. Its top 16 bits
``w_k = W_k >>> 10`` (Q2.14, range -2 to +2) feed the multipliers and are what a load writes. The LMS update uses
the error of sample ``n`` and the reference vector of that same sample::

   d_re = re e(n) * re u(n,k) + im e(n) * im u(n,k)
   d_im = im e(n) * re u(n,k) - re e(n) * im u(n,k)
   W_k  = sat26( W_k + ((d + r) >>> s) )      with r = 2^(s-1) for s > 0, else 0

``s`` is ``CTRL.MU_SHIFT`` (0 to 15) and sets ``mu = 2^-(s+2)`` for unit-power signals at full scale, so the
plan's ``mu = 2^-6`` is ``s = 4`` and ``2^-8`` is ``s = 6``. An update from ``e(n)`` first acts on sample
``n+2``: ``w_k(n+2)`` includes the updates from ``e(0)`` to ``e(n)``. This adaptation delay of exactly two samples
is fixed by the schedule below and checked by an assertion in ``rx_canceller``.

Adaptation runs only while the blocker dominates, because a one-step predictor also cancels the wanted
O-QPSK signal when that signal is the larger. ``CTRL.ADAPT`` selects off (0), automatic (1), in which an update is
applied only while the monitor's blocker flag is set, and always (2). In low-rate mode the monitor is stopped, so
automatic mode holds the coefficients. A one-sample delay leaves the blocker predictable. The plan's first
version used a 1 us delay, which leaves about 1 dB of cancellation for a 2 MHz wide Wi-Fi blocker.

Schedule
~~~~~~~~

``TAPS`` real multipliers of 16 x 12 bits are shared in a fixed 8-cycle schedule. ``TAPS`` is a multiple of 4
(12 or 16). The taps form four groups of ``G = TAPS/4``. Cycle ``g`` (0 to 3) forms the four filter products of
each tap of group ``g`` for the new sample. Cycle ``4+g`` forms the four update products of group ``g`` from the
previous sample's error. A product takes two pipeline stages and the coefficient add one more, so the update of
group ``g`` is in place at cycle ``7+g``, before the next schedule reads that group at cycle ``8+g``. The error
of sample ``n`` is ready by cycle 10, in time for the update cycles of the schedule of sample ``n+1``.

A schedule starts when a sample waits in the two-entry input buffer and the previous schedule has finished. In
low-rate mode the schedule fills all 8 cycles of each sample period. In high-rate mode it runs 8 cycles and
waits 2. Strobes are at least 4 core cycles apart in either mode and across a switch, so half-band outputs are at
least 8 cycles apart and a schedule never waits for the previous one. The buffer's second entry then holds a
sample only when the strobes come closer than the interface allows. It is kept for that case, and no test
within the interface can fill it.

The updates of a schedule use the ``ADAPT`` setting and blocker flag taken when its half-band output reaches the
canceller, and the ``MU_SHIFT`` in force in its cycle 3.

Coefficient load
~~~~~~~~~~~~~~~~

A load copies the channel's starting coefficients from the coefficient memory (word ``16 * CTRL.CHANNEL + k``
for tap ``k``, real part in bits 15:0, imaginary in 31:16, both Q2.14) into ``W_k`` with the low 10 bits
cleared. It starts on ``CMD.LOAD``, on a write that changes ``CTRL.CHANNEL``, and on a rate change. The load uses
the update cycles of ``G`` consecutive schedules in place of LMS updates: schedule ``j`` (0 to ``G-1``) writes
tap ``g*G + j`` in its update cycle ``4+g``. No LMS update is applied during the load. The first update after it
uses the error of the last sample of the load.

Convergence
~~~~~~~~~~~

Two magnitude averages follow the input and the error. With ``mag(v) = max(|re v|, |im v|) + (min(|re v|,
|im v|) >> 1)``::

   A(n) = A(n-1) + mag(v(n)) - (A(n-1) >> 4)        (17 bits, cleared by a load)

``count`` is the number of samples since the load ended, saturating at 4095. The first sample after the load's
last schedule has count 1. The load's own samples never count, and ``A_x`` and ``A_e`` are held at 0 through the
load. The canceller signals
convergence once per load, on the first sample for which ``count >= CONV.MIN`` and either
``A_e <= (A_x >> CONV.SHIFT)`` or ``count = 4095``.

Channel filter
--------------

The channel filter takes the 12-bit error ``e``. In high-rate mode it decimates by 2 with 31 taps; in low-rate
mode it filters at the same rate with 15 taps. Both have unity gain at DC (sum 2048) and a -3 dB point near
1.1 MHz::

   h_hi = [1, 1, -1, -6, -9, 0, 20, 34, 15, -41, -95, -79, 60, 295, 521, 616,
           521, 295, 60, -79, -95, -41, 15, 34, 20, 0, -9, -6, -1, 1, 1]
   h_lo = [2, -13, 0, 70, -83, -159, 593, 1228, 593, -159, -83, 70, 0, -13, 2]

High rate, output ``m`` when input ``2m+1`` arrives: ``y(m) = sat16((sum h_hi[j] * e(2m+1-j) + 64) >>> 7)``.
Low rate, one output per input: ``y(n) = sat16((sum h_lo[j] * e(n-j) + 64) >>> 7)``. The output is 16-bit at
4 Msps, two samples per chip.

Ring and energy history
-----------------------

Ring control writes each channel-filter output into the ring as one 32-bit word, the real part in bits 15:0 and
the imaginary part in 31:16. ``W`` counts the samples written since the core reset (24 bits, wrapping). Sample
``W`` goes to bank ``W[1:0]`` at address ``W[10:2]``, so the four 512-word banks hold the last 2,048 samples
(512 us). A flag records that ``W`` has reached 2,048 at least once.

The energy history holds one 32-bit record for each ring slot of 8 samples (2 us), at address ``W[10:3]``. Ring
control is the only writer. When the monitor delivers a record, ring control writes it at the slot of the sample
being written, and keeps that slot. When the monitor asks to set the burst flag of its previous record, ring
control writes that record again, with the flag set, at the kept slot. When a slot ends (``W[2:0]`` wraps) without
a monitor record, because the monitor is stopped or refilling, ring control writes the neutral record (bit 25
set, every other bit 0) in that slot. Every slot written since the reset therefore holds a defined record.

Wideband monitor
----------------

The monitor runs on a gated copy of the core clock while ``CTRL.RX_EN`` and ``CTRL.MON_EN`` are set and the samples
belong to a high-rate run, from the tagged first sample of that run on. When it starts it clears its state and
counts input samples ``c`` from 0, the sample in its start cycle included. A frame is computed for every
``c = 31 + 8f`` from the 32 newest samples ``y_j = x(c-31+j)``, ``j = 0..31``::

   win_j = round(255 * sin(pi * (j + 0.5) / 32))                   (8-bit, unsigned)
   v_b   = (sum over t = 0..3 of win_(b+8t) * y_(b+8t) + 128) >>> 8        b = 0..7, per part
   X_k   = sum over b of v_b * T[(k*b) mod 8]                        k = 0..7, exact
   T[r]  = C_r - j S_r,   C = [256, 181, 0, -181, -256, -181, 0, 181],   S = [0, 181, 256, 181, 0, -181, -256, -181]
   M_k   = max(|re X_k|, |im X_k|) + (min(|re X_k|, |im X_k|) >> 1)

Band ``k`` is centred at ``2k`` MHz, so bands 4 to 7 are the negative frequencies. Four frames (32 samples, 2 us)
make one record: ``A_k`` is the sum of ``M_k`` over the record's frames and the band level is
``E_k = min(7, max(0, msb(A_k) - 16))``, where ``msb(a)`` is the index of the highest set bit (-1 for 0).

.. list-table:: Energy record
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``E_k`` of band ``k`` in bits ``3k+2 .. 3k``
   * - 24
     - burst flag
   * - 25
     - neutral (written by ring control only)
   * - 26
     - blocker: ``max(E_1, E_2, E_6, E_7) >= E_0 + MON.MARGIN``
   * - 31:27
     - record sequence number since the monitor started, modulo 32

A record is a burst candidate when ``max(E_1 .. E_7) >= MON.BURST``. It is written with the burst flag set when it
and the record before it are both candidates. When a record confirms a burst in this way and the record before it
was written without the flag, the monitor asks ring control to rewrite that record with the flag set. The first
record is ready after 56 samples (``c = 55``), which is the monitor's refill time. The blocker flag of the last
record drives the canceller's automatic adaptation. A record not yet delivered when the first low-rate sample
arrives is lost, and its slot gets the neutral record.

Despreader
----------

The despreader reads every sample from the ring through one search datapath, at most one sample a cycle. Two
contexts share it. The live context reads each new sample 16 samples (4 us) behind the write position, in a
cycle reserved for it, so that a slot's record is written before its first chip is weighted. The re-search
context uses the other cycles.

Soft chips
~~~~~~~~~~

For ring sample ``s(n)`` the datapath forms, with ``q = SEARCH.SAMPLE_SHIFT``, ``z = sat8(s >>> q)`` per part,
then the differential product over one chip (two samples) and a soft chip::

   d(n) = im z(n) * re z(n-2) - re z(n) * im z(n-2)
   c(n) = clamp(d(n) >>> SEARCH.CHIP_SHIFT, -7, 7)
   cw(n) = c(n) * weight(n)

``weight`` comes from the energy record of the sample's slot, read at the time the sample is processed: 0 when
the burst flag is set (an erasure), 1 when the record is neutral or its blocker bit is set, 2 otherwise.

For the O-QPSK chip sequence ``C_s`` of symbol ``s`` (IEEE 802.15.4, O-QPSK PHY, symbol-to-chip mapping), the
matching differential pattern is ``M_s[k] = C_s[k] xor C_s[k-1] xor (k mod 2)`` for ``k = 1 .. 31``, with
``+1`` for a 1. Chip 0 depends on the previous symbol and is not used. As 32-bit words with ``M_s[k]`` in bit ``k``
and bit 0 cleared::

   0x3675ee06 0x675ee072 0x75ee0736 0x5ee07366 0xee073674 0xe073675e 0x073675ee 0x73675ee0
   0xc98a11f8 0x98a11f8c 0x8a11f8c8 0xa11f8c98 0x11f8c98a 0x1f8c98a0 0xf8c98a10 0x8c98a11e

A symbol that ends at sample ``n`` has chip ``k`` at sample ``n - 62 + 2k``. Its correlation with symbol ``s``
is::

   R_s(n) = sum over k = 1..31 of cw(n - 62 + 2k) * (2 M_s[k] - 1)

Live search
~~~~~~~~~~~

An idle context computes ``R_0(n)`` at each sample. When it reaches ``SEARCH.LIVE_THRESHOLD`` the context locks,
with the symbol end at ``n``. For the next two samples it moves the symbol end to any sample with a larger ``R_0``.
From then on a symbol ends every 64 samples and is decided as the ``s`` with the largest ``R_s``, the lowest ``s``
on a tie. The preamble is a run of symbol 0 and ends with the start-of-frame delimiter, symbols 7 then 10. A symbol
other than 0 or 7 in the preamble, a 7 not followed by 10, or more than 12 preamble symbols, counting the one
locked on, returns the context to idle. After the delimiter, two symbols give the PHR (low nibble first) and the
frame length ``L = PHR[6:0]``. A length of 0 returns the context to idle. Then ``2L`` symbols give the PSDU bytes,
low nibble first. For every symbol from the PHR on, the winning ``R_s`` lowers the frame's quality to the smallest
seen, and chips with weight 0 add to its erasure count. The FCS is checked with the ITU-T CRC-16 of IEEE 802.15.4
over the PSDU.

Re-search
~~~~~~~~~

The ring holds the channel filter's output of its time, so the re-search reads the samples that the live search
read. It differs only in its evidence (``SEARCH.RE_THRESHOLD`` and ``SEARCH2.RE_SUM``) and in energy records
rewritten since. The re-search runs once for each convergence signal of the canceller while ``CTRL.RESEARCH_EN`` is
set, and on ``CMD.RESEARCH``. It waits until the live context is idle, then covers the samples from

* the oldest sample still in the ring plus 32 (0 before the ring is full),
* the sample after the end of the last stored frame, and
* the first sample after the last channel change that came wholly from the new channel (the write position at
  the change plus 16),

whichever is latest, up to the live position. Only frames that got a slot count as stored. A re-search with nothing
to cover ends at once. It locks at the lower ``SEARCH.RE_THRESHOLD``, adds up ``R_0`` over every preamble symbol,
and accepts the delimiter only when that sum reaches ``SEARCH.RE_SUM``. It reads the energy records as they are
then, after any burst rewrite. When it reaches the live position while locked, it goes on at the live rate in the
live context's reserved cycles, and the live context resumes at the sample after the re-search's frame ends. When
it reaches the live position while idle, it stops. While the live context is locked, the re-search ends instead at
the first sample of the symbol on which the live context locked (that symbol's end minus 63), where it stops if it
is idle and goes on if it is locked, in which case the live context drops its lock. A frame found by the re-search
is stored once and marked as such. After a takeover the re-search context becomes the live context, with its chip
history.

A channel change (a write that changes ``CTRL.CHANNEL``) abandons any frame in progress in either context. Counting
from the first core cycle in which ``CTRL`` holds the new channel, each context abandons its frame in that cycle
together with the sample that it issued 9 cycles before, which is in its update stage. The samples that it issued
1 to 8 cycles before reach it afterwards and are searched again from the idle state, the one issued 8 cycles before
first. A re-search that runs at a channel change goes on with its chip history and may store frames of the samples
before the change.

The progress of both contexts is fixed to the core cycle, and so is the cycle in which a frame is published. Cycles
are counted here from the edge that captures ADC sample 0 of a stream whose strobes follow each other at the rate's
spacing, without a gap or a rate change.

.. list-table:: Cycle of each event
   :header-rows: 1

   * - Event
     - High rate
     - Low rate
   * - ring sample ``p`` written
     - ``5 * (4p + 3) + 28``
     - ``4 * (2p + 1) + 30``
   * - convergence signal of canceller sample ``c``
     - ``5 * (2c + 1) + 20``
     - ``4 * (2c + 1) + 20``

The live context issues ring sample ``n`` in the cycle in which sample ``n + 16`` is written. A re-search that a
convergence signal requests starts in the next cycle if the live context is idle, the previous re-search has left
the pipeline and no energy record read is outstanding. Its first sample follows from the write count in that cycle,
a sample written in the same cycle included. Its history is cleared first, so it issues its first sample 61 cycles
after it starts, and from then on one sample in every cycle except:

* a cycle in which a ring sample is written, which belongs to the live context,
* the 3 cycles after the last sample of each symbol while the context is locked,
* a cycle that does not come after the live context's issue of the same sample, and
* a cycle in which the energy record of the sample's slot has not arrived.

The last case arises when a live record read or a record write holds the energy port as the re-search enters a new
slot, and these waits are left out of the figures that verification compares. At either rate the rules therefore
give only the earliest cycle in which a re-search frame can be published. After a takeover the re-search issues in
the live context's cycles. In either context a symbol is decided 12 cycles after its last sample is issued, and a
frame is published, with its write pointer advanced, 13 cycles after its last sample is issued.

Frames
------

Each frame goes to one of eight 128-byte slots in the frame memory, byte ``i`` of slot ``t`` at address ``128t +
i``. The despreader claims slot ``WR_COUNT`` mod 8 when the PHR is decided. If all eight slots are full, the frame
is decoded and dropped, and ``DROP_COUNT`` counts it. When the last byte is written, the slot's descriptor is set
and the slot is published to ``clk_sys`` through the frame write pointer. An abandoned frame releases its slot
unpublished.

On the ``clk_sys`` side, ``PENDING`` is the number of published frames not yet popped, 0 to 8. From release 1.4,
``IRQ_STATUS.FRAME`` is set while ``PENDING`` is greater than ``IRQ_ENABLE.FRAME_LEVEL`` (0 to 7), so the MAC's
firmware can drain frames in batches with fewer wake-ups. A level of 7 signals only a full buffer. At the reset
level of 0 the flag is set while any frame waits, and the block behaves exactly as release 1.3. ``FRAME_LEVEL`` is
written together with the enables and takes effect with the same cycle offsets, and ``irq`` is set one ``clk_sys``
cycle after any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Timing rules
------------

The RTL fixes the following orders, and the reference model follows them.

* A monitor record goes to the ring slot of the write count, counting a sample written in the same cycle.
* The monitor's rewrite of the previous record is written before its new record.
* The energy memory's port serves a monitor record or rewrite first, then a neutral record, then a despreader
  read.
* When ring sample ``p`` is written, the live context processes sample ``p - 16``.
* The re-search processes at most one sample in each cycle that the live context does not use.
* The slot interface holds one claim at a time, and a frame whose PHR is decided while the other context holds a
  claim is decoded and counted as dropped.
* ``FCS_OK`` needs a length of at least 2.
* A monitor record and its blocker flag take effect 24 core cycles after the ADC sample that completes the
  record, counted as in the table of the re-search, so a record whose slot ends between those two cycles goes to
  the next slot. In high-rate mode the canceller schedule of the first half-band output made from a later ADC
  sample still uses the previous flag, and that of the second uses the new one.

Memories
========

All seven are sky130 OpenRAM macros with a read-write port 0 and a read port 1, each behind a wrapper that
registers read data at the first rising edge after it arrives, next to the macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (RW)
     - Port 1 (R)
   * - ``u_ring0`` .. ``u_ring3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ring control writes, ``core_clk``
     - despreader reads, ``core_clk``
   * - ``u_coef_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - APB, ``sys_clk``
     - canceller loads, ``core_clk``
   * - ``u_energy_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ring control writes and despreader reads, ``core_clk``
     - APB reads, ``sys_clk``
   * - ``u_frame_ram``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - despreader writes, ``core_clk``
     - APB reads, ``sys_clk``

Read data arrives after the falling edge (3 ns after it in simulation). Where a macro's ports run on different
clocks, data crosses inside the macro and only pointers and handshakes cross in logic.

Each port's clock passes through a clock gate of its own, enabled in the cycle in which the port is selected, so
that an idle port draws no clock energy; the port's select is the gate's enable. The wrapper's read-data register
stays on the register clock. The APB-side ports (port 0 of ``u_coef_ram``, port 1 of ``u_energy_ram`` and
``u_frame_ram``) take the APB setup-phase decode as their enable, timed from the APB input budget.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_hi``
     - radio PLL, north
     - 12.5 ns
     - core clock in high-rate mode
   * - ``clk_lo``
     - crystal, north, asynchronous to ``clk_hi``
     - 31.25 ns
     - core clock in low-rate mode
   * - ``clk_sys``
     - system fabric, south, asynchronous to both
     - 20.833 ns
     - APB, register file, pass-through, the ``clk_sys`` ports of three macros
   * - ``clk_scan``
     - test pin, south
     - 40 ns
     - every scan flop in scan shift

``rx_clock_ctrl`` builds ``core_clk`` next to the north clock pins. Each source has a two-flop synchronizer in its
own clock, fed by the select and by the enable of the other side, followed by a falling-edge enable flop. The core
reset clears all six flops asynchronously. Each clock is ANDed with its enable and the two are ORed, so one clock is
off before the other starts, and a source that stops high cannot hold the core clock once the core reset is
asserted. A test mux then selects ``clk_scan`` when ``test_mode`` is high. A second test mux does the same for
``clk_sys`` and gives ``sys_clk``. ``adc_clk`` is ``core_clk`` buffered to the north edge.

The SDC names every clock after its port. Each mode is a separate SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Core clock
   * - ``func_hi``
     - ``test_mode`` 0, low-side gate's enable input 0, high-side gate's enable input 1
     - ``clk_hi``
   * - ``func_lo``
     - ``test_mode`` 0, high-side gate's enable input 0, low-side gate's enable input 1
     - ``clk_lo``
   * - ``scan_shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk_scan``, also on ``sys_clk``

The case analysis stands on the gates' enable inputs, not on the enable flops, so that the enables' own paths stay
timed. Clock uncertainty is 3% of the period for setup and 50 ps for hold. Crossings between the core clock,
``clk_sys`` and the mux's own flops are asynchronous. They are bounded by ``set_max_delay -ignore_clock_latency``
at the destination period with ``set_false_path -hold``, never by a clock group.

Resets
------

``rst_core_n`` and ``rst_sys_n`` are active low and released through a synchronizer on every clock they feed.
``rst_core_n`` clears the core domain, the clock mux, ``RATE_SEL`` and the ``clk_sys`` side of every core handshake.
``rst_sys_n`` clears the rest of the ``clk_sys`` domain. The pass-through has no reset. The core reset releases the
mux first, which restarts on ``clk_lo``, and then the ``core_clk`` logic. In test mode the synchronizers are
bypassed, so the reset ports reach the flops directly. Minimum lengths and the effect of each reset alone are in the
interface document. ``IRQ_ENABLE``, with ``FRAME_LEVEL`` from release 1.4, is cleared by ``rst_sys_n`` and kept
through a core reset.

Each reset is asserted asynchronously except on the ``clk_sys`` side of the core reset, whose synchronizer samples
an asynchronously asserted copy of ``rst_core_n`` like data. The two ``clk_sys`` reset groups read each other's
registers, and a reset edge inside a setup window would leave the group that it does not clear in a state that no
cycle leads to. With the core side asserted on a ``clk_sys`` edge, every path between the groups is an ordinary
timed path. Besides that synchronizer, the asynchronous copy reaches only ``apb_pslverr``, so that a core or
``RATE_SEL`` access that ends after the port falls ends with an error. In the other direction, a decision that
``rst_sys_n`` could cut is taken in one flop that it does not clear and read a full ``clk_sys`` cycle later: the pop
of ``FRAME_POP`` and the coefficient write. The core payload can be disturbed only while no request is raised, and
the next access loads it again before it raises one. ``RATE_SEL`` is read only by the mux's synchronizers and by
logic that the reset still holds.

Scan
====

Every flop is a scan flop except the synchronizers and enable flops of the clock mux, which run on ``clk_hi`` and
``clk_lo``. Eight chains run at 25 MHz: seven on ``core_clk`` and one on ``sys_clk``, so no chain crosses between the
two trees. Flops are swapped after the floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable. The scan design
follows the scan-path chapter of *Logic Circuit Testing* (Min Yinghua, 1986) and the test-bus discussion in
*Research on Test Methods for Embedded-Core System Chips*.

Size
====

The first synthesis of the full RTL at the slow corner, with every register kept, gave 36,049 cells at
``TAPS = 16`` and about 32,000 at ``TAPS = 12``. ``TAPS`` stays at 16, which comes nearest to the planned 38,000
cells. Counts by unit come from a synthesis that keeps each unit apart (``make synth-units``), which inflates
them because nothing is optimized across unit borders. The canceller, counted in the flat netlist by the
registers that each gate feeds, takes about 19,300 cells.

.. list-table:: Cells by unit, units synthesized apart
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - ``rx_adc_if``
     - 300
     - 222
   * - ``rx_monitor``
     - 5,500
     - 5,213
   * - ``rx_halfband``
     - 2,500
     - 1,090
   * - ``rx_canceller``
     - 18,500
     - 29,916
   * - ``rx_chan_filter``
     - 3,500
     - 3,240
   * - ``rx_ring_ctrl``
     - 700
     - 285
   * - ``rx_despreader``
     - 6,500
     - 6,767
   * - ``rx_frame_ctrl``
     - 700
     - 943
   * - ``rx_apb_regs`` with ``rx_core_regs``
     - 2,000
     - 985
   * - ``rx_passthru``
     - 300
     - 144
   * - ``rx_clock_ctrl``
     - 100
     - 32

Floorplan
=========

Utilization is standard-cell area at the floorplan, scan flops included, plus macro area, over core area. The
seven macros take 1,722,852 um2 and the cells 463,351 um2, so in release 1.x 46% needed a core of 4.75 mm2. The
north row of four macros with 60 um gaps and row ends is 2,602 um long, which set the core width. The core of
release 1.x is therefore 2,602.7 um by 1,827.8 um (1.42:1) inside a 10 um margin, and its die 2,622.9 um by
1,849.6 um.

.. list-table:: Macro rows
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Facing the band
   * - north
     - ``u_energy_ram``, ``u_ring0``, ``u_ring1``, ``u_frame_ram``
     - port 0 of ``u_energy_ram``, port 1 of the others
   * - south
     - ``u_coef_ram``, ``u_ring2``, ``u_ring3``
     - port 1
   
Each row stands about 60 um inside the core edge, with a channel of placement rows between it and the edge,
because every macro has used pins on both long edges. Macros are mirrored about the x axis where needed and never
rotated. The south row leaves a wide gap between ``u_ring2`` and ``u_ring3`` for the APB pin window. The DMA band
runs west to east between the rows, with both pass-through stages near its centre. The clock pins and
``rx_clock_ctrl`` sit in the gap between ``u_energy_ram`` and ``u_ring0``.

The grid uses met1 rails, met4 straps that stop at the macro halos and met5 straps that cross the macros and drop
onto their met4 supply stripes. Signals use met1 to met4.

Release 2.0 places the same block in a die of 2,000 um by 1,800 um, the slot of a second chip, with every interface
on its edge in release 1.2's order. The core is 1,979.38 um by 1,776.16 um, and the floorplan starts at 0.615
utilization, cells at their scan size and macros over the core.

.. list-table:: Macros of the compact slot
   :header-rows: 1

   * - Place
     - Macros, west to east
     - Facing the logic
   * - north row
     - ``u_energy_ram``, ADC and clock window (60.26 um), ``u_ring0``, ``u_ring1``
     - port 0 of ``u_energy_ram``, port 1 of the ring banks
   * - south row
     - ``u_ring2``, ``u_ring3``, APB window (516.96 um)
     - port 1
   * - middle band, above the DMA band at y = 720 um
     - ``u_coef_ram`` on the west edge, ``u_frame_ram`` on the east edge
     - port 1

The rows stand 40 um inside the core edge, with rows of cells in that strip. Each channel between macros is sized
from the wires that must pass it, the side-edge and outer-edge macro pins and the window's pins, counted from the
synthesized netlist. A channel that leaves less than the met4 strap pitch between the halos holds no rows, and one
that a macro's clock pin faces is 48.3 um or more, so that the port gate stands beside its pin. The pass-through
band runs west to east at the height of the DMA pins.

Clock budgets
=============

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew
     - Split
   * - core clock, from ``clk_hi`` and from ``clk_lo``
     - 3.5 ns
     - 0.6 ns
     - at placement 0.75 ns from the pins to the root inverter's output, 1.95 ns of tree to the leaf gates'
       inputs and 0.50 ns of leaf gate with its load
   * - ``clk_sys``
     - 3.0 ns
     - 0.5 ns
     - one tree from its root inverter, which must reach three macros at the corners of the core

SRAM read data arrives 3 ns after the falling edge in simulation. Each port gate stands at its macro pin, takes
its clock from the input of the nearest register leaf, through a copy of that leaf's driver where the leaf is more
than 150 um away, and is sized to the mean arrival of the registers, so the gated edges reach the macro within the
tree's skew of the capture register's. Since release 1.3 the clock reaches the tree through an inverting test mux
and a root inverter, whose rising and falling delays differ from the mux2 of earlier releases. On the 1.3 layout
(route-37) at ss the eleven core-side port pins rise 2.59 to 3.02 ns after the clock pin, against 2.52 to 3.10 ns
at the registers, and each sees its clock high for at least 6.42 ns and low for at least 5.30 ns of the 12.5 ns
period; the three ``clk_sys`` pins rise 1.71 to 2.02 ns after ``clk_sys``, within the 1.62 to 2.01 ns of their
registers. The read window is the low phase less the 3 ns of the read and that skew. The read path is timed from
the gated clock to the capture register, and a gate's enable must be set up at the gate, a tree stage before the
macro.

Three clocks are generated in the SDC, all on a single source. ``adc_clk`` is a generated clock on its output port
in every mode, because the timer otherwise treats it as an unconstrained output, and the ADC ports are timed
against it at that pin. In ``scan_shift`` the clocks ``scan_core`` and ``scan_sys`` stand at the two root
inverters' outputs. ``clk_scan`` reaches the core tree at the north pins and the ``clk_sys`` tree at the south,
about 2 ns apart, and the two generated clocks let each tree be timed from its own root.

RTL freeze
==========

The RTL is ready to freeze at ``TAPS = 16``. The last synthesis gave 36,175 logic cells (36,185 in all), and the
placed design holds 44,732 cells with scan flops, clock tree and repair buffers, beside the taps. At the floorplan
the standard cells take 463,351 um2 and the macros 1,722,852 um2, so 46% utilization gives a core of 2,602.7 um
by 1,827.8 um (1.42:1) and a die of 2,622.9 um by 1,849.6 um. From here on an RTL change needs a reason from a
report, a review or a failing test, and the outline stays as it is: the floorplan takes the die and the core as
fixed figures and reports the utilization that results.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - The rate of a run travels with its tag through the half-band (``out_high``) and the canceller
       (``out_high``), and the channel filter takes it from there instead of the running rate.
     - With back-to-back ``RATE_SEL`` writes the second switch can land before the first run's tagged sample
       reaches the channel filter, which then took the wrong rate for that run.
