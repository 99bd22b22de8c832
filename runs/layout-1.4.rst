.. ---------------------------------------------------------------------------
.. layout-1.4.rst
.. Flow runs of the release 1.4 layout
.. ---------------------------------------------------------------------------

===========================
Flow runs of release 1.4
===========================

1 Starting point
================

Release 1.4 changes the RLS engine of the top alone (the weak word's gain
test, ``runs/weak-word-step.rst``), so the top is laid out again from its
sources and the lane's layout is the one of release 1.3. The lane was run
again with the rest and came out the same: its final DEF, netlist, LEF and
Liberty are equal, byte for byte, to those of release 1.3. Each run of both
levels to GDS took 70 to 95 s on eight threads.

2 Clock slew at the ADC gate's enable register
==============================================

The first top with the gain test (commit f77142b) met timing in the flow,
with +0.30 ns setup and +0.09 ns hold. A sign-off run of its layout and
timing groups failed ``clocks`` at the typical corner, where the sign-off
allows 150 ps of clock slew::

    FAIL  clocks  11 of 13 items passed
    slew/func/typ_1p20V_25C  162.46 ps (at most 150), u_clock.adc_clock_on$_DFF_PP1_/CLK; 8 of 8350 pins over

The ADC gate's enable register stood beside its gate at x = 186.7 um, and
its leaf buffer at x = 1043.5 um among the register file's flops, because
the tree stage built the trees with the register at its place from
placement and moved it beside the gate afterwards. The leaf net ran 992 um,
and the seven other registers on it saw 152 ps. In release 1.3 the same
move left a shorter leaf (114 ps).

The tree stage now places the enable chains beside their gates before
``clock_tree_synthesis`` as well as after it. The register then gets a leaf
of its own, 149 um of wire, and the worst clock slew at the typical corner
is 57 ps (59 ps on the final top of section 3).

3 Utilization
=============

The floorplan check holds the placed cells of both levels to 62 +- 3% of
the die's free area. With the gain test registered at every step and the
old ``D`` held in a register beside the new one, the top's synthesis gave
8,355 registers and 794,844 um2, and the check failed::

    INFO tfb_top cells: 55869 placed, 968900 um2, free area 1407335 um2
    FAIL utilization.die: 65.3% (target 62 +- 3)

Taking the larger ``|phi|`` from the stage 5 pipe instead of carrying it
from stage 1, and loading the carried ``D`` at stage 22 in place of a
register of its own, gave 65.2%. The compare of the gain test then moved
into stage 7, formed from registers of stage 6, which removes the 59
registers of ``g`` and the product. The synthesized top has 8,182 registers
and 786,515 um2 (768,434 um2 in release 1.3), and the check passes::

    INFO tfb_top cells: 55582 placed, 957653 um2, free area 1407335 um2
    PASS utilization.die: 64.9% (target 62 +- 3)

The flow's slack after the spare stage is +0.31 ns setup and +0.09 ns hold,
and the sign-off's layout and timing groups pass on this layout with
+0.327 ns setup and +0.096 ns hold. The table below compares the three
tops.

===========================  ===========  ===========  ===========
Figure                       f77142b      first trim   da19c2d,
                                                       f87279f
===========================  ===========  ===========  ===========
Registers, synthesis         8,355        8,241        8,182
Cell area, synthesis (um2)   794,844      791,326      786,515
Die utilization, placed      65.3%        65.2%        64.9%
Flow setup / hold (ns)       +0.30 /      +0.21 /      +0.31 /
                             +0.09        +0.11        +0.09
Worst clock slew, typical    162 ps       --           59 ps
===========================  ===========  ===========  ===========

The clock layers stay where release 1.3 left them: 51.5% of the 242 trunk
and tree nets' wire lies on Metal5 and TopMetal1 (``make clock-layers``,
listed in ``signoff/pending``).
