.. ---------------------------------------------------------------------------
.. own-checks.rst
.. First runs of the project's own checks
.. ---------------------------------------------------------------------------

==================
Own checks
==================

1 Scope
=======

The sign-off command does not trace scan chains, look for unknown outputs,
measure the ADC-to-DAC latency independently of the bench, or compare idle
against workload power. Each of these has a check of its own, run by make
and in CI, and each has a second target that breaks its input and passes
only when the check fails. The runs below were made on the layout of commit
5523cb9 (lane unchanged since 7237fd9) and the RTL of commit 8129420, and
the scan shift and idle power runs again on the final layout of commit
168691c, where the chains are unchanged and the idle power is 29.02 against
201.28 mW (14.42%).

2 Results
=========

The table lists each check with its figure on the design and on its broken
input.

==========================  ================================  ================================
Check (target)              Design                            Broken input
==========================  ================================  ================================
Four-state outputs          PASS, 2,622 samples over 942      ``pready`` without reset in
(``xcheck``)                core and 370 APB cycles, 8        ``top_apb``: FAIL, ``pready`` x
                            transfers                         at 4.432 ns
ADC-to-DAC latency          12 cycles on every lane and       extra DAC register: FAIL,
(``latency``)               plane, 8 impulses                 13 cycles
Utilization (floorplan      lane 62.5%, die 62.8%             lane die 10% wider and taller:
check)                                                        FAIL, 41.4%
Scan shift, lane            4 chains of 383, 383, 383, 382,   chain 2 cut at flop 192: FAIL
(``scan-shift-lane``)       traced and simulated equal        on chain 2 alone, in the trace
                                                              and the simulation
Scan shift, top             20 chains, 0 to 15 through the    --
(``scan-shift-top``)        lanes, 16 to 19 of 1,902, 1,902,
                            1,902 and 1,899 flops
Idle power                  idle 29.04 mW, workload           every gate enable held on:
(``idle-power``)            201.13 mW, 14.44%                 FAIL, 81.75%
==========================  ================================  ================================

The scan shift run starts every flop from x and drives every input that
shift mode does not hold to x, so a chain that depends on another input
fails. A run with ``scan_en`` at 0 failed all four lane chains, and one
with ``test_mode`` at 0 failed chains 2 and 3, whose reset synchronizers
then shift into their own reset.

The idle window is one turn after STATUS shows the RLS and every lane
stopped. In it 3,569 of 13,736 registers are clocked, and the idle power
is 5.4 mW per lane, 2.0 mW in the trunk, 2.7 mW in the register file and
CDC and 1.6 mW in the kick merge. 98.8% of the cells' pins take their
activity from the dump.

3 Weaknesses
============

The idle power ratio is 0.56 points under its limit. It leaves out glitch
power, which is mostly in the busy datapaths, so the ratio is overstated
rather than understated; the memories' read data cones take no activity
(about 0.04 points). The four-state check runs the RTL in one scenario, in
``func`` only, and the broken ``pready`` shows only during reset. The
latency check runs the RTL without delays in one configuration. The scan
shift run has no delays, so hold across clock branches and the lockup
latches are checked only as logic, and only the cut chain has a broken
input of its own.

4 Dump codes
============

The first idle power run on the final layout stopped in the timer with
``Error: stoll``. The simulator names variables with codes of printable
characters, and 4,520 of the 902,051 codes began with ``#``; the timer
reads such a code after a vector value (``b1110001 #i2``) as a time stamp.
The cut of the dump now gives those codes a prefix of ``~`` longer than
any code in the file, and it also drops every change of a real variable,
where it had missed every second one of two in a row.
