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

4 Open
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
clean run of that stage. Detailed routing was not run.
