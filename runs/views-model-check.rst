.. ---------------------------------------------------------------------------
.. views-model-check.rst
.. Top timing model against sign-off at the ports
.. ---------------------------------------------------------------------------

=========================
Hand-off model check
=========================

1 Cause
=======

The integrator times ``tfb_top`` by its Liberty model and the hand-off SDC
alone, so the model must give the block's port slack as sign-off does.
Each interface group's worst setup and hold slack is required to agree
with the top's sign-off run within 20 ps at the slow and fast corner.

2 Method
========

``make views`` writes, in one session a mode and corner, the hand-off SDC
from the project's SDC in the sign-off run's own database and extraction,
with each reference-pin delay resolved to a number from the clock pin. The
same session records the worst slack of each interface group as sign-off
times it, and must repeat the run's worst setup and hold slack to 1.5 ps.
The layout tool then writes each mode's model for one corner a session,
from that SDC without its driving cells and on the sign-off extraction.

``make views-check`` reads the late and early view of each model as the
maximum and minimum library of a chip wrapper (``tfb_chip``, one instance
of ``tfb_top``), with the hand-off SDC and the platform's cell Liberty for
the driving cells, in OpenSTA, and compares the groups in both modes at the
slow and fast corner. It fails on a difference over 20 ps or a group that
one side does not time.

The run was made on the signed-off databases of both levels: the top's
``final.def`` (SHA-256 cb0552d8...) and the lane's (08d7237c...), the top's
run with report.json d52b2663... and the lane's with 96725e0f..., on commit
4a6a611 with the view scripts not yet committed. The manifest of the views
holds every checksum. The SDC and model sessions took 10 minutes on four
threads, and the check 8 s.

3 Causes and fixes
==================

The first models missed sign-off by up to 274 ps, for four causes.

The model read the kit's cell Liberty (release 0.1.4), whose capacitance
ranges differ from the platform's copy (0.1.3) that sign-off reads. The
APB inputs moved by 129 ps and the ADC hold by 30 ps. The model now reads
the platform's copy.

The DAC bank and the forwarded ``dac_clk`` share the core clock tree down
to the DAC bank's own branch, and sign-off takes that common path's
derate from the check (0.218 ns at the slow corner). The model's
``dac_data`` and ``dac_clk`` arcs share no path, and a single Liberty view
cannot carry the credit, because OpenSTA takes the larger of parallel arcs
for late paths and the smaller for early ones. Each model is therefore
written twice. The late view holds the ``dac_data`` arcs shortened by the
setup credit, and the early view holds them lengthened by the hold credit,
each measured per port in the layout session as the change of worst slack
with the credit on and off:

.. code-block:: text

    dac_data[49]   core_clk   late    -0.198785
    dac_data[49]   core_clk   early   +0.219708

The scan input ``scan_in[16]`` reaches the APB reset synchronizer on
``pclk``, a crossing bounded to 7.8 ns with ``-ignore_clock_latency``. The
model's check subtracts the register's clock latency all the same, which
left the port 0.80 ns optimistic. The latency is added back to that check.

Several ports run up to 1.3 mm of wire from the pin to the first buffer
(``paddr``, ``pwdata``, ``scan_in``), and ``core_clk`` and ``pclk`` run
0.8 mm to the trunk. Sign-off drives each through the wire's resistance
with the SDC's driving cell, whereas a model pin holds only its
capacitance, and the model's arcs are characterized with an ideal ramp at
the pin. The inputs missed by up to 60 ps, in both directions. The layout
session now records each input's slack behind the driving cells, which
repeats sign-off to 1.6 ps, and the input checks of the final views are
moved onto it. The moves reach 68 ps on ``pwdata`` at the slow corner.

The steps are listed below for the functional mode at the slow corner, as
model minus sign-off in ps. The first three columns came from earlier
states of the scripts.

