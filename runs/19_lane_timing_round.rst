.. ==================================================================
.. 19_lane_timing_round.rst  Lane after the timing round, to global route
.. ==================================================================

==============================================
Run 19: lane after the timing round (C14)
==============================================

The lane RTL of commit 792d422, with both parts of the timing round of
review row C14, was synthesized by the flow and placed in the frozen lane
outline, and taken through the clock tree to global route. Every stage ran
on 6 to 8 threads.

1 Size and placement
====================

The synthesis and the placement checks give the figures below.

============================== =====================
Figure                         Value
============================== =====================
cells after synthesis          110,557
starting utilization           66.7%
utilization after placement    71.3%
scan flops, chains             12,499 in 4 chains
cells after the clock tree     116,695, SLVT 12.2%
============================== =====================

2 Timing by stage
=================

Slack at SS in func mode at each stage is listed below. The placement
stages use an ideal clock, and global route uses its own parasitics.

============================= ======== ======== ========= ==================
Stage                         WNS (ps) TNS (ns) Hold (ps) Failing endpoints
============================= ======== ======== ========= ==================
global placement              -241.2   -21.4    -         -
repair after placement        +0.15    0.00     +14.2     0
clock tree and its repair     -134.9   -5.65    +7.9      -
global route, before repair   -504.7   -        -208.6    -
after repair_design           -165.0   -58.1    -208.6    2,219
after sizing                  -32.0    -0.28    -         18
============================= ======== ======== ========= ==================

The repair after placement closed the decision cycle with an ideal clock.
The clock tree then spreads the registers' arrivals from 174 to 419 ps at
SS, because the gated branches of the entry cache, the query register and
the stack sit several buffers deeper than the free ones, and the port
paths lose the difference. The input ports are timed from a register at
the mean arrival, so hold buffers on query_data cost 190 ps of setup at SS
(the worst path after the tree, u_query_result.xf_rotation).

3 Global route
==============

With the adjustments of run 15 (0.50 on M2, 0.40 on M3), the global router
had not removed overflow after 100 congestion iterations. A trial of five
iterations at 0.35 and 0.25 left 148 overflows (44 on M2, 80 on M4), all
around the node macro's pins. At those settings the full route ended with
no overflow, using 66.6% of M2, 70.4% of M3, 49.5% of M4 and 40.2% of M5.

Setup repair with new buffers at 2,219 endpoints had not finished its
first pass after ten minutes, so setup is repaired by sizing alone at this
stage (2,195 cells resized, 1,475 of them by threshold voltage). Hold read
-208.6 ps on u_transform.leaf_queue[4][31]/SI, a scan path, where
global-route parasitics give the leaf clock wire from clkbuf_leaf_125 179 ps
against 3 ps with the placement estimate. The hold repair placed 4 buffers
and left -136.4 ps, and two of them could not be legalized (DPL-0036), so
hold is repaired on the routed lane instead.

A second run of the stage, with the hold repair left out, sized the same
2,195 cells to the same -32.0 ps. Its legalization moved cells by up to
49.8 um, and the incremental global route of the moved and resized cells'
nets that follows had not finished after 50 minutes on one thread, so the
run was stopped and the stage wrote no database.

4 Not done
==========

Detailed routing, the routed repair, the final database and the whole
sign-off of this netlist were not run. The routed repair stage now reroutes
only the nets of changed cells and of their neighbours, and retries once a
pin has lost its access points (DRT-1231), but it has not yet run. The
cause of the 179 ps leaf clock wire at global route was not found, and the
incremental global route after sizing needs a bound, for example sizing
only within a cell's footprint so that no cell moves. The lane's clock tree
balance between gated and free branches is open.
