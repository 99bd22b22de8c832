=====================================
Cedaredge-TFB integration notes
=====================================

1 Design
========

Cedaredge-TFB is the digital core of the transverse feedback chip. It sits
between the on-die four-way ADC and the kicker DAC, runs on the 127.15 MHz
core clock taken from the ADC's divider, and is configured over APB3 at
50 MHz. It is handed over as one hard block, ``tfb_top``, which contains four
placements of the hardened lane ``tfb_lane``. The function, the floorplan
and the clock trunk are given in the specification, and the ports and
registers in the interface description.

2 Ports and timing budgets
==========================

The block's timing budgets at its pins are listed below for the ``func``
mode. Each delay is the share of the period that lies outside the block, and
each is met at the slow corner (1.08 V, 125 C) and the fast corner with 5%
derate.

+--------------------------------+-------------+----------------+----------------+----------------+
| Ports                          | Edge        | Clock          | Input delay    | Output delay   |
+================================+=============+================+================+================+
| ``adc_data``, ``adc_turn``     | west        | ADC bank clock | 0.4 to 2.75 ns | --             |
+--------------------------------+-------------+----------------+----------------+----------------+
| ``dac_data``                   | south       | ``dac_clk`` at | --             | 0.0 to 3.1 ns  |
|                                |             | its pin        |                |                |
+--------------------------------+-------------+----------------+----------------+----------------+
| ``psel``, ``penable``,         | north       | pclk           | 0 to 10.0 ns   | --             |
| ``pwrite``, ``paddr``,         |             |                |                |                |
| ``pwdata``                     |             |                |                |                |
+--------------------------------+-------------+----------------+----------------+----------------+
| ``prdata``, ``pready``,        | north       | pclk           | --             | 0 to 10.0 ns   |
| ``pslverr``                    |             |                |                |                |
+--------------------------------+-------------+----------------+----------------+----------------+
| ``core_rst_n``, ``scan_en``,   | west, north | core_clk       | 0 to 1.97 ns   | --             |
| ``test_mode``, ``scan_in``     |             |                |                |                |
+--------------------------------+-------------+----------------+----------------+----------------+
| ``scan_out``                   | north       | core_clk       | --             | 0 to 1.97 ns   |
+--------------------------------+-------------+----------------+----------------+----------------+
| ``presetn``                    | north       | pclk           | 0 to 5.0 ns    | --             |
+--------------------------------+-------------+----------------+----------------+----------------+

The resets and test ports are given 25% of their clock's period. Inputs are
characterised with an sg13g2_buf_4 driver (sg13g2_buf_8 on ``core_clk`` and
``pclk``), and every output with a 20 fF load. In ``scan_shift`` every port
has 25% of the 40 ns scan period on each side. Every path between pclk and
core_clk is a synchronized handshake bounded to 7.8 ns inside the block, so
the two clocks need no phase relation.

3 ADC launch alignment
======================

The ADC input delays count from the mean clock arrival at the ADC port bank,
not from the ``core_clk`` pin. The bank's registers lie within 0.06 ns of
each other. The ADC's launch clock must therefore be delayed from
``core_clk`` at the block pin by that arrival, so that a sample changes at
the ``adc_data`` pins no earlier than 0.4 ns and settles no later than
2.75 ns after the bank's clock edge. Without the alignment the 0.4 ns
minimum delay is lost to the trunk's insertion delay and the bank sees hold
violations.

The trunk's root buffer stands at the band's SW corner, and sg13g2_buf_16
repeaters, 400 um apart at most, carry the clock up the west end of the band
and along its centre line to the die centre. There matched arm buffers feed
the four lane clock pins, and one feeds the band's trees, whose ADC and RLS
branches pass through the regional gates. The DAC bank and ``dac_clk`` are
driven from an ungated branch.

The tap latencies of the trunk are part of the hand-off. They are listed
below from the ``core_clk`` pin, as flat timing of the finished block
measures them on the sign-off extraction (maximum RC at the slow corner,
minimum at the fast one), without derates (``make flat-timing-spares`` in
the run of ``make signoff`` on commit 03137c5, rebuilt from an empty build
folder). A gate's row gives the arrival at its clock pin, and the registers
behind it follow from their own rows. The plan's figures came from the
trunk budget of the specification; the trunk and trees came out shorter.

=====================================  ==========  ==============  ==============
Tap                                    Plan        Slow corner     Fast corner
=====================================  ==========  ==============  ==============
ADC port bank, mean arrival            3.9 ns      2.682 ns        1.188 ns
ADC port bank, spread                  0.3 ns      0.039 ns        0.030 ns
DAC port bank, mean arrival            3.9 ns      2.718 ns        1.198 ns
``dac_clk`` output pin                 --          3.523 ns        1.481 ns
Lane clock pins, four lanes            1.7 ns      1.259-1.265 ns  0.572-0.577 ns
Lane datapath gates, clock pin         --          1.540-1.548 ns  0.704-0.711 ns
Lane registers                         3.9 ns      2.574-2.893 ns  1.124-1.255 ns
ADC region gate, clock pin             --          1.773 ns        0.797 ns
RLS region gate, clock pin             --          1.114 ns        0.510 ns
RLS registers, mean                    3.9 ns      2.654 ns        1.174 ns
Merge and DAC registers, mean          3.9 ns      2.715 ns        1.196 ns
Register file and CDC, mean            3.9 ns      2.708 ns        1.192 ns
SRAM clock pins                        up to 0.4   2.178-2.618 ns  0.974-1.167 ns
                                       ns early
