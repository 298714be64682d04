.. ==================================================================
.. 25_reroute_routes_eco.rst  Lane reroute stage, two stopped detailed
..                            routes, routed ECO trial
.. ==================================================================

====================================================================
Run 25: lane reroute stage, two stopped detailed routes, routed ECO
====================================================================

Run 25 took the lane netlist of the encoding change (review row C15,
commit d09b2c3) through the new global reroute stage, started the
detailed routes of the lane and of the top, and stopped both before they
ended. It also tried the new routed ECO stage on the routed lane of
run 22. The scripts are those of commits 57566b2 (lane to the reroute
stage) and a2060b3 (top route). The ECO stage was tried in the versions
of commits 9e889b0 to 0a46d31 and then taken out again (section 4).

1 Lane global route and reroute
===============================

The global-route stage gave the same figures as in run 24. A second
stage, in a session of its own, routes the repaired lane anew from its
saved placement with the worst tenth of the nets first, and then swaps
threshold voltages. The figures at SS with global-route parasitics are
listed below.

=================================== ======== ======== ========= ==========
Step                                WNS (ps) TNS (ns) Hold (ps) Note
=================================== ======== ======== ========= ==========
first route                         -56.1    -        +4.9
repair_design (215 buffers)         -86.8    -12.10   +4.9
threshold voltage (979 cells)       -14.0    -0.07    -
sizing (265 cells, 120 up)          +8.3     0        -
hold repair (81 buffers),           -79.9    -1.16    +9.5      end of the
incremental route                                               first stage
whole new route (reroute stage)     -19.8    -0.33    +6.6
threshold voltage (189 cells)       +4.6     0        +6.6      saved
=================================== ======== ======== ========= ==========

The new route ended without overflow at 1,017.4 mm. The lane holds
118,015 cells, 13.5% of them SLVT. The inside part of every port group
meets its budget of 251.4 ps (``scripts/lane_port_inside.tcl`` on the
saved database):

============== ==== ======== ========== ========
Group          Dir  Slack    Inside     Verdict
============== ==== ======== ========== ========
env_req_*      out  +29.2    222.2      within
env_rsp_*      in   +8.9     242.5      within
lib_req_*      out  +31.1    220.3      within
lib_rsp_*      in   +19.7    231.7      within
query_valid    in   +34.2    217.2      within
query_data*    in   +12.0    239.4      within
query_ready    out  +30.0    221.4      within
result_valid   out  +34.2    217.2      within
result_data*   out  +69.2    182.2      within
result_ready   in   +61.4    190.0      within
cfg_*          in   +19.7    231.7      within
stat_*         out  +26.4    225.0      within
============== ==== ======== ========== ========

2 Lane detailed route, stopped
==============================

The lane's detailed route ran on 10 threads. Its first three passes left
67,054, 25,465 and 25,184 markers (run 22: 61,409, 22,458 and 22,229)
in 58 minutes. At run 22's pace the route would have ended about
2 h 20 min later, after the time left for this run, so it was stopped in
its fourth pass. It wrote no database.

3 Top detailed route, stopped
=============================

The top's detailed route started from run 23's global route, with the
views of the run 21 lane, on 10 threads (peak 29.6 GB). It was stopped in
its ninth pass after 2 h 25 min, because the markers were falling by
less than a tenth a pass and would not have reached zero within the
bound of 20 passes. It wrote no database.

=========== ======== ======== ======== ======= ======= ======= ======= =======
Pass        0        1        2        3       4       5       6       7
=========== ======== ======== ======== ======= ======= ======= ======= =======
markers     29,867   15,056   13,411   6,916   5,382   4,443   3,885   3,618
minutes     25.6     28.8     11.8     18.2    13.9    11.8    11.5    13.5
=========== ======== ======== ======== ======= ======= ======= ======= =======

The markers after the eighth pass, by layer, are listed below.

============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Type           M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
cut spacing    0    0    0    0    61   0    33   0    103  0    47   0
end of line    0    105  0    42   0    40   0    18   0    40   0    8
metal spacing  16   67   0    101  0    92   0    16   0    483  0    11
short          0    423  18   100  3    85   1    11   1    591  2    3
EOL keep-out   0    453  0    144  0    190  0    72   0    206  0    32
============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

