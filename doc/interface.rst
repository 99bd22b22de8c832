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
sts_hist_valid     out    1       History of the kick at ``kick_h`` and ``kick_v`` is valid (edge 9)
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
0x00C     FORGET           RW      [3:0] K, lambda = 1 - 2^-K, used limited to 2..15
0x010     KICK_LIMIT       RW      [10:0] LIMIT_H, [26:16] LIMIT_V
0x014     COMMIT           WO      [0] write 1 to commit the shadow taps of all lanes
0x018     UPDATES          RO      [31:0] count of RLS updates written, wraps
0x01C     PROBE            RW      [7:0] A, probe amplitude in kick LSBs
0x020     SKIP_GUARD       RO      [15:0] updates skipped in the restart guard, wraps
0x024     SKIP_VALID       RO      [15:0] updates skipped for history not valid, wraps
0x028     SKIP_FLAG        RO      [15:0] updates skipped for a clear FLAG, wraps
0x02C     SKIP_ALPHA       RO      [15:0] updates skipped for abs(alpha) < lambda/2,
                                   wraps
0x030     SKIP_BOUND       RO      [15:0] updates skipped at the exponent bound, wraps
0x034     SKIP_MOTION      RO      [15:0] updates skipped below the motion floor, wraps
                                   (release 1.1)
0x038     MOTION_FLOOR     RW      [7:0] FLOOR, motion floor in LSBs of x, used
                                   limited to A/2 (release 1.1)
0x100+4i  GAIN_i           RW      [15:0] GAIN_H, [31:16] GAIN_V of lane i (Q2.14)
0x200+4t  TAP_t            RW      [15:0] shadow tap t = 4j + 2r + c, T(j)[r][c]
                                   (Q2.14), j < FIR_TAPS, written to all lanes
========  ===============  ======  =========================================

Reset values are 0 except ``FORGET.K`` = 10, ``LIMIT_H`` = ``LIMIT_V`` = 2047,
``MOTION_FLOOR.FLOOR`` = 16 and every gain 0x4000 (1.0). Reserved bits read 0.
An access to any other offset completes at once with ``pslverr``. In release
1.0 the offsets 0x034 and 0x038 are other offsets and answer with ``pslverr``.
A tap or gain register reads back the value last written, not the lane's
active set.

``PROBE.A`` must move both planes of a response by at least the floor in use
where the initial word's ``alpha`` is near 0 for every sign pair
(specification, section 6.6). ``[-0.25 0.5; -0.5 -0.25]`` needs ``A = 64`` at
the reset ``MOTION_FLOOR``. With a smaller ``A`` the slot mostly keeps its
initial word and ``SKIP_ALPHA`` counts its updates. A sample whose noise
carries the low plane over the floor is counted in ``SKIP_BOUND``, or in
``UPDATES`` where it is deferred or written, and a written one starts
identification with large first steps of ``D``.

The ``TAP`` offsets whose ``j`` is not below ``FIR_TAPS`` count as other
offsets. A write to ``ID``, ``UPDATES`` or a ``SKIP_`` counter completes without
error and changes nothing, and a read of ``COMMIT`` returns 0. A write to ``STATUS`` acts only
on the ``MARKER_ERR`` bits written as 1.

4 APB transfers
===============

4.1 Timing
----------

The slave decides a transfer in its setup cycle, or in any later access cycle
until ``pready``. ``pready`` is registered and high for one pclk cycle, the
last access cycle of the transfer, and ``pslverr`` and ``prdata`` are valid
only in that cycle. ``prdata`` is 0 for writes and for errors. The number of
wait states for each kind of access is given below.

===========================================  ==================================
Access                                       Wait states
===========================================  ==================================
``ID``                                       0
Other offset (``pslverr``)                   0
Core register, core in reset                 0, with ``pslverr``
Core register                                4 to 6
Core register, right after a core access     5 to 9
===========================================  ==================================

A core-register access raises a level request at the pclk edge that ends its
setup cycle, or at the first later edge at which the acknowledge of the
previous access is seen low. The request reaches the core through a two-stage
synchronizer. The register file carries the access out in its next cycle, or
in two cycles for a gain write, and raises an acknowledge, which returns
through a two-stage synchronizer on pclk and sets ``pready``. The acknowledge
rises 4 to 6 core_clk cycles after the request, up to 47 ns, and ``pready``
follows 2 to 3 pclk edges later, which gives the 4 to 6 wait states. The
request falls with ``pready``, and the acknowledge falls after it. Core
accesses are therefore carried out one at a time and in order. An access
whose setup cycle directly follows the last cycle of another core access
still sees that acknowledge high, so its request rises 1 to 3 edges late and
it takes 5 to 9 wait states. After 3 idle cycles or more the acknowledge is
always seen low. These counts hold over the range of clock frequencies given
in the specification, section 8.3.

