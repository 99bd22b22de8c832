.. ---------------------------------------------------------------------------
.. flat-timing.rst
.. First flat timing and clock measurement across the lanes
.. ---------------------------------------------------------------------------

=====================================
Flat timing and clock measurement
=====================================

1 Cause
=======

The top's tree report gave the lane clock pins at 0.57 to 0.59 ns and the
band's clock sinks from 1.2 to 2.83 ns, and the skew across lanes and top
was entered as open at about 1 ns. That figure came from the tree builder's
sink list, which counts the regional gates' clock pins and the APB
registers, and it was never checked against the registers inside the lanes.

2 Method
========

``make flat-timing`` runs ``flow/flat_timing.tcl`` four times, in ``func``
and ``scan_shift`` at the slow and the fast corner, each in a session of
its own. Each session reads the kit's cell and SRAM Liberty of its corner,
the routed netlists of ``tfb_lane`` and ``tfb_top``, the top's SPEF and the
lane's SPEF once for each instance by its path, and the top's SDC of the
mode with propagated clocks. Slack keeps the SDC's 5% derates. The clock
arrivals are read with the derates removed, so that they are the tree's own.
Registers that the APB clock also reaches (the APB domain behind its clock
mux) are left out of the core clock's figures, and memory clock pins are
listed apart, since their taps are set early on purpose. A lane's clock pin
is read at the input of the first cell behind it.

The run was made on commit 928637d, the layout built with eight threads,
with the flow's own extraction of each level.

3 Results
=========

The table gives each session's figures. Arrivals are in ns from the
``core_clk`` pin.

===============================  ===========  ===========  ===========  ===========
Figure                           func slow    func fast    shift slow   shift fast
===============================  ===========  ===========  ===========  ===========
Setup worst slack                +0.109       +3.149       +8.841       +9.359
Hold worst slack                 +0.157       +0.073       +0.157       +0.059
Lane registers (6,128)           2.218-2.472  0.985-1.095  2.218-2.472  0.985-1.095
Top registers                    2.278-2.497  0.999-1.089  2.278-2.497  0.999-1.089
Memory clock pins (44)           2.113-2.397  0.931-1.044  2.113-2.397  0.931-1.044
Insertion delay, latest          2.497        1.095        2.497        1.095
Skew across lanes and top        0.279        0.110        0.279        0.110
Lane clock pin spread            0.002        0.001        0.002        0.001
Worst gate enable slack          +2.045       +0.795       +2.045       +0.795
===============================  ===========  ===========  ===========  ===========

TNS is 0 in every session, and every session passes its limits (insertion
5.1 ns, skew 0.8 ns, lane pin spread 0.25 ns, gate enables and slack at or
above 0). The top counts 7,521 core clock registers in ``func`` and 7,608 in
``scan_shift``, where test mode moves the APB domain onto the scan clock.

The worst paths across the lane boundary are listed below for each check.
The first setup paths run from the ADC port bank's turn register into the
lanes' input stage and from the lanes' slot outputs into the RLS input
registers, the first hold paths from the lanes' slot outputs into the RLS::

    func slow, setup
    u_lane1/u_input.valid$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.619    8.478    1.141 (MET)
    u_lane0/u_input.valid$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.620    8.452    1.168 (MET)
    u_rls.matrix_in[38]$_DFF_P_/D (sg13g2_sdfrbpq_1)        9.621    8.329    1.291 (MET)

    func fast, hold
    u_rls.slot_in[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)         1.013    1.253    0.240 (MET)
    u_rls.slot_in[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)         1.013    1.255    0.241 (MET)

The worst flat slack lies inside the levels, not across the boundary: the
boundary paths keep more than 1.1 ns of setup and 0.24 ns of hold.

The skew across lanes and top is 0.28 ns, within the 0.8 ns limit and at
the plan's aim of 0.3 ns, so the item is closed without a change to the
trunk. The earlier figure of about 1 ns was a misreading of the tree
report. The regional gates' enables keep over 2 ns of setup and 0.79 ns of
hold.

4 Weaknesses
============

The sessions read the flow's extraction, which is nominal, not sign-off's
maximum and minimum RC. Insertion delay is about 2.5 ns against the plan's
3.9 ns, because the trunk and trees came out shorter than budgeted, so the
ADC launch alignment in the integration notes uses the measured taps.
Hold inside the lanes is timed here with the top's SDC only, and the
lanes' own ports are not constrained in these sessions.

5 Sign-off extraction
=====================

The sessions were repeated on commit 168691c, after the register file fix
and the bank well gap, with the whole sign-off runs' extraction (maximum RC
at the slow corner, minimum at the fast one) in place of the flow's
(``make flat-timing-signoff``). Every session passes.

===============================  ===========  ===========  ===========  ===========
Figure                           func slow    func fast    shift slow   shift fast
===============================  ===========  ===========  ===========  ===========
Setup worst slack                +0.194       +3.089       +8.737       +9.359
Hold worst slack                 +0.161       +0.049       +0.161       +0.035
Lane registers                   2.343-2.635  1.043-1.147  2.343-2.635  1.043-1.147
Top registers                    2.478-2.677  1.084-1.182  2.478-2.677  1.084-1.182
Insertion delay, latest          2.677        1.182        2.677        1.182
Skew across lanes and top        0.334        0.139        0.334        0.139
Lane clock pin spread            0.003        0.003        0.003        0.003
Worst gate enable slack          +1.754       +0.646       +1.754       +0.646
===============================  ===========  ===========  ===========  ===========

The worst boundary paths keep 0.92 ns of setup (the ADC bank's turn
register into lane 1) and 0.175 ns of hold (lane 0's slot outputs into the
RLS). Flat hold in shift mode, +0.035 ns, is 27 ps below the top's own
sign-off figure. It is the removal check of the APB reset synchronizer,
whose reset comes straight from ``presetn`` in test mode, followed by the
data inputs of the covariance banks at +0.05 ns; neither crosses the lane
boundary. The margin is small and is listed as a weakness.

6 Broken input
==============

``make flat-timing-bad`` swaps lane 0's arm buffer (sg13g2_buf_16) for a
delay cell (sg13g2_dlygate4sd3_1) in a copy of the top's netlist and runs
the slow functional session on it. The session fails as it must::

    lane clock pin spread                   0.702 ns  (limit 0.25)
    FLAT func slow FAIL: skew across lanes and top 1.084 ns over 0.80; lane clock pin spread 0.702 ns over 0.25

A first try with the smallest buffer (sg13g2_buf_1) moved the pin by only
0.21 ns and passed, so the delay cell stands in.