M6 holds 1,320 of the 3,618 markers and carries 639.3 of the 1,505.5 mm
of wire. The global router counted no blockage on M6 or M7: its
resource table gives both layers 0.00% of reduction, because their
adjustment is 0.0 and it does not count the supply via stacks from the
M5 straps up to M8, which stand at every crossing of a lane's M5 strap
with an M8 strap. The global route therefore filled M6 over the lanes,
where it is the only east-west layer, with tracks that the detailed
router finds taken by the stacks. M2 holds the second share (1,048
markers). Where the markers lie on the die was not recorded, since the
route wrote no report before it was stopped; the top's route now writes
its markers every fourth pass.

Global-route trials from run 23's placement with an adjustment on M6
and M7:

===== ===== ========== ===============================================
Trial M2    M6 and M7  Result
===== ===== ========== ===============================================
A     0.20  0.15       ended by the kernel's out-of-memory killer in its
                       23rd overflow iteration, while the ECO trial of
                       section 4 held 44 GB
B     0.30  0.15       ended in the same way
C     0.20  0.08       no overflow after 15 overflow iterations,
                       1,655.4 mm; -38.1 ps, TNS -1.32 ns, hold -11.9 ps
===== ===== ========== ===============================================

Run 23's route, at 0.0, needed 12 overflow iterations and gave 1,597.8 mm
and -33.1 ps. In trial C the router gives M6 5,156,891 tracks' worth of
resource against 5,813,799 at 0.0, and the route uses 21.7% of it. The
clock groups are those of run 23 within 1 ps (top registers 31.8 ps
from the 5th to the 95th percentile, lanes -13.7 to +8.9 ps, port
registers 19.0 ps, clock slew 57.5 ps). The worst lane-to-centre path
reads -3.4 ps (lane 3's ``env_req_valid`` to ``u_station3.env_order[5]``).
The global-route stage now uses 0.08 (commit 1c7159d). Whether the
detailed route then converges is not yet known.

4 Routed ECO trial on run 22
============================

The new ECO stage was tried on the routed lane of run 22, before its
threshold-voltage swaps (SS, extracted: -101.5 ps, TNS -6.75 ns, hold
+0.4 ps, 33 slew misses). The repair runs with the global router's
incremental mode open. It added 27 slew buffers on 33 nets, then
19 load-splitting buffers, 344 upsized cells, 583 threshold-voltage
swaps and 104 pin swaps, which reached +10.0 ps, and 24 hold buffers
(+5.1 ps hold), before routing. The legalizer then placed 70 new and
244 resized cells with the cells outside the fences locked; 111 cells
moved. The wires of the 979 nets whose pins changed and of the 7 nets
of run 22's markers were removed, 2,258 nets had no wire after the
incremental global route, and the guides of the 115,362 routed nets were
cleared.

The trial found five faults of the stage, each mended in the stage
before the next try:

* A new cell that the repair put inside a port fence without joining it
  failed the legalizer's own check (DPL-0008, four hold buffers).
* Joining such cells to the fence left a port register that the
  legalizer could not place (DPL-0017). Moved out across the fence's
  inner edge instead, they legalize, and the placement check passes.
* Marking the fence members do-not-touch stopped the repair where it
  wanted a buffer before one of them (RSZ-3006).
* With the guides of every net kept in the database (115,362 routed
  nets had them), the detailed router routed every net over the wires
  that stood, and reached 2 million markers and 44 GB in its first pass,
  as in run 21.
* With only the 2,258 unrouted nets' guides kept (69,288 guides), the
  first pass still held 43.5 GB at 11 threads after a fifth of the lane,
  and on 6 threads it again reported 2,011,845 markers from 30% of the
  pass on, at 42 GB. Why the router counts so many markers there was
  not found.

The last try was stopped in its first pass. In none of these tries could
the detailed router of this OpenROAD route the nets of a repair on the
routed lane while keeping the other wires, so the ECO stage went back to
threshold-voltage swaps alone (commit 15518b7). Its repair figures stand
as the measure of what the repair gives before routing: +10.0 ps setup and
+5.1 ps hold on run 22's database, against -38.5 ps after the swaps
alone. The setup miss of the routed lane stays open (``signoff/pending``).
