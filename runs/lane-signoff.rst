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

3 Macro kept in the RTL
=======================

A keep attribute on the wrapper instance of the third history macro did
not help, because a flattening reading drops an attribute on a module
instance; the run still failed the item::

    fail macros: only in the final netlist: u_history.u_history_top.u_macro
    (RM_IHPSG13_2P_512x16_c2_bm_bist)

With the attribute on the macro inside the 512x16 wrapper the item passed
and the pending row was removed. A run in between failed ``design`` on a
working copy of the bench that wrote a dump file; the bench now only
raises a flag and the power check's own module writes the dump.

4 Final run
===========

The lane's last whole run, on commit 1b17575 (the lane's layout unchanged
since 7237fd9), passed every check::

    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1095 s
    SIGNOFF PASS tfb_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Its figures are those of the second run: setup +0.359 ns, hold +0.089 ns,
clock latency 1.33 ns, skew 0.32 ns, power 44.8 mW, IR drop 0.13%, line
coverage 100% and branch coverage 98.4% through the top's bench, 90% of
the mutants killed. As for the top, the run was made from a clean checkout
beside the working tree, so ``lock`` shows N/A there.
