=============================
Floorplan of the compact slot
=============================

Release 2.0 places the block in a die of 2,000 um by 1,800 um. The core is the die less a 10 um margin, 1,979.38
um by 1,776.16 um on the site and row grid. The seven SRAMs cover 1,722,852 um2 and the cells, with every flop at
its scan size, 438,930 um2, so the floorplan starts at 0.615 (cells and macros over the core, measured by
``scripts/check_floorplan.py``), against 0.46 in release 1.x. A row of two ring banks and a 32x256 macro is 1,846.58
um wide in whole sites, which leaves 132.80 um for all the channels of that row.

Two floorplans were built to the routed layout. Both keep the energy RAM and ring banks 0 and 1 in the north row
with the ADC and core clock window between the first two, the coefficient RAM in the middle band by the canceller,
the DMA band at y = 720 um, and the pins of every edge in release 1.2's order.

.. list-table::
   :header-rows: 1

   * - Candidate
     - South row, west to east
     - Middle band
     - APB window
   * - A (chosen)
     - ``u_ring2``, ``u_ring3``, APB window
     - ``u_coef_ram`` on the west edge, ``u_frame_ram`` on the east edge, both above the DMA band
     - 549.16 um
   * - B
     - ``u_ring2``, ``u_ring3``, APB window, ``u_frame_ram``
     - ``u_coef_ram`` on the west edge
     - 116.84 um, the 104 pins at 0.92 um

Channels
========

No make rule runs the count: ``scripts/channel_wires.py`` reads a floorplan DEF, the SRAM LEFs and
``flow/settings.tcl``. A macro pin counts when its net reaches another pin. Each channel of a row is charged with
the side-edge pins of the macros that face it, the outer-edge pins of the macros beside it (each to the nearer
channel, since its wire runs along the outer strip and turns there) and the block pins in it. Tracks are the met2
and met4 tracks across the channel. An outer strip is charged with the most outer-edge wires that run side by side
at any point along it, against its met3 tracks. The script stops with an error when the settings name a macro that
the layout lacks; with ``u_ring1`` renamed ``u_ring9`` in a copy of the settings it gave
``channel_wires: macro u_ring9 of the settings is not in build/floorplan/peppermint_rx.def`` and exit 1.

Candidate A, as built in compact-19 and kept to compact-29, the layout of release 2.0:

.. code-block:: text

   row    channel          from       to   width  side outer  pins wires tracks   use
   north  -               10.12    22.54   12.42     9    16     0    25     40  0.62
   north  adc            502.32   562.58   60.26    14    56    25    95    196  0.48
   north  -             1245.68  1294.90   49.22    16    40     0    56    160  0.35
   north  -             1978.00  1989.88   11.88     6     2     0     8     37  0.22
   north  strip                            40.54     0   114     0    38     59  0.64
   south  -               10.12    58.42   48.30    10    38     0    48    157  0.31
   south  -              741.52   789.82   48.30    16    40     0    56    157  0.36
   south  apb           1472.92  1989.88  516.96     6     2   104   112   1684  0.07
   south  strip                            42.58     0    80     0    38     62  0.61
   band   u_coef_ram      10.12    30.36   20.24     9     0     0     9     66  0.14
   band   u_frame_ram   1941.10  1989.88   48.78     9     0     0     9    159  0.06

Candidate B (compact-7), the channels that differ:

.. code-block:: text

   row    channel          from       to   width  side outer  pins wires tracks   use
   south  -               10.12    22.54   12.42    10    38     0    48     40  1.20
   south  -              705.64   721.74   16.10    16    40     0    56     52  1.08
   south  apb           1404.84  1521.68  116.84    16    14   104   134    379  0.35
   south  -             1976.98  1989.88   12.90     9     0     0     9     42  0.21
   south  strip                            40.26     0    92     0    38     59  0.64

The ring banks write through port 0, whose data, mask and two address pins sit on the bottom edge in the west half
of the macro, so 38 of ring bank 2's 40 outer-edge wires turn into the channel at its west end. Compact-1 to
compact-7 gave that channel 12.42 um (1.20 of its tracks); compact-8 widened it to 24.38 um from the APB window.
From compact-10 on, a channel that a macro's clock pin faces (the west side of the south ring banks and of ring
bank 1, the east side of the frame RAM) is 48.3 um or more, which leaves one strap pitch of rows between the halos
for the port gate beside its pin; the APB window gave the room and shrank to 516.96 um.
In candidate B the four south channels and the APB window share 157 um, and the APB window cannot go below 116.84
um with its pins one met2 track pair apart, so the two ring channels carry more wires than they have tracks.

Channels narrower than the met4 strap pitch (27.14 um) between their halos hold no rows: the floorplan removes every
row narrower than that, with its taps. Both outer strips keep their rows. The energy RAM's system read port faces
the north edge, and its data nets broke the SRAM's 0.028 pF output limit (32 pins, up to 0.051 pF, in compact-2
and compact-3, whose strips were bare) until repair could buffer them in the strip; the south strip holds the port
gates of the south ring banks, and in compact-9, where it was bare, sign-off found a 0.768 ns edge at
``u_ring2.u_macro/din0[23]`` against the SDC's 0.75 ns. At 40 um both supplies' met5 straps cross a strip's met4
straps; at 20 um the router added a VSS met5 strap there that did not reach the die edges. Soft blockages over the
narrow channels and the outer strips keep the placer's density there low.

