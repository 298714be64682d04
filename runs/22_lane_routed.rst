.. ==================================================================
.. 22_lane_routed.rst  Lane clock strays, critical-net route, routed
.. ==================================================================

===========================================================
Run 22: lane routed with its critical nets routed first
===========================================================

The lane netlist of commit 792d422 was taken from run 20's placement
through a new clock tree, global route, detailed route, the routed
repair and the final database, with the scripts of commit 3a79d52 (the
global-route stage has changed since, section 5). The
clock tree and global route ran on 4 threads and the detailed route on
12.

1 Causes and fixes
==================

Run 21 signed off 84.1 ps of clock slew at ``u_transform/corner[0][124]``
(TT, limit 60 ps). Sink clustering had hung that register 23.9 um from
its leaf buffer, where the other sinks of the leaf sat within 5 um. The
clock-tree stage now moves every register more than 12 um from the
driver of its leaf net to the nearest leaf net of the same ungated
clock. It moved four registers, each to within 2.7 to 4.0 um.

The global router of run 21 ignored timing. Its first route read -476 ps
at SS, and the worst routed path ran over two nets sent 2.8 and 5.6 times
their half perimeter. The first route now takes the worst tenth of the
nets by slack first and gives them layers by resistance, as the top
has done since run 18. Hold is repaired on the global-route parasitics,
since in run 21 it was left to the routed lane, where only a change of
flavour can be made, and a scan path missed by 19.8 ps at FF. The
figures at SS with global-route parasitics are listed below.

=================================== ======== ======== ========= ==========
Step                                WNS (ps) TNS (ns) Hold (ps) Run 21 WNS
=================================== ======== ======== ========= ==========
first route                         -54.9    -        +4.4      -476.0
repair_design (120 buffers)         -55.7    -12.30   +4.4      -158.8
threshold voltage (1,156 cells)     +12.8    0        -         -99.4
sizing                              nothing  -        -         -
                                    to do
hold repair (67 buffers), routed    +11.2    0        +9.3      -
again
=================================== ======== ======== ========= ==========

The global route ended without overflow at 989.6 mm. The inside part of
every port group met its budget of 251.4 ps, as listed below (SS,
global-route parasitics).

============== ==== ======== ========== ========== ========
Group          Dir  Slack    Inside     Run 21     Verdict
============== ==== ======== ========== ========== ========
env_req_*      out  +8.0     243.4      303.6      within
env_rsp_*      in   +23.2    228.2      319.6      within
lib_req_*      out  +34.7    216.7      215.0      within
lib_rsp_*      in   +34.4    217.0      218.0      within
query_valid    in   +42.7    208.7      249.8      within
query_data*    in   +37.6    213.8      214.5      within
query_ready    out  +10.1    241.3      262.4      within
result_valid   out  +34.9    216.5      215.4      within
result_data*   out  +59.3    192.1      191.1      within
result_ready   in   +27.3    224.1      225.2      within
cfg_*          in   +37.9    213.5      214.9      within
stat_*         out  +8.2     243.2      241.9      within
============== ==== ======== ========== ========== ========

2 Detailed route
================

Detailed routing stopped at its bound of 30 passes after 3 h 19 min
(peak 35.2 GB), with 788.8 mm of wire (M2 126.3, M3 287.1, M4 215.3,
M5 160.1 mm). The violations after each pass fell from 61,409 and 22,458
to 209 after the 15th pass, held near 190 for three passes, and then
reached 7 after the 30th. The 7 markers all lie between signal wires and
the VDD or VSS straps on M3 and M4. Five of them are in one spot of
``u_transform`` near x = 41 um, y = 168 to 171 um. Two are shorts (VSS
to ``net22592`` at 101.5, 25.9 um and VDD to ``u_transform/_005241_``).
Run 21's route had ended clean after 22 passes, and the cause of the
difference was not found. The machine was shared with two global routes
and a reset simulation during this route, so its passes took longer
than run 21's.

3 Routed repair
===============

