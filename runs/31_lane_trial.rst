.. ==================================================================
.. 31_lane_trial.rst  Lane trial against the SRAM-face detours
.. ==================================================================

==================================================
Run 31: lane trial against the SRAM-face detours
==================================================

Run 31 tried three changes of the lane flow against the detours and slew
misses that run 26's record traces to the node SRAM's pin face
(section 7 of that record). The trial stage (commit dda240b) was run by
hand in a separate build from run 26's scan database, and was taken out
of the flow again with this record. Run 32 repeated it without the
first change (section 3). The lane's netlist, outline, pins, macros and
constraints are those of run 26.

1 Changes
=========

The three changes are listed below.

============================== =========================================================
Change                         What it does
============================== =========================================================
input column (sram_fence.tcl)  after global placement, the cells that drive the node
                               SRAM's inputs and stand under it (352 with their
                               buffers) go into a fence 3.02 um wide east of its face,
                               x 36.50 to 39.53 um, y 21.87 to 89.91 um
scan-enable tree               the 916 buffers that the placer put on ``scan_en``, a
(scan_enable.tcl)              chain 129 deep, give way to a placed tree of 635 leaf
                               buffers (at most 20 loads and 20 um) and 59 branch
                               buffers in 3 levels
reroute checks                 the reroute stage reports its slew misses and the nets
(route_checks.tcl)             whose guides exceed 1.5 times their pins' spanning tree
============================== =========================================================

Given to the global placer as a region, the column stopped it on a
divergence (GPL-0307) at iteration 270, in a run that also changed the
thread count, so the cause is not isolated. Set after the global
placement instead, with the thread count of run 26, the placement
followed run 26 exactly, and detail placement and the clock tree stayed
within about 1 ps of it (-25.8 ps setup and +8.2 ps hold after the tree,
against -24.7 and +8.1 ps).

2 Results
=========

The global-route stage then stopped on GRT-0116 with an overflow of 14
after 50 congestion iterations, all in 13 gcells on M2 and M4 at the
column's west edge (x 33.6 to 35.3 um). The column moved the drivers
away from their inputs and from their other loads, which stay under the
SRAM, so 391 input nets and 184 output nets now cross that edge, where
about 250 write-data nets had climbed past the SRAM's corner before. The
same first route, let run to its end with the overflow, gives the
figures below beside run 26.

================================== ============================ ============================
Figure                             Run 26                       Run 31, first route
================================== ============================ ============================
setup and hold at SS, first route  -56.1 ps, +4.9 ps            -729.3 ps, -35.4 ps
global-route overflow              0                            14
slew over 320 ps at SS             43 pins, worst 882.5 ps,     488 pins, worst 1,059.3 ps,
                                   8 on the scan enable         none on the scan enable
                                   (reroute)
guides over 1.5 x spanning tree    238, 106 by over 20 um       831, 461 by over 20 um
                                   (reroute)
node SRAM partner cells under it   188 (reroute)                161, 1 of them an input
                                                                driver (clock tree)
``scan_en`` buffers, depth         930, 130                     694, 4
================================== ============================ ============================

The column made the detours worse. Of the 20 worst nets, 17 are still
write-data nets of the node SRAM, mostly those of a buffer that drives
both the SRAM pin and a ``u_transform`` cell left under the SRAM. The
scan-enable tree did what it was built for, since no scan-enable pin
missed its slew, but it has not been taken through a reroute stage
without the column.

The reroute checks were also run on a new run of run 26's reroute stage,
which reproduced its +4.60 ps setup and +6.57 ps hold exactly. They
printed the lines below in under a minute, and named the two
scan-enable flops of run 26's worst slew before any detailed route::

    cdu_lane 5_1_reroute: 43 pins over their slew limit, worst 882.5 ps against 320.0 ps
    cdu_lane 5_1_reroute: 238 of 24067 nets with guides over 1.5 x their spanning tree, 106 of them by more than 20 um

3 Scan-enable tree alone (run 32)
=================================

Run 32 repeated the trial without the column, from run 26's scan
database on 4 threads: the flow of commit dda240b without the two lines
that call the column's script. Through the clock tree it kept run 26's
timing, and its first global route needed fewer than half of run 26's
congestion iterations and 6.6% less wire, since the 916 placer buffers
of the scan enable and their wires were gone:

================================== ============================ ============================
Figure                             Run 26                       Run 32
================================== ============================ ============================
after the clock tree, setup and    -24.7 ps (TNS -0.54 ns),     -25.2 ps (TNS -0.15 ns),
hold at SS                         +8.1 ps                      +8.3 ps
cells after the clock tree         117,719                      117,490
first route, congestion            41, 0                        19, 0
iterations and overflow
first route, wire                  1,012.6 mm                   945.6 mm
first route, setup and hold        -56.1 ps, +4.9 ps            -56.0 ps, +6.9 ps
================================== ============================ ============================

The stage then stopped in ``repair_design``, in its first iteration, on
GRT-0183 (heap underflow during 3D maze routing) at ``net16367``, the
net of a placer buffer that drives the node SRAM's ``wd_in[162]`` and a
``u_transform`` gate under the SRAM. It has no non-default rule. The
reroute stage, its checks and the slew after repair were therefore not
reached.

4 What failed or went unchecked
===============================

* The trial never reached the reroute stage, so its slack, hold and
  slew there are unknown, and nothing was routed in detail.
* The scan shift through the new tree, the CI checks and the sign-off
  were not run on the trial's databases.
* The reroute checks were not seen to fail on a bad input, and are not
  in the flow.
* A form that keeps one crossing net for each SRAM pin, a buffer for
  each node SRAM input fenced level with its pin (264 buffers), was not
  tried.