All core clock registers               3.9 ns      2.574-2.893 ns  1.124-1.255 ns
=====================================  ==========  ==============  ==============

4 Forwarded DAC clock
=====================

``dac_clk`` is ``core_clk`` forwarded from the DAC bank's own regional driver
and routed beside the ``dac_data`` bus to the south edge. It is never gated.
It runs during both resets, and in ``scan_shift`` it carries the scan clock.
The DAC must capture ``dac_data`` on the rising edge of ``dac_clk``. At the
block pins the data are valid at least 3.1 ns before that edge and stay
valid until it, so the chip must route ``dac_clk`` and ``dac_data`` to the
DAC with matched delays. ``dac_data`` is 0 from a core reset until the
feedback switch closes.

5 Resets
========

``core_rst_n`` and ``presetn`` can be asserted and released in any order.
Each is asserted asynchronously and released through a synchronizer in its
own clock domain, and the minimum lengths below must be met with ``core_clk``
running.

==============  ================================  ===================================
Reset           Minimum length                    Ready after release
==============  ================================  ===================================
``core_rst_n``  16 core_clk cycles (125.8 ns)     ``STATUS.INIT_DONE`` after 518 to
                                                  520 core_clk cycles
``presetn``     5 pclk cycles (100 ns)            core-register accesses from the 5th
                                                  pclk edge
==============  ================================  ===================================

Until ``INIT_DONE`` the slot matrices and covariance banks are being
initialised and the feedback switch stays open, but the registers can be
written. Kicks reach the DAC three full turns after the first turn marker
that follows ``INIT_DONE``, provided ``CTRL.FB_EN`` is set. In ``scan_shift``
(``test_mode`` = 1) both resets bypass their synchronizers and act directly.

6 Power pins and grid
=====================

The block has one supply, ``VDD`` at the core voltage (1.2 V nominal), and
one ground, ``VSS``. The SRAMs' array supply is joined to ``VDD`` inside the
block. The lanes bring their supply pins out on TopMetal1 straps, which the
top's grid joins from TopMetal2, and the block's supply pins lie on
TopMetal2. The static IR drop inside the block is limited to 3% per rail,
1.5% in the lane and 1.5% in the top, measured from the block's supply pins.
The chip grid's own drop comes on top of that.

The grid of each level is listed below. The lane's straps run across its
SRAMs, which block Metal1 to Metal4, and the top joins each lane's TopMetal1
straps from TopMetal2 with vias only.

=====================  ============================================  ============================================
Layer                  Lane                                          Top
=====================  ============================================  ============================================
Metal1                 rails on every row (0.44 um)                  rails on every row (0.44 um)
Metal5                 stripes over each SRAM, 2.0 um at 20 um,      stripes over each SRAM, 2.0 um at 20 um,
                       joining its Metal4 supply pins                joining its Metal4 supply pins
TopMetal1              straps of 2.2 um at 75.6 um, the lane's       straps of 2.2 um at 75.6 um in the band
                       supply pins
TopMetal2              --                                            straps of 4.0 um at 75.6 um over the whole
                                                                     die, the block's supply pins
=====================  ============================================  ============================================

The static IR drop is shared out as 1.5% to the lane and 1.5% to the top.
The sign-off runs of release 1.6 measured 0.08% (VDD) and 0.11% (VSS) in the
lane and 0.13% and 0.22% in the top. Both take the supply on every strap of the level's top layer,
not at the chip's bumps, so the figures hold for a chip grid that feeds the
block's TopMetal2 straps along their length.

7 Floorplan, keep-outs and layers
=================================

The block is 2946.72 x 2358.72 um. The four lanes sit in the quadrants
(lane 0 southwest, 1 southeast, 2 northwest, 3 northeast) with a 40 um
channel between west and east, and the top's band runs across the middle
with the covariance SRAMs in its west and east arms. The pins lie on the
edges given in section 2. The layers that the block uses are listed below.

==================  ===============================================================
Layer               Use in the block
==================  ===============================================================
Metal1 to Metal5    signal routing of the lanes and the top, fully blocked in the
                    LEF over the block
TopMetal1           lane and top supply straps, top signal routing and clock
                    trunk
TopMetal2           top supply straps and supply pins
==================  ===============================================================

The chip must not route over the block on any layer, since the LEF
obstructs every routing layer inside the outline. Every macro keeps a 20 um
halo free of cells inside the block, so no keep-out is asked of the chip
beyond the outline.

