.. ---------------------------------------------------------------------------
.. scan-stitch.rst
.. Scan chains stitched by location at both levels
.. ---------------------------------------------------------------------------

===========
Scan chains
===========

1 Method
========

After global placement, flow/scan_stitch.tcl groups the scan flops by the
net on their clock pin and orders each group in a serpentine over 20 um
strips. The groups follow each other and the order is cut into four equal
chains, from scan_in to the buffer that synthesis left on scan_out. Where a
chain passes from one clock net to another, an sg13g2_dllrq_1 with RESET_B
on a tie-high cell holds the bit for the low phase of the launching clock.
A chain that would end on a synchronizer's first stage ends one flop
earlier. Port buffers and a buffer on scan_en and test_mode go in next, and
repair_design builds the enable tree.

2 Results
=========

The table lists the chains of the current run.

========  ============  ==============  ==============  ==============
Level     Chains        Flops           Clock regions   Lockup latches
========  ============  ==============  ==============  ==============
tfb_lane  scan_in[3:0]  382 to 383      2               1
tfb_top   [19:16]       2,021 to 2,024  4               3
========  ============  ==============  ==============  ==============

The floorplan check traces each chain from scan_in to scan_out through
buffers and inverters, and fails a fork, a break, an inversion, a flop on
no chain, a clock change without a lockup latch, or a tail on a
synchronizer's first stage. It failed as it should on three altered copies
of the lane's placed layout::

    FAIL scan.chains: chain 2 changes clock at u_decouple.kick_v\[8\]$_DFF_PP0_ without a lockup latch
    FAIL scan.chains: chain 2 forks or stops at net u_fir.phi_v\[1\]; ...
    FAIL scan.shift_inputs: 1 open, first u_input.gain_h\[7\]$_DFFE_PP0P_

On the routed lane the trace first stopped where setup repair had put the
shift input behind an inverter pair; the check now counts inversions and
passes it. Sign-off lists the latches as scan_lockup_* under [[allow]].

3 Not checked
=============

No chain has been shifted in simulation, and the top's pclk flops share
chains with core_clk flops in shift mode, where test_mode puts core_clk on
them.