The extracted routed lane read -101.5 ps setup (TNS -6.75 ns) and
+0.4 ps hold at SS. The detailed route lost 112.7 ps against the
global route. The repair by threshold voltage changed 1,241 cells and
reached -38.5 ps (TNS -0.11 ns). The worst path runs from
``u_transform/state[3]`` through ``place15843``, a buffer of 74 loads
(78.1 fF), whose slowest load takes 134.0 ps, to ``pool_x_b[30]``.

4 Routed lane and its sign-off
==============================

The final lane holds 117,745 cells (SLVT 16,747, 14.2%). ``signoff run
signoff/cdu_lane.toml`` ran whole on it in both modes. Clocks pass, and
levels no longer fails. The first run failed routing and LVS on the
markers of section 2, the record, and the pending rows of clocks and
levels that nothing failed any more, and left rtl, slack, electrical and
goals open. The record
check compares with ``runs/signoff.csv``, which held run 21's figures,
so the run was repeated with ``--record``. The main figures are listed
below.

=============================== ============================ ===========================
Figure                          Value                        Run 21
=============================== ============================ ===========================
setup slack, func, SS           -38.5 ps, 7 of 25,439        -141.9 ps, 150 endpoints
                                endpoints, TNS -0.11 ns
setup slack, outputs, SS        met                          -57.2 ps
setup slack, func, TT and FF    +72.5, +103.6 ps             -3.9, +34.0 ps
hold slack, SS, TT, FF          +5.2, +3.2, +0.4 ps          -4.7, -14.5, -19.8 ps
slew (limit 320 ps)             37 to 65 pins over, worst    150 to 191 pins, 383.1 ps
                                347.4 ps at FF
clock slew (limit 60 ps)        44.9 ps                      84.1 ps
clock pin to registers          305.4, 223.9, 178.4 ps at    303.0, 222.5, 177.6 ps
                                SS, TT, FF; skew 68.3 ps
IR drop                         0.19% (1.33 mV)              0.19%
power at 938 ps                 59.2 mW                      59.3 mW
routing markers                 7 (2 shorts)                 0
DRC, LVS                        0; LVS fails on the 2 shorts 0, passed
utilization, SLVT share         75.4%, 14.2%                 75.4%, 14.7%
lines and branches covered      99.0%, 98.0%                 99.0%, 98.0%
mutants caught                  96.7%, control 90.0%         96.7%, 90.0%
=============================== ============================ ===========================

The verdict of the run with ``--record`` is SIGNOFF OPEN with rtl,
routing, LVS, slack, electrical and goals on the pending list (levels
reads N/A, since the lane holds no hardened block).

The rtl check finds the same 137 registers as in run 21. Their cause was
found after run 21. Synthesis recognized ``u_tester.drop_axis`` as a
state machine, recoded it one-hot and kept the RTL's names on two of its
three bits, so ``drop_axis[0]`` holds 'value is 0' where the RTL holds
'value is 1', and the 136 pool operand registers that read it follow.
The netlist is correct. Review row C15 keeps the register binary (commit
d09b2c3), which needs a new synthesis and layout. The scan shift passes
on the routed netlist, 129 to 130 bits through each of the four chains.

.. image:: 22_lane_routed.png
   :width: 300

The picture shows the routed lane, with the three macros on its west edge.

5 Netlist of the encoding change
================================

The netlist of commit d09b2c3 was synthesized and placed in the same
flow (run 24) and taken to global route, but not routed in this
session. Its sizing repair upsized 120 cells, and the incremental route
of their nets sent the net of an upsized buffer 50.9 fF long, so that
the stage read -79.9 ps after reading +8.3 ps before the route. A trial
on that database that routed the whole lane anew, critical nets first,
and repaired by threshold voltage reached +4.6 ps setup and +6.6 ps
hold without overflow. The flow routed the lane anew straight after
sizing and read -455.0 ps, and again -455.0 ps when it routed anew
after the incremental route as the trial had done, so a second whole
route in the same session differs from one in a session of its own.
The stage was therefore set back to that of run 22, and a whole route
of the sized lane in a stage of its own is the next step.

6 Open
======

The 7 routing markers and the two shorts, the setup miss of 38.5 ps on
7 endpoints, the slew of 37 to 65 pins and the rtl check stay open on
this netlist. The top was not run with this lane's views.
