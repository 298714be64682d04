.. ==================================================================
.. 20_lane_route.rst  Lane placement without padding, global and detailed route
.. ==================================================================

=====================================================
Run 20: lane placement without padding, and its route
=====================================================

The lane RTL of commit 792d422 (the netlist of run 19, unchanged) was
placed again and taken to detailed route. Trials A to D below share that
netlist. Every stage ran on 4 to 10 threads.

1 Why run 19 did not route
==========================

The global route of run 19 (trial A's first route) was read net by net. Its
guides total 1,510.5 mm against 654.7 mm of half-perimeter wire, and 3,324
nets of over 40 um run more than 2.5 times their half perimeter, 133 of them
clock nets. The leaf clock net of ``clkbuf_leaf_125``, whose worst sink lies
37 um from its driver, was routed in 428 um, 356 um of it on M2 and M3, out
to x = 71 um and back; that is the 179 ps wire and the -208.6 ps hold of
run 19. The detoured nets lie around the node macro's pin edge (x 34 um,
y 90 to 137 um) and in the corner below it, which the placement density
map of run 19 shows as its densest area.

The placer's log gives the cause. With a site of padding on each side of
every cell, it saw 89.2% of the free area taken, its routability mode asked
for a target density of 1.23 against the 0.99 it allows, and it reverted to
the uninflated placement (final weighted congestion 1.82).

2 Trials
========

============================================ ======== ======== ========= ========== ==========
Trial                                        WNS (ps) TNS (ns) Hold (ps) Overflow   Wire (mm)
============================================ ======== ======== ========= ========== ==========
A  run 19 placement, sized, routed again     -        -        -         6,655      1,087.8
B  no padding: clock tree                    -63.8    -1.69    +6.6      -          -
B  global route                              -515.7   -        -27.1     0          1,003.6
B  repair_design, sizing (2,133 cells)       -60.1    -0.25    -         -          -
B  sized placement routed again              -471.5   -25.5    -19.2     0          1,016.8
C  as B, repair_design, incremental route    -199.9   -46.2    -27.1     0          -
C  threshold voltage only (2,037 cells)      -102.4   -0.83    -27.1     0          -
============================================ ======== ======== ========= ========== ==========

Trial A routed the run 19 placement again from the start after its
repair: the sized placement overflowed by 6,655 (M2 1,329, M3 2,236, M4
2,195, M5 895) after 50 congestion iterations.

Trial B places without padding. The placer then sees 73.6% of the free
area taken and inflates the congested cells (final weighted congestion
1.51). Global placement reads -229.7 ps against -241.2 ps, and after the
clock tree -63.8 ps and -1.69 ns against -134.9 ps and -5.65 ns. The
global route needs 18 congestion iterations against 32 and 4 min 41 s
against 8 min 23 s, with 4% less wire and hold at -27.1 ps against
-208.6 ps. After sizing on that route (-60.1 ps), a whole new route of the
sized placement is clean but sends other nets the long way, and reads
-471.5 ps. The global router's detours, not the placement, decide which
nets are slow, so the repair must be judged on the route that the detailed
router follows.

Trial C, on trial B's placement, keeps the first route: repair_design, an
incremental route of its 181 buffers' nets, and setup repair by threshold
voltage alone, which changes no cell's place or pins and so leaves the
route as it was. A first attempt let the last repair phase size 66 cells up,
which then overlapped (DPL-0033); the stage now skips sizing in that
repair, and legalizes with an incremental route afterwards should any cell
have changed. Trial C is the committed flow.

Two settings had no effect and were not kept. ``-balance_levels`` is
obsolete in this version of the tree builder (CTS-0132) and gave the same
tree. ``-critical_nets_percentage 10`` without resistance-aware layer
assignment gave the same first route, net for net. The alternative global
router (``-use_cugr``) took 19 s on run 19's placement and left 35,650
overflows, at -799.1 ps and -46.2 ps hold.

3 Clock tree of trial B
=======================

With placement parasitics at SS, the registers' clock arrivals are listed
below by the gate above them (5th to 95th percentile). The clock gates' own
clock pins arrive 174 to 254 ps after the clock pin, one subtree ahead of
their registers, which is what the gated paths' enable checks lose.

=================================== ======= ============== ==============
Group                               Sinks   p5 to p95 (ps) ICG (ps)
=================================== ======= ============== ==============
free registers and macros           10,486  339.4 to 362.1 -
query register gate                 229     341.8 to 360.8 174.2
entry-cache slot gates 0 to 5       6 x 213 311.5 to 356.1 174.1 to 198.3
test-data and tester gates          213,196 336.1 to 346.7 197.3, 219.0
library gate                        96      325.1 to 331.0 206.9
response gate                       4       330.6 to 330.9 254.3
=================================== ======= ============== ==============

The spread of 174 to 419 ps that run 19 gave compared the gates' clock
pins with the registers; the registers themselves lie within 51 ps of one
another.

4 Worst paths at global route (trial C)
=======================================

The 76 endpoints that miss after the threshold-voltage repair are the
test-data and tester registers of the walk (``u_walk.test_data``,
``tester_data``, bits 44 to 66), the stack's top select and count, and one
output (``env_req_tag[3]``, -7.7 ps). The worst, ``tester_data[64]``, is
an input path: ``env_rsp_data[64]`` at its 656.6 ps budget, 84.3 ps of wire
to a hold buffer that the tree stage's hold repair placed, the input
buffer and a second hold buffer (135.5 ps), and a gated capture clock 56 ps
ahead of the mean.

The picture shows trial C at global route with the placement density
(red is densest): the three macros on the west edge, the port fences on
the east and south edges, and the densest cells in the south-west, below
the node macro.

.. image:: 20_lane_global_route.png
   :width: 300

5 Detailed route (trial C)
==========================

Detailed routing of trial C's global route on M2 to M5 ran on 10 threads
(peak 34.7 GB). The violations after each pass were 63,813, 22,269,
22,331, 3,289, 1,280, 801, 579 and so on down to 2 after the 22nd pass and
1 after the 29th: one V4 cut spacing (CutSpcTbl) marker that the next 19
passes did not clear. The passes took about 25, 15 and 25 minutes at
first, and the last eight about 21 minutes together. The run was stopped
in its 49th pass, at 797.0 mm of wire (M2 120.3, M3 292.3, M4 225.3 mm),
before it had written its database, so that the lane is still not routed.
The first pass of run 06 (83,205 cells, 59% of its core) left 23,954.

6 Not done
==========

The routed repair (threshold voltage, then sizing where that is not
enough, then hold), its reroute, the final database, the lane's views and
the whole sign-off were not run on this netlist. The detailed route needs
either a bound on its passes, after which the routed repair's reroute of
the changed nets can clear the last marker, or less crowding around the
node macro's pins. The top was not run again.
