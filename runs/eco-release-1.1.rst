.. ---------------------------------------------------------------------------
.. eco-release-1.1.rst
.. Functional ECO of release 1.1 on the routed top
.. ---------------------------------------------------------------------------

==================================
Release 1.1 ECO on the routed top
==================================

1 Change
========

Release 1.1 adds the motion floor of the specification, section 6.6, to the
top: the ``MOTION_FLOOR`` register and the ``SKIP_MOTION`` counter in the
register file, the floor in use (``FLOOR`` held to ``A/2``) registered beside
stage 0 of the RLS engine, the comparison carried to the stage of the flag
test, and a sixth skip cause. The lanes do not change. The RTL, model and
testbench changes are ``eco/release-1.1.patch``, which make applies to a copy
of the sources in ``build/eco/src``. The release 1.0 RTL, scripts and
constraints are unchanged, and ``make`` rebuilds the 1.0 database exactly:
the whole top flow run twice from its floorplan gave the same DEF.

The read multiplexer of the register file is kept as in release 1.0 and the
two new registers are read ahead of it, and the APB decode adds the two
offsets beside the old range. Written as one new multiplexer, the same
function came out of synthesis with every select term changed, and the
patch was 631 gates in place of 392.

2 Method
========

The ECO stage (``make eco-phys``, ``flow/eco.mk``) runs these steps.

1. The patched RTL is synthesized with the project's synthesis script into
   ``build/eco/synth``.
2. ``flow/eco/eco_diff.py`` compares the two syntheses. Both netlists are
   simulated over the same 65,536 patterns, in which ports and register
   outputs draw their values from their names: a quarter at even odds, a
   quarter leaning to 1, a quarter leaning to 0, and a quarter in which half
   the patterns give each bus a number below 64, so that address decoders
   change. A register input, macro input or port whose values differ is a
   changed endpoint. Its fan-in cone in the new synthesis is copied into the
   routed database down to nets whose values equal those of a net of the old
   synthesis that the layout still holds (or their complement, through one
   inverter). Registers keep their names. The script writes the patch as Tcl.
3. ``flow/tfb_top/eco.tcl`` opens the routed release 1.0 top with its own
   extraction, applies the patch and sweeps the cells that no longer drive
   anything. New registers are scan flops. Each takes its clock from a copy
   of a nearby leaf buffer of its own tree, fed from the same parent, because
   the leaves hold the fanout limit of 8 already. Resets and other controls
   come from the nearest register with the same one, on a net with room
   under the limit. The new registers of each tree are stitched in a row in
   front of a scan flop of the same tree. New cells are placed at the centre
   of their connections and legalized with every start cell locked. Fanout
   and hold are repaired (hold margin 0.03 ns, under the start's worst hold
   slack of 0.06 ns by this extraction, so that kept paths are left alone).
   The wires of every changed net are destroyed and routed again by
   incremental global routing and the router's ECO pass, followed by the
   antenna check, fill and extraction.
4. ``signoff/tfb_top_eco.toml`` signs it off with the top's locked limits,
   the patched RTL and its synthesis, and a ``[frozen]`` table against the
   1.0 database. Its exceptions are the removed cells, written by
   ``make eco-frozen-list`` from the stage's list and checked against it by
   ``make eco-frozen-check``.

The comparison found 98 kept registers and 37 new ones to patch. An
equivalence run of the two syntheses with registers paired, made once by
hand, found the same 98 differing points. Every other endpoint kept its cone.

=============================  =====================================================
Kept registers patched         Count
=============================  =====================================================
``u_apb.prdata``               32 (error and ID decode of the new offsets)
``u_apb.req_wdata``            32 (start of a core access)
``u_cdc.ack_rdata``            16 (read data)
``u_apb.req_addr``             10
``u_rls.cause[5]``             2 (motion cause)
Others                         6 (``req``, ``req_write``, ``pready``, ``pslverr``,
                               ``cfg_run``, ``rls_clock_on``)
=============================  =====================================================

3 Runs that decided the method
==============================

The first comparison keyed each net by the structure of its cone. Synthesis
restructures logic far from the change, so 2,906 registers looked changed and
the patch held 35,581 gates. Simulated values gave 98 registers. With even
odds alone, 11 bits of ``req_wdata`` and 4 of ``req_addr`` matched although
their enables had changed, because the new offsets are two of 1,024 words;
the bus quarter found all of them, and the count then agreed with the
equivalence run.

The first layout took the new registers' reset from the root of the reset
tree. Its load slowed the recovery paths of ``u_kick_merge`` to -0.25 ns at
placement, and setup repair strung 381 buffers. Taking each control from the
nearest like register left no setup miss. Hold repair at the flow's margin of
0.10 ns padded kept endpoints whose slack was below it (229 and 167 buffers in
the two modes); at 0.03 ns it added 15 and 41. Gates wired to an input port
ahead of its buffer failed the sign-off's port buffer item on 39 ports; the
patch now reads ports behind their buffers.

Holding ``FLOOR`` to ``A/2`` (review case E2) first put the minimum in the
comparison's cycle. The path from ``u_cdc.motion_floor`` through 18 cells
to ``u_rls.motion_low_pipe[1]`` missed setup by 1.19 ns at placement, and
repair added 80 buffers and resized 8 cells. With the floor in use
registered beside stage 0 (8 more flip-flops) no setup repair is needed.

4 Result
========

The stage's own figures of the final ECO are listed below, with the
release 1.0 top for comparison. Slack is the flow's estimate on its own
extraction, setup at the slow corner and hold at the fast corner.

==============================  ===============  ===============
Figure                          Release 1.0      Release 1.1 ECO
==============================  ===============  ===============
Gates from the patch            --               453
Registers added                 --               37
Clock leaf buffers added        --               6
Fanout buffers                  --               42 in 17 nets
Hold buffers                    --               15 and 11
Cells removed as dead logic     --               243
Nets routed again               --               954
Worst setup, global route       --               +0.22 ns
Worst hold, global route        --               +0.10 ns
Router violations               0                0
Antenna violations              0                0
Worst setup, extracted          +0.26 ns         +0.26 ns
Worst hold, extracted           +0.06 ns         +0.09 ns
==============================  ===============  ===============

At global route 38 gcell edges exceeded the adjusted capacity, all with
free tracks, and the route was judged ready for detailed routing. The
sign-off's frozen check gave the figures below, against the goals of the
ECO configuration, which were set from the patch's size before the run.

==================  =======  =====
Figure              Result   Goal
==================  =======  =====
cells_added         564      600
cells_removed       243      300
cells_resized       0        10
cells_moved         0        0
nets_rerouted       1,432    1,500
==================  =======  =====

The outline, pins and pin order are unchanged, and no kept cell moved. The
13 new registers of the engine went into chain 18 and the 24 of the register
file into chain 19, which grew from 2,011 flops each to 2,024 and 2,035. The
scan shift simulation of the ECO netlist passes on all 20 chains.

5 Not checked
=============

The layout tool warned that switching neighbours could flip the net of
``presetn`` ahead of its reset pins by 0.67 of the supply. Sign-off has no
crosstalk check, and the net was not examined further. The endpoint set
rests on simulated values, and only the later proofs show that it is
complete: the sign-off's equivalence of the ECO layout with the patched
RTL's synthesis, and ``make equiv-eco`` of that synthesis with the RTL.