=============  =====  ===========  ================  =============  ===========
Group          Check  Kit cells    Platform cells    With credits   Final
=============  =====  ===========  ================  =============  ===========
ADC inputs     setup  -19.7        +12.7             +12.7          -0.4
ADC inputs     hold   -44.9        -14.5             -14.5          +0.4
DAC outputs    setup  -273.5       -223.6            -14.8          -14.8
DAC outputs    hold   -269.6       -221.2            -12.5          -12.5
APB inputs     setup  -150.9       -21.9             -21.9          +0.3
APB inputs     hold   -21.1        +0.5              +0.5           -7.5
APB outputs    setup  -26.1        -9.3              -9.3           -9.3
APB outputs    hold   -12.5        +7.1              +7.1           +7.1
Resets         setup  -33.6        +3.8              +3.8           -1.3
Resets         hold   -6.6         +7.6              +7.6           +0.2
Scan inputs    setup  +275.6       +289.3            -1.8           -0.4
Scan inputs    hold   -33.5        -0.7              -0.7           -0.7
Scan outputs   setup  -26.0        -18.2             -18.2          -18.2
Scan outputs   hold   -16.5        +12.2             +12.2          +12.2
=============  =====  ===========  ================  =============  ===========

With the credits alone, the scan inputs still failed in the other runs.

=============  ===============  =====  =============  ===========
Group          Run              Check  With credits   Final
=============  ===============  =====  =============  ===========
Scan inputs    func fast        setup  -23.6          +0.3
Scan inputs    scan_shift slow  setup  -59.5          -1.6
Scan inputs    scan_shift slow  hold   +46.1          +0.3
Scan inputs    scan_shift fast  setup  -35.6          +0.0
Scan inputs    scan_shift fast  hold   +24.5          -0.1
=============  ===============  =====  =============  ===========

4 Results
=========

Every group agrees within 20 ps, and the check ends::

    VIEWS CHECK PASS: every group within 20 ps of sign-off

The table below gives every comparison.

============  ==========  ======  =====  ==========  =============  ===============
Group         Mode        Corner  Check  Model (ns)  Sign-off (ns)  Difference (ps)
============  ==========  ======  =====  ==========  =============  ===============
ADC inputs    func        slow    setup  +3.286      +3.287         -0.4
ADC inputs    func        slow    hold   +0.872      +0.872         +0.4
DAC outputs   func        slow    setup  +2.933      +2.948         -14.8
DAC outputs   func        slow    hold   +0.348      +0.361         -12.5
APB inputs    func        slow    setup  +5.988      +5.988         +0.3
APB inputs    func        slow    hold   +0.571      +0.579         -7.5
APB outputs   func        slow    setup  +8.220      +8.230         -9.3
APB outputs   func        slow    hold   +0.741      +0.733         +7.1
Resets        func        slow    setup  +3.230      +3.231         -1.3
Resets        func        slow    hold   +0.465      +0.465         +0.2
Scan inputs   func        slow    setup  +2.246      +2.247         -0.4
Scan inputs   func        slow    hold   +0.880      +0.881         -0.7
Scan outputs  func        slow    setup  +2.483      +2.502         -18.2
Scan outputs  func        slow    hold   +1.095      +1.083         +12.2
ADC inputs    func        fast    setup  +4.277      +4.277         -0.1
ADC inputs    func        fast    hold   +0.536      +0.536         +0.1
DAC outputs   func        fast    setup  +3.906      +3.910         -4.1
DAC outputs   func        fast    hold   +0.102      +0.106         -3.4
APB inputs    func        fast    setup  +8.285      +8.285         -0.1
APB inputs    func        fast    hold   +0.192      +0.193         -1.2
APB outputs   func        fast    setup  +9.195      +9.201         -5.8
APB outputs   func        fast    hold   +0.258      +0.253         +5.3
Resets        func        fast    setup  +4.681      +4.682         -0.2
Resets        func        fast    hold   +0.138      +0.138         +0.1
Scan inputs   func        fast    setup  +4.318      +4.317         +0.3
Scan inputs   func        fast    hold   +0.255      +0.255         +0.0
Scan outputs  func        fast    setup  +4.488      +4.497         -9.2
Scan outputs  func        fast    hold   +0.361      +0.353         +7.9
ADC inputs    scan_shift  slow    setup  +28.172     +28.173        -0.4
ADC inputs    scan_shift  slow    hold   +0.472      +0.471         +0.4
DAC outputs   scan_shift  slow    setup  +8.947      +8.961         -14.1
DAC outputs   scan_shift  slow    hold   +0.762      +0.749         +12.5
APB inputs    scan_shift  slow    setup  +25.827     +25.827        -0.1
APB inputs    scan_shift  slow    hold   +0.422      +0.429         -7.1
APB outputs   scan_shift  slow    setup  +28.219     +28.235        -16.3
APB outputs   scan_shift  slow    hold   +0.741      +0.728         +12.6
Resets        scan_shift  slow    setup  +23.244     +23.239        +5.0
Resets        scan_shift  slow    hold   +0.315      +0.315         +0.6
Scan inputs   scan_shift  slow    setup  +26.696     +26.697        -1.6
Scan inputs   scan_shift  slow    hold   +0.421      +0.421         +0.3
Scan outputs  scan_shift  slow    setup  +26.585     +26.604        -18.2
Scan outputs  scan_shift  slow    hold   +1.095      +1.083         +12.2
ADC inputs    scan_shift  fast    setup  +29.163     +29.163        -0.1
ADC inputs    scan_shift  fast    hold   +0.136      +0.136         +0.1
DAC outputs   scan_shift  fast    setup  +9.461      +9.469         -8.2
DAC outputs   scan_shift  fast    hold   +0.235      +0.227         +7.9
APB inputs    scan_shift  fast    setup  +28.192     +28.192        +0.0
APB inputs    scan_shift  fast    hold   +0.144      +0.145         -1.3
APB outputs   scan_shift  fast    setup  +29.215     +29.225        -9.9
APB outputs   scan_shift  fast    hold   +0.240      +0.231         +8.6
Resets        scan_shift  fast    setup  +27.165     +27.165        +0.4
Resets        scan_shift  fast    hold   +0.090      +0.090         +0.0
Scan inputs   scan_shift  fast    setup  +28.593     +28.593        +0.0
Scan inputs   scan_shift  fast    hold   +0.147      +0.147         -0.1
Scan outputs  scan_shift  fast    setup  +28.590     +28.599        -9.2
Scan outputs  scan_shift  fast    hold   +0.361      +0.353         +7.9
============  ==========  ======  =====  ==========  =============  ===============