4.2 During resets
-----------------

While ``presetn`` is asserted, ``pready``, ``pslverr`` and ``prdata`` are 0
and no transfer is answered. The slave leaves reset 2 pclk edges after
``presetn`` rises. From then on ``ID`` and other offsets are answered, and
core-register accesses are held in wait states for 2 more edges while the
slave's copy of the core reset state refills. A transfer that the master
holds through an APB reset is decided afresh after it.

While the slave's copy shows the core reset, every core-register access ends
at once with ``pslverr``, and a request in flight is withdrawn with
``pslverr``. The copy follows ``core_rst_n`` within 3 pclk edges of its fall,
and 2 to 3 pclk edges after the top's synchronized core reset rises, which
is 2 core_clk edges after ``core_rst_n``. ``ID`` is answered throughout. The
minimum length of each reset is given in the specification, section 8.3.

5 Requests that meet
====================

The outcome wherever two requests can meet on one register, address or
resource is listed below. Cases that the design rules out are listed with the
rule that excludes them.

+------------------------------------+----------------------------------------------------+
| Requests                           | Outcome                                            |
+====================================+====================================================+
| ``STATUS`` W1C of a ``MARKER_ERR`` | The set wins and the bit stays set.                |
| bit and a marker error of that     |                                                    |
| lane in one core cycle             |                                                    |
+------------------------------------+----------------------------------------------------+
| ``COMMIT`` while a commit is       | One commit is pending. The copy takes the shadow   |
| pending                            | taps as they are at the copy.                      |
+------------------------------------+----------------------------------------------------+
| Shadow tap write in the cycle of   | The copy takes the old value. The new value stays  |
| the copy                           | in the shadow set for the next commit.             |
+------------------------------------+----------------------------------------------------+
| ``TAP`` write, then ``COMMIT``     | The commit includes the write, since core accesses |
|                                    | are carried out in order.                          |
+------------------------------------+----------------------------------------------------+
| ``CTRL`` write clearing            | The update completes and is written unless         |
| ``ADAPT_EN`` while an RLS update   | skipped. One more update or probe mark can start,  |
| is in flight                       | in the cycle after the access cycle, and none      |
|                                    | after it. The lanes keep running until the matrix  |
|                                    | writes of the updates in flight have landed.       |
+------------------------------------+----------------------------------------------------+
| ``CTRL`` write setting             | The 496-cycle restart guard starts again from the  |
| ``ADAPT_EN`` while the RLS still   | write.                                             |
| drains                             |                                                    |
+------------------------------------+----------------------------------------------------+
| ``FORGET`` write while an update   | Each update uses ``K`` as it was when the update   |
| is in flight                       | started.                                           |
+------------------------------------+----------------------------------------------------+
| ``PROBE`` write                    | The 496-cycle restart guard starts again from the  |
|                                    | write, so no update is written in the 496 cycles   |
|                                    | after it. A slot probed before the write is never  |
|                                    | updated with the new amplitude.                    |
+------------------------------------+----------------------------------------------------+
| ``PROBE`` write while an update is | The update uses ``A`` as it was when the update    |
| in flight                          | started, and completes unless skipped.             |
+------------------------------------+----------------------------------------------------+
| ``MOTION_FLOOR`` write while an    | The update uses ``FLOOR`` as it was in the core    |
| update is in flight (release 1.1)  | cycle before it started.                           |
+------------------------------------+----------------------------------------------------+
| ``MOTION_FLOOR`` write and the     | The restart guard does not start again. Updates    |
| restart guard (release 1.1)        | that start two core cycles or more after the       |
|                                    | register changes use the new ``FLOOR``.            |
+------------------------------------+----------------------------------------------------+
| ``PROBE`` or ``KICK_LIMIT`` write  | The probe and the feedback limit of a kick take    |
| while a probed kick passes the     | ``A`` and both limits of one cycle.                |
| merge                              |                                                    |
+------------------------------------+----------------------------------------------------+
| Skip and write-back of one update  | An update is counted once, in ``UPDATES`` or in    |
|                                    | the counter of its first skip cause. The causes    |
|                                    | are tested in the order guard, valid, flag,        |
|                                    | motion, alpha and bound, so an update with a clear |
|                                    | ``FLAG`` and motion below the floor counts in      |
|                                    | ``SKIP_FLAG``. Release 1.0 has no motion cause.    |
+------------------------------------+----------------------------------------------------+
| ``KICK_LIMIT`` write               | Both limits change at one edge.                    |
+------------------------------------+----------------------------------------------------+
| ``GAIN_i`` write                   | ``GAIN_H`` reaches lane ``i`` one core cycle       |
|                                    | before ``GAIN_V``, so one sample can be scaled     |
|                                    | with the new horizontal and the old vertical gain. |
+------------------------------------+----------------------------------------------------+
| Two core accesses back to back     | The second starts after the handshake of the first |
|                                    | has returned to idle. Both are carried out, in     |
|                                    | order.                                             |
+------------------------------------+----------------------------------------------------+
| Core access while the core is in   | ``pslverr`` with no wait state. Nothing is carried |
| reset                              | out.                                               |
+------------------------------------+----------------------------------------------------+
| Core reset during a core access    | ``pslverr``, unless the acknowledge has already    |
|                                    | reached the slave, in which case the transfer ends |
|                                    | without error within 4 pclk cycles of the          |
|                                    | assertion. The access is never carried out after   |
|                                    | the reset.                                         |
+------------------------------------+----------------------------------------------------+
| APB reset during a core access     | The transfer is not answered. If the request had   |
|                                    | already reached the core, the core carries the     |
|                                    | access out once, so a cut-off write may or may not |
|                                    | take effect.                                       |
+------------------------------------+----------------------------------------------------+
| Core access in the first cycle     | Held in wait states until the slave's copy of the  |
| after ``presetn`` ends             | core reset state has refilled, then carried out.   |
+------------------------------------+----------------------------------------------------+
| Core access in the first cycle     | ``pslverr`` until the slave's copy shows the core  |
| after ``core_rst_n`` ends          | running, then carried out. Either outcome can      |
|                                    | occur in the pclk edge at which the copy changes.  |
+------------------------------------+----------------------------------------------------+
| ``mtx_`` write to the address read | The write is dropped and not retried. The RLS      |
| at the matrix port B in that cycle | schedule never issues one.                         |
+------------------------------------+----------------------------------------------------+
| ``mtx_`` write and a realignment   | A write that the lane's port register takes at or  |
|                                    | after the edge at which the realigning sample      |
|                                    | enters the input register is dropped, and so is    |
|                                    | every write until the lane reports history valid   |
|                                    | again. A write taken one edge or more before it is |
|                                    | made (specification, section 4.2).                 |
+------------------------------------+----------------------------------------------------+
| RLS update and a realignment of    | With edges counted for the update's own sample, a  |
| its lane                           | realigning sample that enters at edge 41 or        |
|                                    | earlier leaves neither ``Q`` nor ``D`` written,    |
|                                    | and ``SKIP_VALID`` counts the update unless it is  |
|                                    | in the restart guard. At edge 39, 40 or 41 the top |
|                                    | has raised ``mtx_we`` at edge 40 and the lane      |
|                                    | drops the write, and the top cancels the           |
|                                    | write-back at edge 43. A realigning sample at edge |
|                                    | 42 or later leaves the update as it would be       |
|                                    | without it (specification, section 6.8).           |
+------------------------------------+----------------------------------------------------+
| RLS update and a datapath stop,    | ``Q`` and ``D`` are written together. The lanes    |
| core reset or initialisation       | run until every update in flight has been decided. |
|                                    | A core reset can cut an update between its two     |
|                                    | writes, but the initialisation after it writes     |
|                                    | every ``Q`` and ``D`` again. No update starts      |
|                                    | before the initialisation has ended.               |
+------------------------------------+----------------------------------------------------+
| Read, probe write and write-back on| Excluded by the RLS schedule. No bank sees two     |
| one covariance bank                | accesses in one cycle.                             |
+------------------------------------+----------------------------------------------------+
| Update of a slot whose previous    | Excluded. A slot is updated once in eight turns.   |
| update is in flight                |                                                    |
+------------------------------------+----------------------------------------------------+
| History read and write on one      | Excluded. Read and write are two slots apart.      |
| address                            |                                                    |
+------------------------------------+----------------------------------------------------+
| ``STATUS`` or ``UPDATES`` read     | The value in the core cycle in which the access is |
| while the flags or the count       | carried out. An update counts at its write-back.   |
| change                             | ``INIT_DONE`` is set one edge after the lanes'     |
|                                    | ``sts_init_done`` and the RLS's ``init_done`` are  |
|                                    | all set, and a ``MARKER_ERR`` bit one edge after   |
|                                    | its lane's ``sts_marker_err``. ``HIST_VALID`` is   |
|                                    | the kick merge's edge-10 copy of each lane's       |
|                                    | ``sts_hist_valid``, ``COMMIT_BUSY`` the OR of the  |
|                                    | lanes' own flags and ``RLS_ACTIVE`` the enable     |
|                                    | register ``rls_clock_on``.                         |
+------------------------------------+----------------------------------------------------+
| ``COMMIT``, then a ``STATUS`` read | ``COMMIT_BUSY`` is already set, because the lanes  |
|                                    | set it within 3 core cycles, sooner than the next  |
|                                    | access can arrive.                                 |
+------------------------------------+----------------------------------------------------+
