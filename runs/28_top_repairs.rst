.. ==================================================================
.. 28_top_repairs.rst  Top repairs before routing, fence and density
.. ==================================================================

=====================================================================
Runs 28 to 30: top repairs before routing, fence and density
=====================================================================

Run 28 took the top (RTL of commit 7dc2ef8, the views of run 26's lane)
from run 27's scan stage through placement, the repairs, the clock tree
and global route with the changes that run 27's sign-off asked for, and
started the detailed route. Run 29 repeated it from placement with the
register-block fence filled evenly, and run 30 with a lower target
density as well. Runs 29 and 30 stop at global route. The scripts are
those of commits 68a18ab and c12285a (run 28), 32075cb (run 29) and
14a1ae3 (run 30).

1 Changes before routing
========================

Run 27's routed top missed setup by 50.9 ps, hold by 46.3 ps (func, SS)
and 73.6 ps (shift, SS), and slew at 635 pins, and three input ports met
logic without a buffer. The repairs after the clock tree were changed as
follows.

=============================== ================== ==========================
Repair                          Run 27             Run 28
=============================== ================== ==========================
setup margin after the tree     5 ps               30 ps
slew margin, both repairs       20%                40%
hold margin, both corners       10 ps              25 ps
hold in shift mode              not repaired       repaired after func
input port buffers              none               BUFx4f on every input port
                                                   whose loads are not all
                                                   buffers (529 ports)
=============================== ================== ==========================

At this stage most input ports still drive their port registers
directly, so the buffer goes on 529 ports. The shift-mode hold repair
reads the shift constraints over the func ones after clearing the func
mode's scan-port exceptions (``unset_path_exceptions``, since this
OpenROAD has no ``reset_path``). It added 4 buffers, because the flow's
estimate sees almost no shift-mode hold miss before routing.

2 South band trials
===================

Run 27's route left 29 of its 36 markers in the south band under the
first node banks. Two trials held the band (x 343 to 460 um, under
21.6 um) to a lower density in the global placer with a partial
blockage, which was removed again before legalization.

=============================== ============== ============== ==============
Figure                          No blockage    Blockage 35%   Blockage 60%
=============================== ============== ============== ==============
band area in cells, placed      45%            14%            -
setup after the tree's repair   -1.5 ps        -64.5 ps,      -
                                               TNS -4.0 ns
setup at global route           -22.7 ps,      -56.1 ps,      -
                                TNS -0.48 ns   TNS -3.49 ns
global placement                converged      converged      diverged after
                                                              its second
                                                              timing pass
=============================== ============== ============== ==============

At 35% the placer kept the band to 14% of its area and moved the
dispatch's query registers and the stations' row registers away from
the south pins and the banks they serve; the worst path then ran from
``u_station3.env_valid[0]`` to ``u_bank_node2.grant_row[6]`` with
123.9 ps on one wire. At 60% the placement diverged (HPWL from 1.3e9 to
5.3e9 in the second timing-driven pass, 42,193 buffers) and was
stopped. Neither was adopted, and run 28 goes on without the blockage
(commit 68a18ab).

3 Global route of run 28
========================

The global route ended without overflow, as in run 26. The figures
below are the flow's at SS with global-route parasitics.

=============================== ============================ ==========================
Figure                          Run 28                       Run 26
=============================== ============================ ==========================
setup                           -22.7 ps, TNS -0.48 ns       -30.3 ps, TNS -0.91 ns
hold                            +10.5 ps                     -8.8 ps
hold buffers                    7,767                        4,188
register spread (5% to 95%)     42.3 ps                      44.3 ps
port registers, worst           -26.3 ps from the mean       +33.7 ps
clock slew, worst               56.9 ps                      56.6 ps
lane port groups over budget    15 of 120                    17 of 120
wire                            1,685.6 mm                   1,673.5 mm
=============================== ============================ ==========================

The worst paths of each class at global route are listed below (ps).

================= ======= ====== ======== ===== ========= ==== =======
Class             Slack   Launch Clk to Q Logic Repeaters Wire Capture
================= ======= ====== ======== ===== ========= ==== =======
lane to centre    -2.1    453.2  503.7    328.4 263.9     0.0  625.7
centre to lane    -8.9    726.2  75.0     156.2 429.5     51.7 385.8
inside the centre -22.7   739.6  97.3     647.4 109.4     0.5  630.2
================= ======= ====== ======== ===== ========= ==== =======

4 Detailed route of run 28
==========================

The detailed route of run 28's global route ran on 12 threads with the
bound raised to 32 passes, and was stopped in its 18th pass, because at
its rate it could not have ended, been repaired and signed off within
the session. It wrote no database. Its markers trailed run 27's from
the start.

====== ======= ======= ======= ======= ======= ======= ======= =======
Pass   0       1       4       8       12      15      16      17
====== ======= ======= ======= ======= ======= ======= ======= =======
run 28 27,381  11,567  2,142   841     284     180     166     1,029
run 27 26,883  11,076  1,882   536     207     96      82      190
====== ======= ======= ======= ======= ======= ======= ======= =======

