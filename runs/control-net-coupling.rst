.. ---------------------------------------------------------------------------
.. control-net-coupling.rst
.. Coupling noise on the top's reset, test and enable nets
.. ---------------------------------------------------------------------------

========================================
Coupling noise on the top's control nets
========================================

1 Finding
=========

The repair of the top's route step (release 1.0) and of the release 1.1 ECO
warns that neighbours could throw ``presetn``, the APB reset input:

.. code-block:: text

   [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set
   or reset pins: presetn may move by 0.67 of the supply. Stronger drivers,
   buffers or space for the wires cure it.

The release 1.0 route step gave 0.75 for two nets on its global routes.
``presetn`` resets the APB domain through ``u_clock.u_apb_reset`` and, in
test mode, straight through its bypass multiplexer, so a glitch that passes
its first cell resets the APB registers.

The cause is the floorplan. All 125 north-edge pins, ``presetn``,
``test_mode`` and ``scan_en`` among them, sit in the 40 um channel between
``u_lane2`` and ``u_lane3``. The channel has no rows, so the first cell of
each input stands below the lanes, about 840 um from its pin, and 45 signal
nets run down the channel side by side on Metal2 and Metal4. ``presetn``
runs 863 um (Metal4 834 um) to ``rebuffer9936`` (``sg13g2_buf_2``), behind
which two hold buffers and ``input8252`` drive the reset multiplexer and the
two synchronizer stages. The net is driven only from outside, by the
``sg13g2_buf_4`` of the constraints (1.57 kOhm at the slow corner). Of its
108.7 fF of wire, 103.6 fF couple to 27 nets, mostly APB and scan inputs
that switch: ``pwdata[8]`` 18.2 fF over 442 um, ``scan_in[19]`` 17.7 fF over
423 um, ``pwdata[20]`` 17.0 fF over 391 um. Only 5.1 fF go to ground.
``core_rst_n`` also runs 807 um from its pin, but beside the west edge,
where it couples 15.7 fF to ``core_clk`` and has 50.6 fF to ground.

Inside the die the same kind of net is thrown where an X1 cell drives a long
wire. The ADC clock gate's enable is inverted by an ``sg13g2_inv_1`` next to
its register at x = 1038 um and runs 885 um to the gate at x = 173 um. The
flops without a reset take ``RESET_B`` from one tie cell through a tree of
1,177 buffers, mostly ``sg13g2_buf_1``, of which some drive 600 to 800 um.
The ``scan_en`` tree has the same X1 branches.

2 Estimate and bound
====================

``tools/coupling.tcl`` extracts the routed layout with the couplings kept
and reports every net that holds a control level: the control ports, the
nets down from them through repeaters, and the nets up from every reset,
clock-gate enable and lane control pin through repeaters. Neighbours on
supplies, behind tie cells or in the victim's own tree are taken as quiet.
Each other neighbour i couples ``Cc_i`` into the victim's total load ``C``
(wire and pins), which its driver holds through
``R = R_drive + R_wire / 2``. A ramp of length ``t_i`` then throws the
victim by

.. code-block:: text

   Vn / Vdd = sum over i of  (Cc_i / C) (tau / t_i) (1 - exp(-t_i / tau)),   tau = R C

``R_drive`` is the Liberty drive resistance of the driving cell (for a port
the driving cell of the constraints, for a tie cell that of
``sg13g2_buf_1``), and ``t_i`` is the neighbour's least slew at its driver
divided by 0.6, since Liberty measures slews from 20 to 80 %. With ``tau``
far above every ``t_i`` the figure falls to charge sharing, the sum of
``Cc_i / C``, which the report also gives. All neighbours are taken to
switch together, in the same direction.

The model was checked against the simulator at the slow corner (1.08 V,
125 C, slow devices) for a held cell with its load split between ground and
one ramp. The table below compares the two.

===============  ========  ========  =======  =========  =========
Holding cell     Cc (fF)   Cg (fF)   Edge     Simulated  Estimate
===============  ========  ========  =======  =========  =========
sg13g2_buf_4     103.6     7.7       300 ps   0.28       0.45
sg13g2_buf_4     103.6     7.7       100 ps   0.60       0.71
sg13g2_buf_1     50.0      30.0      200 ps   0.45       0.52
sg13g2_buf_1     20.0      20.0      100 ps   0.34       0.41
sg13g2_buf_8     100.0     60.0      250 ps   0.14       0.27
===============  ========  ========  =======  =========  =========

The estimate lies 0.07 to 0.17 of the supply above the simulation, so it is
an upper bound for these cases.

The receiving pins were simulated with ``checks/noise/thresholds.cir``, run
with ngspice in a folder that holds a copy of the kit's ``.spiceinit``. The
table below gives the input voltage at which each pin switches at the slow
corner.

==================================  =========  ===========================
Pin                                 Switches   Disturbance from its level
==================================  =========  ===========================
``sg13g2_buf_1``, ``buf_2`` A       0.548 V    0.49 of the supply
``sg13g2_mux2_1`` S                 0.548 V    0.49 or 0.51
``sg13g2_sdfrbpq_1`` RESET_B        0.516 V    0.52 (clock low or high)
``sg13g2_dfrbp_1`` RESET_B          0.519 V    0.52
``sg13g2_slgcp_1`` GATE             0.553 V    0.51
``sg13g2_slgcp_1`` SCE              0.559 V    0.52
==================================  =========  ===========================

The bound is 0.40 of the supply: the lowest switching point, 0.49 at a
buffer input, less 0.09 (about 100 mV) for supply noise at the victim's
driver and at the receiver. Short glitches need more. A triangular dip on
``RESET_B`` of ``sg13g2_sdfrbpq_1`` reset it only from 0.85 of the supply
at 0.8 ns base width and from 0.66 at 3.2 ns, and not at all at 0.4 ns. The
bound takes no credit for this.

For ``presetn`` this estimate gives 0.403 and charge sharing 0.93, against
the tool's 0.67. The tool's figure follows only the port's driving cell and
the net's capacitance (Cedaredge-TFB tools, section 5.5). It behaves as a
coupling share of about 0.83 held against an edge near 80 ps, while the
APB and scan inputs beside ``presetn`` have slews of 0.17 to 0.24 ns at the
constraints' ``sg13g2_buf_4``, which are edges of 0.29 to 0.40 ns. With a
100 ps edge the simulation above gives 0.60, close to the tool.

3 Nets before the fix
=====================

Each root below is the port or cell where a control level starts. The table
gives the nets of each root on the routed release 1.1 top, how many exceed
the bound, and the worst.

==================================  =====  ====  ============  ======  ======
Root                                Nets   Over  Worst net     Share   Held
==================================  =====  ====  ============  ======  ======
``adc_clock_on`` register           2      2     _032086_      0.71    0.56
``test_mode``                       3      1     test_mode     0.90    0.52
Tie cell ``_077157_`` (RESET_B)     1178   6     net600        0.58    0.48
``scan_en``                         1473   3     net11780      0.58    0.44
``presetn``                         5      1     presetn       0.93    0.40
``rls_clock_on`` register           2      0     _021595_      0.60    0.34
Core reset multiplexer              192    0     net7195       0.46    0.33
APB reset multiplexer               7      0     _021638_      0.50    0.20
``core_rst_n``                      8      0     net11193      0.54    0.19
Scan lockup ties                    3      0     --            0.31    0.03
==================================  =====  ====  ============  ======  ======

The core reset multiplexer's tree includes the lanes' ``rst_n`` pins (worst
``net7139``, 0.32). The nets over the bound and the main nets of each kind
are listed below. Lengths are routed wire by layer (M2 to M5), ground
includes quiet neighbours, and the neighbour is the largest, with its
coupling and its run within three tracks.

==============  ============  =========================  ======  =====  ======  ==========================  =====  =====
Net             Driver        Length (um)                Ground  Pins   Cc      Largest neighbour           Share  Held
==============  ============  =========================  ======  =====  ======  ==========================  =====  =====
``_032086_``    inv_1         M3 97, M4 41, M5 745       33.7    2.3    87.7    net5871 21.1 fF / 361 um    0.71   0.561
``test_mode``   port, buf_4   M2 345, M4 495             15.2    2.3    150.7   scan_in[16] 32.0 / 325      0.90   0.516
``net600``      buf_1         M3 79, M4 41, M5 797       41.5    29.0   96.8    shrink_11_21[15] 7.9 / 109  0.58   0.476
``net892``      buf_1         M3 71, M4 80, M5 604       32.1    26.4   97.2    mantissa_pipe 23.0 / 483    0.62   0.463
``net1720``     buf_1         M3 139, M4 290, M5 306     47.2    28.7   102.1   net4407 10.4 / 89           0.57   0.449
``net1735``     buf_1         M3 201, M4 123, M5 485     40.1    38.6   85.8    net11780 11.0 / 95          0.52   0.437
``net11780``    buf_1         M3 24, M4 139, M5 722      53.6    14.5   95.9    net5099 22.4 / 173          0.58   0.436
``net2506``     buf_1         M3 180, M4 37, M5 663      38.2    36.2   93.3    slot_pipe[2][6] 23.5 / 388  0.56   0.433
``_000048_``    sdfrbpq_1     M3 89                      2.3     6.0    13.3    net2511 3.3 / 30            0.61   0.424
``net1662``     buf_1         M3 166, M4 122, M5 226     28.5    26.4   75.7    marked_sign[0] 8.1 / 72     0.58   0.416
``net1117``     buf_1         M3 62, M5 173              10.9    4.6    19.9    clknet_2_1_0 5.1 / 184      0.56   0.409
``scan_en``     port, buf_4   M4 840                     13.7    3.8    126.7   paddr[7] 26.2 / 838         0.88   0.405
``presetn``     port, buf_4   M4 834, M5 25              5.1     2.6    103.6   pwdata[8] 18.2 / 442        0.93   0.403
``_021595_``    inv_1         M2 60, M4 77, M5 350       26.9    5.7    48.9    net5086 6.6 / 193           0.60   0.339
``net7139``     buf_1         M2 54, M3 195, M4 63       14.1    10.6   42.2    _000351_ 8.9 / 143          0.63   0.317
``core_rst_n``  port, buf_4   M4 807                     50.6    2.3    15.7    core_clk 15.7 / 0           0.23   0.145
==============  ============  =========================  ======  =====  ======  ==========================  =====  =====

``_032086_`` and ``_021595_`` are the enables of the ADC and RLS clock
gates, ``_000048_`` the ADC enable register's output, ``net11780`` and
``net2506`` branches of ``scan_en`` (the second also feeds the ADC gate's
SCE), and the other ``net`` rows branches of the tie tree ahead of
``RESET_B``. ``core_clk`` couples to ``core_rst_n`` without running within
three tracks of it.

4 Fix
=====

``flow/tfb_top/control_nets.tcl`` is a fragment for an ECO stage on the
routed release 1.1 top, sourced after ``global_route -start_incremental``.
It works at the cause of each net over the bound.

* The three ports keep their pins and cannot have a buffer at the pin,
  because the channel has no rows. Their nets get a spacing rule of four
  times the layer's spacing (``create_ndr``, ``assign_ndr``), which keeps
  two free tracks to each side down the channel.
* Each X1 driver of a long wire gets a buffer beside it that takes over the
  loads: eight ``sg13g2_buf_8`` for wires over 500 um and two
  ``sg13g2_buf_4`` for shorter ones. Their output nets get twice the
  layer's spacing, so that the stronger edges do not throw other held
  nets. Without this rule the new ``scan_en`` branch ran beside
  ``net7198`` of the core reset tree and raised it from 0.11 to 0.47, and
  beside the new ADC enable wire (35.8 fF over 711 um), which then stood
  at 0.40.
* The new buffers are marked dont_touch, because the repair steps remove
  buffers that no limit asks for.

The prototype ran the fragment on a copy of the release 1.1 database in
the steps of the ECO stage: fillers removed, incremental global routing,
the fragment, legalization with every start cell locked, the touched nets'
wires destroyed, global and detailed routing of the 23 changed nets with 8
threads, the antenna check, fill and extraction. A second run added the
stage's repair steps; they inserted 2 hold buffers and kept the new ones.

5 Result
========

The table below compares the nets over the bound before and after the
prototype. For a buffered net the after figure is that of the new
buffer's output, which carries the long wire; the old driver's stub stays
at 0.10 or below.

==============  ============  ============  ===========  ===========
Net             Held before   Held after    Share after  Cc after
==============  ============  ============  ===========  ===========
``_032086_``    0.561         0.192         0.62         68.7 fF
``test_mode``   0.516         0.320         0.74         80.3 fF
``net600``      0.476         0.220         0.47         66.9 fF
``net892``      0.463         0.163         0.50         69.8 fF
``net1720``     0.449         0.173         0.45         66.3 fF
``net1735``     0.437         0.182         0.45         67.0 fF
``net11780``    0.436         0.163         0.47         58.8 fF
``net2506``     0.433         0.181         0.44         65.2 fF
``_000048_``    0.424         0.150         0.54         10.4 fF
``net1662``     0.416         0.132         0.44         47.0 fF
``net1117``     0.409         0.196         0.45         13.2 fF
``scan_en``     0.405         0.323         0.72         78.0 fF
``presetn``     0.403         0.288         0.74         82.7 fF
==============  ============  ============  ===========  ===========

No net of the top is over the bound afterwards; the worst is ``net752`` of
the tie tree at 0.39. The layout figures of the prototype are given below,
both layouts timed on the same extraction.

====================================  ===============  ===============
Figure                                Release 1.1      Prototype
====================================  ===============  ===============
Control nets over 0.40                13               0
Setup WNS, slow, functional           +0.26 ns         +0.25 ns
Hold WNS, both corners                +0.09 ns         +0.09 ns
Scan shift setup, hold                +8.89, +0.09 ns  +8.89, +0.09 ns
Cells added                           --               10 (218 um2)
Router violations, check_drc          0                0
Antenna violations                    0                0
Tool's figure for ``presetn``         0.67             0.67
====================================  ===============  ===============

The tool's warning stays, at the same figure, because its estimate does
not see the spacing rule. In the stage with its repairs it counts two nets
where the release 1.1 ECO counted three.

6 Open points
=============

* The fragment has not run inside a scripted ECO stage, and the prototype
  was not signed off; equivalence and the frozen check were not run. The
  buffers change no logic, and no start cell moved.
* The estimate ignores timing windows and logic: every neighbour switches
  at once, at its fastest edge, at the slow corner only.
* ``presetn``, ``test_mode`` and ``scan_en`` stay long port nets held from
  outside. A later floorplan should move the control pins out of the
  channel, to an edge with rows, so that each input's buffer stands at its
  pin and the tool's warning ends.
* The lane (``build/phys/tfb_lane/final.odb``) has 5 nets over the bound,
  all branches of its tie tree ahead of ``RESET_B`` (worst ``net378``,
  0.51); its gate enable ``_00265_`` is at 0.38. The lane was not changed.
