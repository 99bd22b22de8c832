.. ---------------------------------------------------------------------------
.. top-signoff.rst
.. Whole sign-off runs of the top
.. ---------------------------------------------------------------------------

==================
Top whole sign-off
==================

1 First run
===========

The first whole run of the top, on commit 5523cb9, passed 27 checks and
failed two. The structure check of an earlier, stopped attempt had listed
the two unread byte-select bits of the APB address, which the configuration
now names with their reason. The two failures were::

    FAIL  drc          3 of 4 items passed, 1887 s
            fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (885.17, 1546.02) in tfb_top, (99.83, 1546.02)
            in tfb_top, (99.83, 812.70) in tfb_top and 1 more
    FAIL  levels       0 of 1 items passed, 0 s
            fail tfb_lane: build/signoff/tfb_lane/report.json says PASS, but changed
            since: rtl/top_cdc.sv

The four DRC items are the four covariance banks. The floorplan put each
bank flush with the edge of the lane beside it (y = 812.70 um and
1546.02 um), and the deck's 1,366 markers lie along those common edges,
where the n-wells of the bank and of the lane's last row meet. The banks
now stand one row (3.78 um) into the band, and the arm channel between
them is 343.08 um instead of 350.64 um.

The lane's whole run was older than the register file fix in
``top_cdc.sv``. The lane's bench runs at the top, so its run covers every
RTL file of the top, and it was made again on the same commit as the
top's.

The run's main figures are listed below.

===================  ===================
Figure               Value
===================  ===================
Setup slack          +0.349 ns
Hold slack           +0.080 ns
Clock latency        2.45 ns
Clock skew (top)     0.17 ns
Power (workload)     275.4 mW, 189.9 mW of it in lanes and memories
Static IR drop       0.18%
LVS                  clean
Line coverage        98.5%
Branch coverage      96.2%
Mutants killed       86.7%
===================  ===================

2 Second run
============

After the lane's run was made again on commit 1b17575 (``SIGNOFF PASS
tfb_lane``, 28 checks), the second whole run of the top, on commit 168691c,
passed every check, levels and DRC included, and wrote its figures to
``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1845 s
    PASS  rtl          7 of 7 items passed, 2341 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tfb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The run was made from a clean checkout of that commit beside the working
tree, where the comparison with the locked limits has nothing to read, so
``lock`` shows N/A; ``signoff lock`` in the project passes on the same
files. The kit's extra DRC rules were left out, as the configuration says.

The table compares the two runs.

=========================  ============  ============
Figure                     First run     Second run
=========================  ============  ============
Setup slack                +0.349 ns     +0.297 ns
Hold slack                 +0.080 ns     +0.062 ns
Clock latency              2.45 ns       2.54 ns
Clock skew (top)           0.17 ns       0.20 ns
Power (workload)           275.4 mW      275.6 mW
Static IR drop             0.18%         0.20%
DRC items failed           1 (NW.b1)     0
Levels                     FAIL          PASS
=========================  ============  ============

3 Weaknesses
============

The top's slack is timed with the lanes' views, so it leaves out the paths
inside the lanes; flat timing covers them (run ``flat-timing``). The kit's
extra DRC rules ran on the lane's GDS but not on the merged top. The
antennas of the nets into the lanes are checked by the router's rules only,
since the lane's abstract carries no gate area; the stricter copy of the
kit's antenna deck was not run.
