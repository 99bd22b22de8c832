================================
Cedaredge-TFB interface
================================

1 Top-level ports
=================

``tfb_top`` has the ports below, grouped by die edge. ``adc_data`` and
``dac_data`` carry lane ``i`` at bits ``[24i+23:24i]`` with the horizontal
value in the lower 12 bits.

===============  =====  ======  ===========  ==================================
Port             Dir    Width   Edge         Function
===============  =====  ======  ===========  ==================================
core_clk         in     1       west (SW)    Core clock, 127.15 MHz; scan clock
core_rst_n       in     1       west (SW)    Core reset, active low
adc_data         in     96      west         ADC samples, four bunches
adc_turn         in     1       west         Sample of slot 0 of lane 0
dac_data         out    96      south        Applied kicks, four bunches
dac_clk          out    1       south        Forwarded core clock
pclk             in     1       north        APB clock, 50 MHz
presetn          in     1       north        APB reset, active low
psel             in     1       north        APB select
penable          in     1       north        APB enable
pwrite           in     1       north        APB write
paddr            in     12      north        APB byte address
pwdata           in     32      north        APB write data
prdata           out    32      north        APB read data
pready           out    1       north        APB ready
pslverr          out    1       north        APB error
scan_en          in     1       north        Scan shift enable
test_mode        in     1       north        Test mode
scan_in          in     20      north        Scan inputs, chains 0 to 19
scan_out         out    20      north        Scan outputs, chains 0 to 19
===============  =====  ======  ===========  ==================================

Chains ``4i`` to ``4i+3`` run through lane ``i`` and chains 16 to 19 through
the top.

2 Lane ports
============

``tfb_lane`` has the ports below, all on its port edge. Every port except
``clk`` and ``rst_n`` is registered inside the lane and driven from, or
captured by, a register in the top.

=================  =====  ======  ==============================================
Port               Dir    Width   Function
=================  =====  ======  ==============================================
clk                in     1       Lane clock from its arm of the trunk
rst_n              in     1       Core reset, asynchronous assertion
smp_h              in     12      Horizontal sample
smp_v              in     12      Vertical sample
smp_turn           in     1       Turn marker, set with slot 0 of lane 0
kick_h             out    12      Horizontal kick (edge 9)
kick_v             out    12      Vertical kick (edge 9)
obs_phi_h          out    13      Horizontal motion x(n) - x(n-1) (edge 8)
obs_phi_v          out    13      Vertical motion (edge 8)
obs_mtx            out    48      Slot matrix D(s) in use (edge 8)
obs_slot           out    9       Slot of the observation (edge 8)
obs_valid          out    1       History of the observation is valid (edge 8)
mtx_we             in     1       Slot matrix write
mtx_addr           in     9       Slot matrix write address
mtx_data           in     48      Slot matrix write data
cfg_we             in     1       Configuration write
cfg_addr           in     5       0 gain h, 1 gain v, 16 + 4j + 2r + c tap T(j)[r][c]
cfg_data           in     16      Configuration write data
cfg_commit         in     1       Tap commit request (one-cycle pulse)
cfg_run            in     1       Run the datapath (feedback or adaptation on)
sts_init_done      out    1       Slot matrix initialisation has ended
sts_hist_valid     out    1       History of the kick at kick_ is valid (edge 9)
sts_marker_err     out    1       Turn marker misplaced or missing (pulse)
sts_commit_busy    out    1       Tap commit pending
scan_en            in     1       Scan shift enable
test_mode          in     1       Test mode
scan_in            in     4       Scan inputs
scan_out           out    4       Scan outputs, low until chains are stitched
=================  =====  ======  ==============================================

The lane's datapath region runs while ``cfg_run`` is set or its initialisation
is in progress. ``cfg_run`` is set by the top while ``CTRL.FB_EN`` or
``CTRL.ADAPT_EN`` is set, or the RLS still has matrix writes in flight.

3 APB registers
===============

The APB3 slave decodes ``paddr[11:0]`` as a byte address of 32-bit registers.
``paddr[1:0]`` are ignored. Every register except ``ID`` lives in the core
clock domain and is reached through a synchronizer handshake, so an access
takes several cycles of both clocks. The registers are listed below.

========  ===============  ======  =========================================
Offset    Name             Access  Fields
========  ===============  ======  =========================================
0x000     ID               RO      [31:0] 0x54464231
0x004     CTRL             RW      [0] FB_EN, [1] ADAPT_EN
0x008     STATUS           RO/W1C  [0] INIT_DONE, [4:1] HIST_VALID (lane 0 to 3),
                                   [5] COMMIT_BUSY, [6] RLS_ACTIVE,
                                   [11:8] MARKER_ERR (lane 0 to 3, sticky, W1C)
0x00C     FORGET           RW      [3:0] K, lambda = 1 - 2^-K, used limited to 2..10
0x010     KICK_LIMIT       RW      [10:0] LIMIT_H, [26:16] LIMIT_V
0x014     COMMIT           WO      [0] write 1 to commit the shadow taps of all lanes
0x018     UPDATES          RO      [31:0] count of RLS updates written, wraps
0x100+4i  GAIN_i           RW      [15:0] GAIN_H, [31:16] GAIN_V of lane i (Q2.14)
0x200+4t  TAP_t            RW      [15:0] shadow tap t = 4j + 2r + c, T(j)[r][c]
                                   (Q2.14), j < FIR_TAPS, written to all lanes
========  ===============  ======  =========================================

Reset values are 0 except ``FORGET.K`` = 7, ``LIMIT_H`` = ``LIMIT_V`` = 2047
and every gain 0x4000 (1.0). Reserved bits read 0. An access to any other
offset completes at once with ``pslverr``. A tap or gain register reads back
the value last written, not the lane's active set.
