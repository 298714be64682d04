.. ==================================================================
.. 23_top_global_route.rst  Top at global route with the routed lane
.. ==================================================================

=========================================================
Run 23: top at global route with the run 21 lane abstract
=========================================================

The top netlist of commit 7dc2ef8 was placed in the frozen strip and
taken through the clock tree and global route with the committed scripts
of commit a2060b3, on 8 threads, with the abstract and the SS, TT and FF
timing views of the routed lane of run 21. It is the first top run with
views of a routed lane of the changed RTL. Slack is the flow's own at SS
with global-route parasitics. Detailed routing was not started, because
the lane's detailed route of run 22 held 35 GB of the machine's 47 GB.

.. image:: 23_top_global_route.png
   :width: 900

1 Results
=========

The figures of each stage are listed below.

=================================== ======== ======== ========= =================
Stage                               WNS (ps) TNS (ns) Hold (ps) Note
=================================== ======== ======== ========= =================
placement, planned bus repeaters    -737.1   -68.95   -7.0      1,475 repeaters
placement, after setup repair       +7.7     0        -7.0
clock tree, lane port repeaters     +1.1     0        -117.2    three upsizing
                                                                rounds
clock tree, after hold repair       +1.1     0        -1.9
global route                        -33.1    -0.81    -11.9     4,575 hold
                                                                buffers
=================================== ======== ======== ========= =================

The global route ended without overflow at 1,597.8 mm. The clock groups at
global route are listed below (SS, propagated clocks).

========================== ========================================= ============ =======
Group                      Result                                    Target       Verdict
========================== ========================================= ============ =======
top registers (4,587)      mean 708.8 ps, 5th to 95th percentile     50 ps        met
                           695.0 to 725.7 ps (30.8 ps)
gated groups (14)          -10.1 to +6.6 ps from the mean            -            -
lanes                      tap + 260.5 ps, -13.4 to +9.3 ps          within 30 ps met
port registers (724)       worst -18.1 ps from the mean              46.9 ps      met
SRAM clock pins            -69.7 to -58.3 ps from the mean           -60 ps aim   -
clock slew at the sinks    57.5 ps (u_bank_lib1.read_tag[2])         60 ps        met
========================== ========================================= ============ =======

2 Worst paths
=============

The worst path of each class at global route is broken down below (ps).

================= ====== ====== ======== ===== ========= ==== =======
Class             Slack  Launch Clock to Logic Repeaters Wire Capture
                                output
================= ====== ====== ======== ===== ========= ==== =======
lane to centre    +0.5   449.4  534.9    270.4 288.0     0.1  621.5
centre to lane    +2.2   698.8  90.6     0.0   592.1     18.9 381.7
inside the centre -33.1  713.8  113.7    597.9 170.9     0.1  609.1
================= ====== ====== ======== ===== ========= ==== =======

The lane-to-centre path starts in lane 2 and ends at
``u_station2.env_tag[25]``, and its clock-to-output figure holds the
lane's own inside part. The centre-to-lane path is
``u_regs.cfg_env_root[6]`` into lane 3. The worst path inside the centre
is ``u_station2.env_valid[7]`` to ``u_bank_node0.grant_row[0]``, with
598 ps of logic in fetch cycle 2, the same logic depth that limited every
trial of run 18.

3 Lane port budgets
===================

14 of the 120 lane port groups are over the outside budget of 656.6 ps,
against 23 in run 18. Each of them still has positive slack at the top,
because the routed lane's inside parts are shorter than their budget
(run 22's inside figures at global route are 192 to 243 ps against
251.4 ps). The groups over budget are listed below (ps).

======== ==================== ====== ====== ====== =======
Lane     Group                Dir    Slack  Inside Outside
======== ==================== ====== ====== ====== =======
u_lane0  env_rsp_data         input  47.4   202.9  657.8
u_lane0  result_data          output 46.6   161.2  700.2
u_lane1  env_rsp_data         input  30.5   168.7  708.8
u_lane1  env_rsp_valid        input  29.5   178.3  700.2
u_lane2  cfg_env_root         input  29.2   201.6  677.2
u_lane2  env_rsp_data         input  12.3   198.6  697.2
u_lane2  query_data           input  39.0   167.3  701.7
u_lane3  cfg_env_root         input  2.2    214.3  691.5
u_lane3  env_rsp_data         input  18.4   198.6  691.0
u_lane3  lib_req_valid        output 24.3   197.0  686.7
u_lane3  query_data           input  9.7    179.4  719.0
u_lane3  stat_fetch_rt_valid  output 47.9   164.1  695.9
u_lane3  stat_node_test       output 16.3   190.9  700.9
u_lane3  stat_tri_test        output 24.2   168.5  715.3
======== ==================== ====== ====== ====== =======

4 Open
======

The top was not routed in this run. The setup miss of -33.1 ps and the
hold miss of -11.9 ps at global route, the 4,575 hold buffers and the 14
groups over budget are open. The FF corner and shift mode were not
reported apart, and the hold figure is the worst over both corners
loaded.