Trial layouts
=============

Each run went from the floorplan to the routed, repaired layout. Figures are at ss_100C_1v60 in ``func_hi``,
setup and SRAM read slack from the flow's extraction, hold the worst of every mode at ss, tt and ff, and the clock
trees as ``make clock-check`` reports them (``clk_hi``, then ``clk_sys``, insertion and skew in ns). Overflow is
that of the last global route before detailed routing; every run ended its detailed route with no violation.
Compact-2, compact-6 and compact-7 ran in scratch copies at other thread counts than the rest (8), so their layouts
are not repeated by ``make``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, wire length (global, m)
     - Setup, hold
     - Worst SRAM read
     - ``clk_hi``
     - ``clk_sys``
   * - compact-1
     - candidate A, first channel widths, 20 um strips with rows, tree clusters 120 um across
     - 0, 3.267
     - 0.769, 0.125
     - n.r.
     - **3.748, 0.602**
     - 2.184, 0.322
   * - compact-2
     - both strips bare, clusters 200 um
     - 0, n.r.
     - 0.035, 0.115
     - 2.758 (``u_ring2``)
     - 3.174, 0.510
     - 2.469, **0.547**
   * - compact-3
     - the ``clk_sys`` port gates balanced by the tree builder
     - 0, n.r.
     - 0.550, 0.061
     - n.r.
     - 3.149, 0.511
     - 2.122, 0.366
   * - compact-4
     - 40 um strips, rows kept in the north strip
     - 0, 3.229
     - 0.186, 0.089
     - n.r.
     - **3.531**, 0.547
     - 2.783, **0.517**
   * - compact-5
     - four ``clk_sys`` spare groups, port gates sized toward the registers
     - 0, n.r.
     - n.r.
     - n.r.
     - **3.533**, 0.548
     - 2.781, **0.516**
   * - compact-6
     - clusters 300 um
     - 0, 3.215
     - 0.489, 0.095
     - n.r.
     - 3.086, 0.530
     - 2.600, 0.450
   * - compact-7
     - candidate B
     - 0, 3.262
     - 0.702, 0.106
     - 3.059 (``u_ring2``)
     - 3.286, 0.582
     - 2.476, 0.428
   * - compact-8
     - candidate A, south-west channel 24.38 um
     - 0, 3.230
     - 0.103, 0.104
     - 3.188 (``u_ring2``)
     - 3.242, 0.564
     - 2.373, 0.426
   * - compact-9
     - 0.15 ns of setup margin in repair after routing
     - 0, 3.230
     - 0.781, 0.129
     - 3.162 (``u_ring2``)
     - 3.240, 0.557
     - 2.373, 0.426
   * - compact-10
     - channels facing clock pins 48.3 um, both strips with rows
     - 0, n.r.
     - 0.161, 0.010
     - n.r.
     - 3.238, 0.559
     - 2.545, 0.497
   * - compact-19
     - the tree's leaves and their drivers (``runs/clock_tree.rst``, compact-11 to compact-18 between)
     - 0, 3.205
     - 0.402, 0.081
     - 2.732 (``u_ring2``)
     - 3.170, 0.589
     - 2.312, 0.383
   * - compact-29
     - 50 spare groups, the tree's leaves at 0.032 pF (``runs/clock_tree.rst``, compact-20 to compact-28 between)
     - 0, 3.234
     - 0.329, 0.132
     - 2.251 (``u_ring2``)
     - 3.324, 0.537
     - 2.403, 0.362

The global router's tightest area, as a share of what detailed routing can fill, was 114 to 116% in every run, and
the share of the die above 100% was 1.1% in candidate A (at the canceller, near (700, 700) um, or at the APB
window's corner by ``u_ring3``) and 1.6% in candidate B (at the mouth of the 16.10 um channel between the south ring
banks). Compact-19's tightest area is 118%, at the top of the coefficient RAM, and compact-29's 117% with 1.3% of the
die above 100%, at the canceller near (730, 680) um. Detailed routing left 2.41 m of wire in compact-29, 2.39 m in
compact-19, 2.41 m in compact-9 and 2.44 m in compact-7.

Candidate A was chosen, and built on to compact-29. Every channel of it stays within 0.64 of its tracks, its
congestion is lower, and its APB pins keep a window close to release 1.x's width. Candidate B gave 0.2 ns more setup
slack than the candidate A run before it (compact-6) and 0.3 ns more SRAM read slack in its one run, and its core
tree was 0.20 ns longer and 0.05 ns wider in skew; its south channels carry more wires than they have tracks and
its APB pins stand as close as the pin layer allows. The worst setup path is the canceller's, from ``phase`` to a
multiplier's ``imag_high`` register, and its slack moved between 0.04 and 0.78 ns with the skew between its two
registers from run to run, which the setup margin from compact-9 on holds. The slowest SRAM read is ring bank 2's,
the farthest from the despreader, with 2.25 ns to spare in compact-29.
