.. ==================================================================
.. 17_lane_placement_changed_rtl.rst  Lane placement of the changed RTL
.. ==================================================================

================================================
Run 17: lane placement of the changed RTL (C13)
================================================

The lane RTL with the admitted changes C4 and C8 to C13 (commit 7dc2ef8)
was synthesized by the flow and placed in the frozen lane outline of
110.808 x 231.12 um on 8 threads. The run stopped in the timing repair of
the detailed-placement stage, which had not finished its first pass after
ten minutes with every one of 2,981 endpoints failing.

1 Size
======

The synthesis and the placement checks give the figures below.

============================== ===================
Figure                         Value
============================== ===================
cells after synthesis          111,527
cell area after synthesis      16,576.5 um²
starting utilization           66.5%
utilization after placement    72.3%
scan flops, chains             12,118 in 4 chains
============================== ===================

2 Timing
========

At global placement, with placement parasitics and an ideal clock at SS,
the lane misses 938 ps by 650.6 ps (TNS -1,022.8 ns). The failing
endpoints are grouped below by their start and end registers.

========================================================== ========= =========
Start to end                                               WNS (ps)  Endpoints
========================================================== ========= =========
u_walk.response_tag to u_walk.u_stack.cache                -650.6    1,024
u_walk.response_tag to u_walk.tag_entry, tag_time,         -439.4    345
tag_link
u_walk.stage_slot to u_walk.tq_entry, local_entry          -359.3    100
u_walk.stage_source to u_node_memory (SRAM inputs)         -288.6    8
u_walk.stage_source to u_transform.pending                 -275.1    498
u_transform.leaves to u_transform.pending                  -258.3    78
u_transform.selected to u_transform.pool_x_b               -132.6    68
u_tester.replay_count to u_tester.entry_tri                -90.8     20
========================================================== ========= =========

The worst path runs from the registered early tag through the entry
cache's tag compares (OR5 of XNOR rows, 883 ps), the walk's choice of the
next child (1,177 ps) and the stack's slot arithmetic (an XOR with a fanout
of 24) to the write enables of the register cache, 1,527.6 ps in all
against 877 ps required. Review finding N3 had put the data cycle at about
125 ps over; the return cycle as built also carries the entry cache lookup
and the stack writes. Such a miss is beyond sizing, so the lane RTL gets a
timing round (review row C14) before the lane is placed again.

3 Not done
==========

The clock tree, global and detailed routing were not run on this netlist.
