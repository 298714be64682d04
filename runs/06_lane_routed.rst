.. ==================================================================
.. 06_lane_routed.rst  Lane clock tree, routing, repair and views
.. ==================================================================

=====================================
Run 06: lane clock tree and routing
=====================================

1 Runs
======

The placed lane of run 02 (RTL of commit 108a4dd) was taken through the
clock tree, global and detailed routing, repair on the routed database,
fill, extraction, GDS and the views for the top (``make lane-final
lane-views THREADS=8``). Slack is the flow's own at SS with 5% derates and
30 ps setup uncertainty, with propagated clocks, and the sign-off's where
named.

2 Clock tree
============

The SRAM clock pins were taken off the clock net before the tree was
built and hung on the nearest leaf of the register tree after it. The
tree has 8,167 sinks behind the root and four clock gates. The flow's
report gives 134 to 340 ps of insertion delay and 222 ps of setup skew; the
latest sink is the pair stack's spill macro. Setup was at -3.0 ps and hold
at +8.7 ps after the repair. The sign-off's clock check (port registers
within 5% of the period of the mean arrival) passes on the routed lane.

3 Global route
==============

The first global route, with the platform's flat 0.25 adjustment on M2 to
M5, had no overflow but put most wiring on M2 and M3, which the cell pins
already crowd. A trial on an earlier netlist had been stopped after the
first pass of detailed routing (30,453 violations, mostly on M2). The
adjustment was raised to 0.50 on M2 and 0.40 on M3 and lowered to 0.15 on
M4 and M5. The demand moved as listed below, still with no overflow.

====== ================ ================
Layer  Demand at 0.25   Demand at 0.50,
                        0.40, 0.15
====== ================ ================
M2     298,043          219,713
M3     441,306          366,606
M4     151,367          229,452
M5     100,166          178,391
====== ================ ================

4 Detailed route
================

Detailed routing on M2 to M5 converged in 34 minutes on 8 threads (peak
26.5 GB), with these violation counts after each pass: 23,954, 3,588,
2,353, 105, 9 and 0. ``check_antennas`` found no violation. The kit has no
antenna diode (GRT-0246), so the former repair loop, which could only
report, was removed.

The fill step first stopped with ``DPL-0050 No fillers found for RVTN``,
because each threshold voltage has its own implant and only LVT fillers
were offered. Fillers of all three flavours are now given.

5 Repair on the routed database
===============================

The sign-off's timing of the routed lane found 13 setup endpoints missing
by up to 10.4 ps at SS, all in the triangle tester (``u_tester/issue_chunk[1]``
to ``u_tester/terms_q[1][36]``), and hold positive by 0.8 ps at least.
Electrical, parasitics, corners, clocks, sdc, constrained and exceptions
passed.

A repair stage was added between routing and fill. Its attempts are
listed below in order.

1. Repair, incremental global route and detailed route in one session.
   The operating system stopped it at 28 GB, with other work on the
   machine.
2. Repair (setup margin 5 ps, hold margin 12 ps: 10 cells resized, 93 hold
   buffers), then detailed routing in a session of its own from the
   incremental guides. The router stopped with a segmentation fault after
   ``pin not visited`` errors, because the guides did not cover every pin
   of the changed nets.
3. The same repair, then every signal wire removed, a fresh global route
   with the settings of section 3 and every net routed again in a session
   of its own. This routed clean, but the worst setup slack came out at
   -4.9 ps, 11 ps below what the repair had reached on the old wires.
4. Setup margin 20 ps. The resizer stopped on its global-route update
   (``RSZ-0074 Failed to build tree from global routes``), once with the
   incremental route alone and once after a fresh one.
5. Setup margin 20 ps by sizing and threshold voltage alone (55 cells, 47
   of them to a faster flavour) and 94 hold buffers, then the reroute of
   attempt 3. It routed clean (23,183 violations after the first pass, 0
   after the seventh), and the worst setup slack came out at -15.2 ps.
6. A second round on that route, with the incremental route in the same
   session and only the nets of the 210 changed cells left to route. The
   router stopped with a segmentation fault after ``checkConnectivity
   break`` errors. That stage was taken out of the flow.

The flow now holds attempt 5, so the lane misses setup at SS by about
15 ps. Rerouting every net moves the worst path by 10 to 20 ps, and an
incremental route after a repair has not yet worked in this OpenROAD.

.. image:: 06_lane_routed.png
   :width: 400

The picture shows the routed lane, with the three macros on its west edge.

6 Result
========

The figures are listed below.

============== ========== ========== =========== ===========
Figure         Clock tree Routed     Attempt 3   Attempt 5
============== ========== ========== =========== ===========
WNS at SS      -3.0 ps    -10.4 ps   -4.9 ps     -15.2 ps
TNS            -0.04 ns   -0.07 ns   -0.01 ns    -0.04 ns
hold at SS     8.7 ps     7.6 ps     9.8 ps      15.6 ps
cells          87,678     87,762     88,371      88,373
utilization    59%        59%        59%         59%
SLVT share     14.8%      15.2%      15.1%       15.1%
============== ========== ========== =========== ===========

The sign-off figures of the final lane are given in run 08.