The outputs keep up to 18 ps at the slow corner. It is the same boundary
at the clock pins: the model's clock-to-output arcs, characterized with a
ramp at ``core_clk``, run 32 ps longer than sign-off's tree behind the
driving cell, and the driving cell on the lumped pin gives 14 ps less.
Only the input checks are moved, so that the outputs stay as the layout
tool writes them. Port buffers next to the pins would remove both effects
at the coming layout.

5 Broken input
==============

``make views-check-bad`` makes every ADC input delay of the slow
functional SDC 30 ps later and runs the same comparison. It fails on the
ADC group alone, as it must::

    adc_in     func        slow   setup     3.256     3.287   -30.4  FAIL
    VIEWS CHECK FAIL: 1 of the comparisons exceed 20 ps or miss a side
    views-check-bad: PASS, the check failed on the shifted ADC group only

6 Final databases
=================

``make views`` and ``make views-check`` ran again on the layouts of the
probe engine, after the whole sign-off runs on commit 4b45252 (manifest of
commit 10b6c8f). Every group of both modes at both corners agrees within
18.7 ps, the largest at the APB outputs' setup in scan shift at the slow
corner. The functional rows at the slow corner are::

    adc_in     func        slow   setup     3.176     3.178    -1.6  ok
    adc_in     func        slow   hold      0.879     0.879    +0.6  ok
    dac_out    func        slow   setup     2.847     2.862   -14.8  ok
    dac_out    func        slow   hold      0.261     0.273   -12.6  ok
    apb_in     func        slow   setup     5.842     5.842    +0.0  ok
    apb_in     func        slow   hold      0.663     0.668    -4.8  ok
    apb_out    func        slow   setup     7.777     7.786    -9.3  ok
    apb_out    func        slow   hold      0.860     0.852    +7.6  ok
    reset_in   func        slow   setup     3.977     3.978    -1.0  ok
    reset_in   func        slow   hold      0.597     0.597    +0.2  ok
    scan_in    func        slow   setup     2.095     2.095    -0.4  ok
    scan_in    func        slow   hold      0.530     0.529    +0.7  ok
    scan_out   func        slow   setup     2.448     2.463   -14.6  ok
    scan_out   func        slow   hold      1.077     1.065   +12.3  ok
    VIEWS CHECK PASS: every group within 20 ps of sign-off

7 Not run
=========

The typical corner's views are written but not compared, and the lane's
views, which the physical flow writes, are not timed against the lane's
sign-off here. No other timer has read the late and early views, and a
view read alone was not timed. After this run the top was synthesized and
laid out again from new RTL, and the check was repeated on it (section 6).
The last
changes to the view scripts were checked in a scratch copy on the
signed-off top's DEF, with the same comparison to the last digit.
