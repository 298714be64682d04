.. ==================================================================
.. 18_top_clock_buses.rst  Top clock taps and bus layers at global route
.. ==================================================================

=====================================================
Run 18: top clock distribution and buses, changed RTL
=====================================================

The top netlist of the changed RTL (review rows C9 and C10, commit
d671a95) was placed in the frozen strip and taken to global route on 4
threads, with a trial abstract of the lane written after a clock tree of
the run 17 lane netlist without timing repair. The lane's own paths are
therefore not judged here, only the top's paths and the lane port paths.
Slack is the flow's own at SS with global-route parasitics.

.. image:: 18_top_global_route.png
   :width: 900

1 Runs
======

Each trial kept the fixes of the one before. The results are listed below.

=== ================================================ ======== ======== ========= ============ ========= ================
Run Change                                           WNS (ps) TNS (ns) Hold (ps) Hold buffers Overflow  Port groups over
=== ================================================ ======== ======== ========= ============ ========= ================
A   committed flow of run 16, changed RTL            -117.4   -10.60   -28.7     6,679        0         28 of 120
A+  A with resistance-aware layer assignment         -78.3    -4.49    -20.9     6,679        0         20 of 120
B2  whole fence cone, result pins centred, clock     -40.4    -0.85    -6.5      4,704        0         22 of 120
    taps for each gate and SRAM
C   B2 with a register-block tap and stray clock      -29.0    -0.54    +3.0      4,640        0         24 of 120
    sinks moved to their own tree
=== ================================================ ======== ======== ========= ============ ========= ================

2 Causes and fixes
==================

The register block's fence took logic only six levels back, so the
counter carry chains of the status registers stayed in the channel
between lanes 0 and 1, 130 um away. The fence now takes the whole cone.
The result pins sat at the east end of the south edge and pulled the
result merge to x = 610 um, so lane 1's result select ran 360 um out and
back (-117 ps). They now stand in the middle of the south edge, between
the two halves of the query data, which changes the top's pin order.

Clock gates and SRAMs had hung on nets of the core tree, which loaded the
tree that they were measured against, so the gates came 45 to 58 ps late
and the SRAMs 55 to 110 ps after their aim. Each now has its own tap,
with delay buffers added or removed in one loop with a dead band of 0.6
of a buffer delay. The SRAMs are aimed 60 ps early, because of their
50 ps hold requirement. The 324 fenced register-block flops ran 45 ps late
on the central tree and now have their own tap beside trunk repeater 2.

Long buses took about 100 ps for each 107 um repeater span, where M6
gives 62 ps for 100 um, because layer assignment followed congestion
alone. Resistance-aware assignment of the worst tenth of the nets gained
39 ps on the same database and adds about 17 minutes to global route.

3 Clock
=======

The latency of every group at global route in run C, at SS, is listed
below.

========================== ======================================== ============ =======
Group                      Result                                   Target       Verdict
========================== ======================================== ============ =======
top registers (4,587)      mean 732.5 ps, 5th to 95th percentile    50 ps        met
                           714.7 to 756.1 ps (41.4 ps)
gated groups (14)          -22.7 to +16.9 ps from the mean          -            -
lanes                      tap + 272.7 ps, -7.9 to +6.2 ps          within 30 ps met
port registers (724)       worst +48.6 ps from the mean             46.9 ps      missed
SRAM clock pins            -79.2 to -57.2 ps from the mean          -60 ps aim   -
clock slew at the sinks    63.6 ps (u_reset.lane_reset_n[2])        60 ps        missed
========================== ======================================== ============ =======

4 Second round
==============

Trials D and E restarted from trial C's clock tree. The pin registers' gated
trees were balanced leaf by leaf (u_dispatch.u_pin_gate spread 66.8 to
38.8 ps) and aimed 15 ps early, a register hung on a mid-level tree buffer
gets a leaf buffer of its own beside it, and the weak buffers on the worst
path through each lane pin over budget are upsized after setup repair. The
results at global route, SS, are listed below.

=== ===================================== ======== ======== ========= ============ =========== ============== =========
Run Change                                WNS (ps) TNS (ns) Hold (ps) Hold buffers Groups over Port registers Slew (ps)
=== ===================================== ======== ======== ========= ============ =========== ============== =========
C   as above                              -29.0    -0.54    +3.0      4,640        24 of 120   +48.6          63.6
D   pin trees balanced, port buffers      -27.3    -0.40    +2.3      4,732        21 of 120   -38.7          63.6
    upsized
E   D with every stray register on a      -25.5    -1.01    +2.8      4,769        23 of 120   -37.8          60.2
    leaf of its own
=== ===================================== ======== ======== ========= ============ =========== ============== =========

The input delay counts from a register near the mean whose clock path
leaves the pin registers' path at clk_trunk4, so the 5% derates on about
480 ps of separate path ask for about 100 ps of hold on every pin register.
Balancing the pin trees cut the hold buffers on u_dispatch.pin_data and
u_load.beat_data from 3,566 to 3,235, but moved hold work to the next stage.
Upsizing took cfg_* into lanes 2 and 3 from 771 to 797 ps down to 706 to
729 ps, and lane 3's env_rsp_valid from 815.8 to 677.5 ps. Trial E added a
-22.5 ps path from u_lane2 to u_station2.env_row[61] whose cause was not
found. The committed scripts are those of trial E.

5 Open
======

The worst setup path, -29.0 ps, is u_station0.env_bank[17] to
u_station3.env_req_credit with 666 ps of logic in fetch cycle 2. Lane 3's
status outputs miss by 14.5 and 8.4 ps over 560 um to the register block.
Of the hold buffers, 3,566 stand on the input pin registers
u_dispatch.pin_data and u_load.beat_data, because the minimum input delay
of 0 ps is counted at the mean clock arrival. 24 lane port groups are
over budget at global route, mostly cfg_* to lanes 2 and 3 (771 to
797 ps) and lane 3's env_rsp_valid (815.8 ps), against 656.6 ps. The FF
corner and shift mode were not reported apart, and the hold figure is
the worst over both corners loaded. Run C's global-route stage wrote its
database and every report and then stopped on a script line that was
being edited during the run, so the committed script has not yet had a
clean run of that stage; trials D and E ran it cleanly and reproduced
trial C's figures from its databases. A detailed route of trial E's
database was started and stopped at 40% of its first pass (9,336 markers
there) to free memory for the lane, so the top was not routed. The
worst setup path in every trial is the logic depth of fetch cycle 2
(u_station0.env_bank to u_station*.env_req_credit, 592 to 666 ps of
logic), which the flow cannot reach. query_data into lanes 2 and 3 (744
and 768 ps) and env_rsp_data into lanes 0, 1 and 3 (706 to 744 ps) stay
over budget, and cfg_* into lanes 2 and 3 would need repeaters on M6.
