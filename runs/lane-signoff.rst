.. ---------------------------------------------------------------------------
.. lane-signoff.rst
.. First whole sign-off runs of the lane
.. ---------------------------------------------------------------------------

=====================
Lane whole sign-off
=====================

1 First run
===========

The first whole run of the routed lane passed placement, antenna, slack,
electrical, clocks, bench, coverage, mutants, macros, routing, DRC and LVS.
The netlist reads of the rtl, equiv, structure, crossings, gatesim, power
and ir checks stopped at once::

    ERROR: Cannot add cell `\memory_clock_0' because a signal with the same
    name was already created

The memory clock buffers of the lane's tree script, the top's trunk buffers
and the scan lockup latches were created with the same name as the net
they drive. The scripts now name those nets apart.

2 Second run
============

After the fix every check passes except one item of rtl. The reading of the
RTL drops the 512x16 history macro, whose read data three taps leave
unused, while synthesis and the layout keep it on purpose. The item stands
in signoff/pending.

The main figures of the second run are listed below.

===================  ==============
Figure               Value
===================  ==============
Setup slack          +0.359 ns
Hold slack           +0.089 ns
Clock latency        1.33 ns
Clock skew           0.32 ns
Power (workload)     44.8 mW
Static IR drop       0.13%
DRC, LVS             clean
===================  ==============
