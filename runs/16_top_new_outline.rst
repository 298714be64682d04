.. ==================================================================
.. 16_top_new_outline.rst  Top trial in the frozen outline
.. ==================================================================

=================================
Run 16: top in the frozen outline
=================================

The top netlist of the frozen RTL (commit 7833100) was placed in the strip
outline of the specification, section 8.1 (923.24 x 231.12 um), with the
abstract of the lane placed in its own frozen outline (run 15, views written
after the lane's clock tree). Every stage ran on 4 threads and stopped at
global route. The scripts of this run are the committed top flow.

.. image:: 16_top_global_route.png
   :width: 900

1 Floorplan
===========

Lane origins lie on the 0.432 um grid and are snapped towards their
neighbour, so every channel is at most 10 um by construction, and the macro
stage stops if one is wider. The lanes sit at x = 9.936, 130.464, 691.632 (MY)
and 812.16 (MY), and the bank cluster spans x = 343.0 to 590.5. The two SRAM
rows stand at y = 21.6 and 125.28 um, which leaves bands of 21.6 um (south),
19.68 um (middle) and 21.84 um (north). The channel check of the project gives
the widths below.

============================== ========
Channel                        Width
============================== ========
port column                    5.02 um
lane 0 to lane 1               9.72 um
lane 1 to the central region   4.70 um
central region to lane 2       2.16 um
lane 2 to lane 3               9.72 um
============================== ========

The channel check was seen to fail with lane 1 moved by 0.864 um (10.58 um).
The south and north pins keep at least 0.276 um from the M5 straps, where run
10 had 55 pins within 0.2 um of one. M8 and M9 straps stand at a 10.8 um pitch
(run 14), with a via stack into each lane M5 strap every 10.8 um.

The register block is held in an inclusive fence set after global placement
(1,472 cells in x = 251.26 to 266.33 um). A fence inside global placement
made the placer diverge twice, and the routability loop either diverged or
reverted at an overflow of 0.25, so placement is timing-driven only. The
legalizer's own region check (DPL-0008) reports 8 to 13 fenced cells that
lie inside the fence by their outlines, so the flow judges that check by
outline. This is a workaround and is listed as open.

2 Clock
=======

A trunk of eight BUFx16f repeaters runs along y = 115.6 um from the west
clock pin. Each lane has a tap in the channel at its clock pin, whose delay
is set from the lane's insertion delay in its Liberty view (263.6 ps, the
middle of its 219.0 to 308.2 ps clock paths), and the top's registers and
clock gates hang on a central tap and side taps, with leaf trees built by
``clock_tree_synthesis -clk_nets`` on the tap nets and the 14 gated nets. The
latency and skew of every group at global route, at SS, are listed below.

========================== ========================================== ============ =======
Group                      Result                                     Target       Verdict
========================== ========================================== ============ =======
top registers (4,572)      mean 838.5 ps, 5th to 95th percentile      50 ps        missed
                           792.6 to 890.3 ps (97.7 ps)
u_lane0                    tap 557.2 + 263.6 = 820.7 ps (-17.7)       within 30 ps met
u_lane1                    tap 583.0 + 263.6 = 846.6 ps (+8.1)        within 30 ps met
u_lane2                    tap 580.7 + 263.6 = 844.3 ps (+5.9)        within 30 ps met
u_lane3                    tap 568.8 + 263.6 = 832.4 ps (-6.1)        within 30 ps met
port registers (724)       worst +86.6 ps from the mean               46.9 ps      missed
SRAM clock pins            -9.3 to +79.0 ps from the mean             -            -
clock slew at the sinks    165.7 ps (u_bank_node3.read_data[78]/CLK)  60 ps        missed
========================== ========================================== ============ =======

The lane's own registers span 44.6 ps either side of its single insertion
figure, so not all of them can lie within 30 ps of the top's mean.

3 Runs
======

Runs d to i differ in the bus plan and the clock taps. The planned repeaters
of ``buses.tcl`` stand in the channel where a return bus leaves the central
region and once more in a pin channel or band on runs over 150 um. Slack is
the flow's own at SS with global-route parasitics.

=== ============================================ ======== ======== ========= ============
Run Change                                       WNS (ps) TNS (ns) Hold (ps) Hold buffers
=== ============================================ ======== ======== ========= ============
d   every lane bus planned                       -289.8   -61.0    -75.0     7,222
f   no planned buses, earlier clock taps         -241.4   -46.1    -30.1     6,089
g   d with an 80 um reach for gates and SRAMs    -374.0   -71.8    -81.7     6,190
h   return buses planned (1,455 repeaters)       -281.9   -44.4    -29.9     6,193
i   h with the lanes aimed 40 ps late            -201.3   -17.7    -23.9     6,196
=== ============================================ ======== ======== ========= ============

Every run routed globally with 0 overflow (layer use in run i: M2 18.8%, M3
13.7%, M4 15.8%, M5 13.0%, M6 20.1%, M7 3.8%). Slack at global route is no
worse than after placement (-241.2 and -241.4 ps in run f), where run 13 lost
about 200 ps. Planning every lane bus cut lane 0's environment returns by
107 ps but made the query, request and result buses 70 to 200 ps worse, so
only the return buses are planned, and their gain against run f is not
shown. Run 13 had 5,956 hold buffers, so the scan chains grouped by clock
net did not lower the count.

4 Worst paths
=============

The worst path of each class in run i is broken down below in ps. Wire
delay is counted in the driving cell in these reports, so the repeater
column carries most of the route.

===================================================== ====== ====== ====== ===== ========= ==== =======
Path                                                  Slack  Launch Clock  Logic Repeaters Wire Capture
                                                             clock  to Q                        clock
===================================================== ====== ====== ====== ===== ========= ==== =======
u_lane3 query_ready to u_dispatch.u_held_gate ENA     -201.3 568.7  556.0  131.5 412.3     10.9 593.5
u_bank_node2.read_data[173] to u_lane3                -156.0 855.6  69.8   311.0 455.7     18.9 500.8
u_station2.env_valid[3] to u_bank_tri0.grant_row[7]   -127.9 830.2  102.3  619.5 212.4     0.2  693.1
===================================================== ====== ====== ====== ===== ========= ==== =======

The first path is the clock-gate enable that review row C9 removes in the
RTL. The lane's clock-to-output includes its insertion delay. The project's
budget report reads only sign-off files, so the flow times the lane ports at
global route itself: 40 of 116 port groups are over budget, the worst
outside parts being lane 3's env_rsp_data (872 ps), query_data (851 ps), lane
2's env_rsp_valid (818 ps) and lane 3's cfg_env_root (763 ps), against
656.6 ps.

5 Not done
==========

Detailed routing, the IR analysis of the new grid, the FF corner and shift
mode at global route were not run. The new in-flow checks (pin fit, channel
width, fence check) were not yet seen to fail on a bad input. The floorplan
check's chain line fails because it traces the scan enable only to the
first repair buffer, as it did on run 13's database. The PDN reports 218
PDN-0110 warnings for one VDD strap beside SRAM column D, which the cluster
offset should move off. 32 reg_rdata, 9 write-data and 11 beat-count
registers and the reset registers sit in the channel between lanes 0 and 1
rather than in the port column.
