.. ==================================================================
.. 33_lane_clean_checkout.rst  make release from a clean checkout:
..                             two faults of the flow, and the lane
..                             with the scan-enable tree
.. ==================================================================

====================================================================
Run 33: make release from a clean checkout, and the lane rebuilt
====================================================================

Run 33 started ``make release`` (``make signoff`` and the release bars
of both levels) from a clean checkout in an empty build folder, on a new
machine of the same kind, with ``-j 2`` and the thread counts that the
Makefile now pins (4 for each stage, 12 for the detailed routes, 8 jobs
for each sign-off run). It stopped twice on faults of the flow, which
are fixed, and its lane was then rebuilt with the placed scan-enable
tree of runs 31 and 32. The top could not be rebuilt in the same
session and stands at run 30, on the views of run 26's lane.

1 Faults found by the clean checkout
====================================

================================ ========================================= ==================
Fault                            Cause and fix                             Commit
================================ ========================================= ==================
top stages failed at once        the signatures of the top's stages after  ea4b4ca
                                 synthesis read the lane views, which a
                                 clean checkout has not yet built, so make
                                 gave up the whole top chain; the
                                 signatures now wait for the views
lane global route stopped        the repair after the first global route   365d6e0, 8df07db
(GRT-0183, heap underflow in     ran on the routed parasitics, so it
the router's maze)               routed each changed net at once, before
                                 the legalizer; it put a wire buffer on
                                 the scan link from
                                 ``u_transform/stage_corners[3]`` to
                                 ``u_transform/vertex[1][10]`` at x 9.40,
                                 y 138.24 um, in the 2.16 um keep-out
                                 between the node and triangle SRAMs,
                                 where no row runs, and the router stopped
                                 on that buffer's net; the repair of slew
                                 and capacitance now runs on the
                                 placement's parasitics inside the
                                 router's incremental mode, and the nets
                                 it changes are routed after the
                                 legalizer
incremental route crashed        with the incremental mode opened after    8df07db
(signal 11 in addDirtyNet)       the repair (commit 365d6e0), the
                                 legalizer moved a buffer whose net the
                                 router did not know; found on a copy of
                                 the first attempt's build, without the
                                 scan-enable tree
================================ ========================================= ==================

The first attempt did not repeat run 26 cell for cell. After the clock
tree it held 117,702 cells against run 26's 117,719, at -14.7 ps of
setup (TNS -0.46 ns) and +8.0 ps of hold against -24.7 ps (TNS -0.54 ns)
and +8.1 ps, and its first route read -56.0 ps and +5.0 ps against
-56.1 and +4.9 ps. The lane's scripts up to the clock tree are those of
run 26 and ran on the same 4 threads. The cause was not found; the
machine is a new one of the same kind. Run 32's record had shown that
run 26's placement repeats exactly from run 26's own scan database.

2 Lane with the scan-enable tree
================================

The lane was then rebuilt from its scan database with the committed
flow of commit 8df07db: the scan enable as a placed tree (commit
19a040e, from run 31's trial stage) and the global-route stage of
section 1. Its figures, beside those of run 26's flow (run 26 for its
own stages, run 25 for its reroute stage), are below. Slack is the
flow's own at SS with propagated clocks; the slew and detour counts are
those of the reroute checks of run 31 (``route_checks.tcl`` of commit
dda240b, run by hand on the saved reroute database, not in the flow).

================================== ============================ ============================
Figure                             Runs 25 and 26               Run 33
================================== ============================ ============================
``scan_en`` buffers, depth         930, 130                     694 (635 leaves, 59
                                                                branches), 4 levels
after the clock tree, setup and    -24.7 ps (TNS -0.54 ns),     -24.5 ps (TNS -0.16 ns),
hold at SS                         +8.1 ps, 117,719 cells       +8.3 ps, 117,523 cells
first route: congestion            41, 1,012.6 mm,              19, 946.7 mm,
iterations, wire, setup and hold   -56.1 ps, +4.9 ps            -52.9 ps, +6.8 ps
slew and capacitance repair        on the routed parasitics     on the placement's
                                                                parasitics: 6 capacitance
                                                                misses, 11 buffers
global-route stage, setup and      -79.9 ps (run 24),           +5.1 ps, +9.6 ps
hold after its repairs             +9.5 ps                      (1,004 threshold-voltage
                                                                swaps, 135 cells resized,
                                                                65 hold buffers)
reroute stage: wire, setup and     -, +4.6 ps, +6.6 ps          947.7 mm, +10.7 ps, +7.4 ps
hold                                                            (SLVT 13.6%)
slew over 320 ps at SS at the      43 pins, worst 882.5 ps,     83 pins, worst 436.0 ps,
reroute stage                      8 on the scan enable         none on the scan enable
guides over 1.5 x their spanning   238, 106 by over 20 um       212 of 23,045, 77 by over
tree at the reroute stage                                       20 um
================================== ============================ ============================

The tree took the scan enable off the slew misses and lowered the worst
slew at the reroute stage from 882.5 to 436.0 ps, but the count rose
from 43 to 83 pins. Most of the new misses are inputs of ``u_transform``
gates at 350 to 370 ps. The slew repair now reads the placement's
parasitics, which give these nets less wire than the route does, and
that is the likely cause; it was not checked net by net.

.. image:: 33_lane_reroute.png
   :width: 250

The picture shows the lane's placement density at the end of its
reroute stage, with the SRAM column on the west edge.

3 Detailed route, not finished
==============================

The detailed route of the reroute database started on 12 threads at
09:45 and was stopped unfinished with the session, in its fourth pass.
Its first three passes left fewer markers than run 26's, but each took
38 to 40 minutes, where run 26 ran all of its 17 passes in 1 h 40 min:

================================== ============================ ============================
Figure                             Run 26                       Run 33
================================== ============================ ============================
markers after passes 1, 2 and 3    67,054, 25,465, 25,184       57,900, 17,778, 16,811
time to the end of pass 3          -                            2 h 03 min
peak memory                        36.1 GB (whole route)        34.7 GB (three passes)
================================== ============================ ============================

The cause of the slower passes was not found. The machine is a new one
of the same kind, and the route of run 26 was not repeated on it, so
the machine and the route cannot be told apart as the cause.

4 Times of the stages
=====================

The stages of the lane took the times below from the clean checkout, on
a machine that ran one other lane build and a CI run beside it for part
of the time.

=============================== ====================
Stage                           Time
=============================== ====================
synthesis                       6 min
floorplan to scan flops         1 min
global placement with the tree  14 min
detail placement                6 min
clock tree                      13 min
global route and repairs        42 min
reroute                         23 min
detailed route                  2 h 03 min to the end
                                of pass 3, stopped
=============================== ====================

5 What failed or went unchecked
===============================

* ``make release`` did not run to its end, and the top was not rebuilt
  on the new lane; the top's figures stay those of run 30, on run 26's
  lane views.
* The cause of the first attempt's difference from run 26 after the
  clock tree was not found.
* The lane of run 33 has no routed database, so it was not repaired,
  signed off, shift-simulated or written as views.
* The reroute checks were run by hand and are not in the flow; they were
  not seen to fail on a bad input.
* The new global-route stage was run on the lane without the
  scan-enable tree (the first attempt's clock-tree database) only as far
  as its threshold-voltage repair, where it had passed the slew repair
  and the incremental route that had stopped before (-56.0 ps after
  them, -8.3 ps after the swaps); it was then stopped to leave the
  machine to the detailed route.