The markers of pass 12 lay in two places. 85 stood in the top 17 um of
the register-block fence (x 252 to 265 um, y 130 to 145 um), where the
fence's members had been clamped: every member placed above the fence
landed in its top row, so that the top 17 um held 65% of their area in
cells against 13% below. That is also where run 27's placement check
found its 17 cells in the top row. After pass 16, 98 of the 166 markers
stood in one spot of 5 by 6 um at x 395 to 400 um, y 3 to 9 um, beside
node bank 1. The 9 by 11 um around it holds 494 cells at 67% of its
area: 108 OA22x2 and 44 OAI22x1 of the row selection of
``u_station2.env_row``, its 30 row registers and 61 hold buffers,
against the placer's target of 60%. Run 28 has 7,767 hold buffers
against 4,188 in run 26, because of the hold margin of 25 ps.

5 Run 29: the fence filled evenly
=================================

Run 29 spreads the register block's members over the fence's height in
the order of their placed y, as they were already spread over its width
in the order of their placed x (commit 32075cb). The constraints are
also read again once the parasitics are estimated after the clock tree
and at global route. The port delays count from the mean register
latency, which the constraints find when they are read, and read before
the routed parasitics they had put run 27's routed repair 13.5 ps away
from the sign-off's hold at the register port (-59.8 against -46.3 ps).

=============================== ============================ ==========================
Figure, placement or global     Run 29                       Run 28
route
=============================== ============================ ==========================
fence's top 17 um, cell area    31%                          64%
fence below it, cell area       25%                          13%
spot beside node bank 1         67%                          67%
setup at global route           -24.2 ps, TNS -0.34 ns       -22.7 ps, TNS -0.48 ns
hold at global route            +11.1 ps                     +10.5 ps
hold buffers                    8,014                        7,767
register spread, port registers 41.9 ps, -25.9 ps            42.3 ps, -26.3 ps
lane port groups over budget    12 of 120                    15 of 120
overflow                        0                            0
=============================== ============================ ==========================

The worst paths of each class at run 29's global route are listed below
(ps).

================= ======= ====== ======== ===== ========= ==== =======
Class             Slack   Launch Clk to Q Logic Repeaters Wire Capture
================= ======= ====== ======== ===== ========= ==== =======
lane to centre    +15.3   457.9  496.3    297.2 285.6     0.1  650.0
centre to lane    +7.3    751.6  174.8    194.3 277.8     18.0 385.9
inside the centre -24.2   745.2  86.0     588.3 187.0     0.1  632.4
================= ======= ====== ======== ===== ========= ==== =======

6 Run 30: target density 45%
============================

The spot beside node bank 1 where run 28's route stalled holds 67% of
its area in cells in runs 28 and 29, above the global placer's target of
60%, and the south band 51%. Run 30 lowers the target to 45%
(commit 14a1ae3). The cells fill a small part of the central region, so
the target sets how tightly each unit gathers round its banks and pins.

=============================== ============================ ==========================
Figure, after the repairs or    Run 30                       Run 29
at global route
=============================== ============================ ==========================
spot beside node bank 1         45%                          67%
south band (x 343 to 460 um)    39%, 10 pins a um2           51%, 14 pins a um2
setup at global route           -16.3 ps, TNS -0.10 ns       -24.2 ps, TNS -0.34 ns
hold at global route            +15.5 ps                     +11.1 ps
hold buffers                    7,363                        8,014
register spread (5% to 95%)     47.6 ps                      41.9 ps
port registers, worst           +44.7 ps from the mean       -25.9 ps
clock slew at sinks, worst      70.6 ps                      56.6 ps
lane port groups over budget    14 of 120                    12 of 120
wire                            1,788.0 mm                   1,685.0 mm
overflow                        0                            0
=============================== ============================ ==========================

.. image:: 30_top_global_route.png
   :width: 600

The picture shows run 30's placement density at global route, with the
lanes as solid blocks at both ends and the ten bank macros in two rows
in the central region.

The worst paths of each class at run 30's global route are listed below
(ps).

================= ======= ====== ======== ===== ========= ==== =======
Class             Slack   Launch Clk to Q Logic Repeaters Wire Capture
================= ======= ====== ======== ===== ========= ==== =======
lane to centre    +4.3    453.9  499.7    320.2 288.8     0.1  645.3
centre to lane    -16.3   724.9  74.3     124.4 511.3     18.1 403.7
inside the centre -13.6   734.8  77.2     489.0 315.5     0.1  645.2
================= ======= ====== ======== ===== ========= ==== =======

The wider spread costs 6% more wire and lengthens the leaves of the
gated banks: the clock slew at global route reaches 70.6 ps at
``u_bank_lib1.read_data[23]`` against the 60 ps target, and the port
registers come within 2.2 ps of their 46.9 ps bound. The global route's
estimate of clock slew has been pessimistic before (56.6 ps in run 26
against 37.6 ps in run 27's routed sign-off), so both are to be judged
on the routed top. Run 30 is the one to be routed next.

7 Not done
==========

* No top of these runs is routed, so none was signed off, and flat
  timing, the budget report, the scan shift and the reset simulation
  still stand at run 27.
* The routed repair now also mends hold by the slower threshold voltage
  (commit c12285a). On run 27's routed top it changed 20 cells in func
  mode and none for scan, and the register port's hold stayed at
  -46.3 ps, because no cell on those paths was an SLVT or LVT cell with
  40 ps of setup slack. It has not yet run on a routed top of its own
  run.
* The shift-mode hold repair before routing added 3 or 4 buffers in each
  run: the flow's estimate before routing sees almost no shift-mode hold
  miss, where run 27's sign-off found 73.6 ps at ``scan_in[16]``.
* The clock taps were not rebalanced for the routed clock's shift
  against the global route's estimate (run 27, section 3).