8 Test mode, scan and registers
===============================

``test_mode`` and ``scan_en`` are 0 in normal operation. For scan shift both
are 1, ``core_clk`` carries the 25 MHz scan clock, the pclk domain shifts on
it through the clock mux, every clock gate is held open by ``scan_en``, and
both resets bypass their synchronizers. The chains are listed below.

=========  =============================  ===============================
Chains     Path                           Length
=========  =============================  ===============================
4i         lane i, for i = 0 to 3         383 flops
4i + 1     lane i                         383 flops
4i + 2     lane i                         383 flops
4i + 3     lane i                         382 flops
16         the top                        2,048 flops
17         the top                        2,048 flops
18         the top                        2,048 flops
19         the top                        2,047 flops
=========  =============================  ===============================

Each chain shifts on the rising edge and is tied to ``scan_in[n]`` and
``scan_out[n]``. Lockup latches stand where a chain crosses between clock
branches. The APB registers, their reset values and the outcome of every
pair of requests that can meet are given in the interface description,
sections 3 to 5. Section 3 there also gives the probe amplitude
(``PROBE.A``) that a response needs where it is identified from the initial
covariance word.


9 Hand-off files
================

``make views`` writes the hand-off files from the routed databases of both
levels and the extraction of their sign-off runs, into one folder for each
level under ``build/views/``. The files are listed below, where CORNER is
``slow``, ``typ`` or ``fast`` and MODE is ``func`` or ``scan_shift``.

========================================  ========  ==============================================
File                                      View      Content
========================================  ========  ==============================================
``tfb_top.gds``                           GDS       the signed-off layout, with the lanes merged
``tfb_top.lef``                           LEF       abstract with signal pins, ``VDD`` and ``VSS``
                                                    on TopMetal2 and obstructions on Metal1 to
                                                    TopMetal2
``tfb_top.CORNER.lib``                    Liberty   ``func`` timing model, late view
``tfb_top.CORNER.early.lib``              Liberty   ``func`` timing model, early view
``tfb_top.scan_shift.CORNER.lib``         Liberty   ``scan_shift`` timing model, late view
``tfb_top.scan_shift.CORNER.early.lib``   Liberty   ``scan_shift`` timing model, early view
``tfb_top.v``                             Netlist   routed and scan stitched, lanes as instances
``tfb_top.CORNER.spef``                   SPEF      sign-off extraction of the top
``tfb_top.MODE.CORNER.sdc``               SDC       constraints of one mode and corner
``tfb_lane.gds``                          GDS       the signed-off lane layout
``tfb_lane.lef``                          LEF       lane abstract, supply pins on TopMetal1
``tfb_lane.CORNER.lib``                   Liberty   lane timing model, ``func``
``tfb_lane.v``                            Netlist   routed and scan stitched
``tfb_lane.CORNER.spef``                  SPEF      sign-off extraction of the lane
``tfb_lane.MODE.CORNER.sdc``              SDC       lane constraints of one mode and corner
========================================  ========  ==============================================

The folder's ``MANIFEST`` gives the size and SHA-256 checksum of every file,
with the commit and the sign-off runs that made them. The extraction is the
maximum RC at the slow corner and the minimum at the fast one.

The timing model gives the port timing against the clock pins, with the
clock's insertion. The late view of a corner is read as its maximum library
and the early view as its minimum library (``read_liberty -max`` and
``-min`` in OpenSTA). The two differ in the ``dac_data`` arcs only, which
hold the common clock path that the DAC bank shares with ``dac_clk``, so
these arcs must be timed against ``dac_clk``. The model's delays carry no
derate and its checks do, so the reader applies the SDC's 5% derates. The
input checks hold the block's slack behind an sg13g2_buf_4, because up to
1.3 mm of wire lies between some pins and their first buffer, and the
output arcs are moved onto the block's own output slack in the same way.

Every SDC counts its delays from the block's clock pins. A delay that the
project counts from the mean clock arrival holds the arrival of the file's
corner, so each SDC serves its own corner only. With the late and early
views and the SDC of a corner, every interface group is timed within 20 ps
of sign-off at the slow and fast corners (``make views-check``).

The files are written from the finished layouts of release 1.6, those of
the spare stage of each level, and from their sign-off runs. The lane's
files are those of release 1.3. The hand-off views of releases 1.0 to 1.2
are made at commit 14c8e3b, those of release 1.3 at commit 0ac5efe, those
of release 1.4 at commit bd22113 and those of release 1.5 at commit
7591b23.

10 Spare cells
==============

Each level holds clusters of spare cells for a later change in metal alone,
named ``spare_NN_KIND_I`` with their tie cells ``spare_NN_tie_I``. Their
kinds, counts and places, the layers that such a change may use and how a
spare flip-flop gets its clock and reset are given in the specification,
section 12. The spares' inputs are tied low and their outputs are open, so
they draw leakage only. Equivalence, scan and power views treat them as
ordinary cells of the netlist.
