.. ==================================================================
.. 34_release_c16.rst  make release with the round-trip repair and
..                     scan_en timed in shift mode
.. ==================================================================

=====================================================================
Run 34: the lane of review row C16 routed and signed off
=====================================================================

Run 34 started ``make release`` from a clean checkout of commit 29d0992
in an empty build folder, with the fetch round-trip report of review row C16 in the walk
(commit bce0bda) and ``scan_en`` no longer held by case analysis in the
shift constraints of either level (commit 29d0992). The lane was
synthesized, placed, routed and signed off. The top was placed and
globally routed on the lane's first views, and those views turned out to
carry wrong ``scan_en`` arcs (section 3), so that top was stopped and
started again on the corrected views. It was stopped at the start of its
detailed route, which could not end within the session, and the top's
figures stay those of run 30.

The make was restarted twice, each time from the content-signed stages of
the same build folder: at the lane's reroute stage, to pin the top's
thread count (commit 4407527), and after the lane was finished again with
its nets renamed (commits 5f54ff0 and 43ab402). The stage inputs up to
the lane's finish stage are those of commit 29d0992. The lane's last
whole sign-off ran by hand with ``--record`` after the second restart.

1 Lane stages
=============

The lane's flow is that of run 33 (commit 8df07db, with the placed
scan-enable tree). Its figures are the flow's own at SS with propagated
clocks after each stage.

=============================== ======================= ======================= =========
Stage                           Run 33                  Run 34                  Time
=============================== ======================= ======================= =========
synthesis                       -                       111,420 cells           5 min
global placement, scan_en tree  694 buffers, 4 levels   690 buffers (631        10 min
                                                        leaves), 4 levels
clock tree, setup and hold      -24.5 ps, +8.3 ps       -74.5 ps (TNS -2.50     6 min
                                                        ns), +8.9 ps, after
                                                        5,293 hold buffers
first route                     19 iterations,          22 iterations,          20 min
                                946.7 mm, -52.9 ps      954.0 mm, -47.7 ps      (stage)
global-route stage              +5.1 ps, +9.6 ps        +11.9 ps, +10.0 ps
                                                        (844 threshold-voltage
                                                        swaps, 99 hold buffers)
reroute stage                   +10.7 ps, +7.4 ps       -6.5 ps (TNS -0.01      13 min
                                                        ns), +5.7 ps, 959.4 mm
detailed route                  stopped after 3 passes  no marker after 13      1 h 37 min
                                                        passes, 755.8 mm,
                                                        1.44 million vias, no
                                                        antenna violation, peak
                                                        34.1 GB
routed, extracted               -                       -57.4 ps, hold -4.8 ps  7 min
routed repair                   -                       -15.2 ps after 295
                                                        threshold-voltage swaps
=============================== ======================= ======================= =========

The clock-tree stage's hold repair added 5,293 buffers. The worst setup
paths after it run from ``env_rsp_data`` through two of them into
``u_walk/tester_data``, whose clock arrives 55 ps before the mean arrival
that the port delays count from. The global-route stage recovered them
with threshold-voltage swaps, as in run 33. The detailed route's passes took
19 and 25 minutes for the first two, where those of run 33 took 38 to 40
minutes. Run 34's route had the machine to itself, which points to the
other work on run 33's machine as the cause, though that was not tested.

2 Lane sign-off
===============

The whole sign-off of the routed lane, after the rename of section 3,
gives the results below. Every other check passes: LVS, DRC, routing,
parasitics, IR drop, power, gate simulation from four starts, the rtl and
equivalence checks, structure, crossings, clocks, the SDC checks, bench,
coverage and mutants (29 of 30 and 18 of 20 caught). The record check
failed only because the main figures moved from run 26's (timed endpoints
63,655 against 51,060, since shift mode now times the functional paths;
one exception against two; 755.8 against 811.0 mm of wire), and the
figures were recorded again.

============================ ====================================== =====================
Item                         Run 34                                 Run 26
============================ ====================================== =====================
setup/func/SS                -15.2 ps on 16 of 25,473 endpoints     -28.0 ps on 25
hold/func/FF, hold/shift/FF  -4.8 ps on 6 endpoints                 +0.8 ps
slew, SS / TT / FF           291 / 190 / 251 pins, worst 664.8 ps   105 to 140 pins,
                                                                    worst 933.2 ps
clock slew at TT             46.9 ps                                46.0 ps
cells, SLVT share            118,574, 14.7%                         118,015, 13.9%
============================ ====================================== =====================

The worst setup path runs inside ``u_transform`` into
``leaf_queue[3][67]``. The worst hold path is a scan-chain link from
``u_walk/stat_fetch_rt_valid`` to the scan input of
``u_query_result/query_root[4]`` through two hold buffers, whose capture
register behind the query clock gate is clocked 59 ps after the
launching one. The lane's routed repair swaps threshold voltages for
setup only, so nothing mends it after routing. Of the 291 slew pins at
SS, 279 are inside ``u_transform``, as the reroute stage of run 33 had
shown.

.. image:: 34_lane_routed.png
   :width: 250

The picture shows the routed lane, with the SRAM column on the west
edge.

3 Nets named after their drivers
================================

The first whole sign-off of the routed lane failed its parasitics check
at every corner: 690 of 118,317 loaded nets had no parasitics, all of
them nets of the scan-enable tree. The equiv, rtl, structure, crossings,
power and IR checks stopped, and the scan shift failed, on the same
cause::

    ERROR: Cannot add cell `\scan_enable_branch_1_0' because a signal with
    the same name was already created at .../final.v:80529.7-80529.29!

The tree's script names each net after the buffer that drives it, which a
Verilog netlist cannot hold. The lane's finish stage now renames such nets
on the routed database (``cdu_lane: 690 nets renamed apart from their
drivers``), which keeps every wire, and the lane was finished again from
its routed repair. The flow's own extraction had read the same clash
wrongly as well: the lane's timing views of the first finish gave
``scan_en`` a setup arc of 173.3 ps and a hold arc of 109.2 ps at SS,
against 364.9 and 5.1 ps after the rename, and the ``scan_en`` timing
check of section 4 read 273.4 ps from the pin to the last scan select
against 475.0 ps after it. No other figure of the views changed, and the
abstract is the same.

4 scan_en in shift mode
=======================

``make scan-enable-timing`` times ``scan_en`` in shift mode at both
levels, and ``make flat-timing`` across both, with setup and hold checks
at every scan select and clock-gate test enable. On the placed lane
(CI) and on the routed lane it gives the figures below. The lead is the
time that ``scan_en`` must be stable at the lane's pin before the next
clock edge there, and the hold figure the earliest change after an edge.

=================== ====== ======== ============== =========== ========= ===============
Lane                Corner Checks   After the pin  Setup slack Lead      Earliest change
=================== ====== ======== ============== =========== ========= ===============
placed (CI)         SS     12,527   473.1 ps       6,935.6 ps  564.4 ps  257.5 ps before
routed              SS     12,527   475.0 ps       6,730.3 ps  433.1 ps  79.7 ps after
routed              FF     12,527   287.3 ps       7,065.8 ps  246.4 ps  65.1 ps after
=================== ====== ======== ============== =========== ========= ===============

With the old shift constraints, which held ``scan_en`` at 1, the check
fails on the placed lane because no path reaches any of the 12,527 pins::

    scan_en cdu_lane SS placed: 12527 of 12527 scan selects and test
    enables have no setup path from scan_en, e.g. {lib_credit$_SDFF_PN0_/SE} ...  FAIL

The top's figure and the flat one were not measured, because the top did
not reach a routed database in this run.

5 Top
=====

The top's stages ran on 8 threads (``TOP_THREADS``) from the lane's
first views, whose ``scan_en`` arcs were wrong (section 3). Its figures
are the flow's own at SS.

=============================== ======================= =======================
Stage                           Run 30                  Run 34, first views
=============================== ======================= =======================
after setup repair              -                       +9.1 ps, hold -7.9 ps
after the clock tree            -                       -120.2 ps, hold -110.8
                                                        ps
after the repairs after the     -                       -4.3 ps (TNS -0.02
clock tree                                              ns), hold +25.0 ps
global route                    -16.3 ps, hold +15.5    -24.8 ps (TNS -0.66
                                ps, no overflow         ns), hold -6.1 ps, no
                                                        overflow, 1,705.8 mm
                                                        in 30 min
lane port groups over the       14 of 120               15 of 120
outside budget
=============================== ======================= =======================

The worst path at global route lies inside the central region, from
``u_station0.env_bank``, as in run 30. The top was stopped at the end of
this stage, because its lane views were wrong, and started again on the
corrected views. The second attempt reached the same figures at global
route (the wrong arcs bear on ``scan_en`` in shift mode only) in 34 min
of routing, and was stopped as its detailed route started, because the
route and the top's sign-off could not end within the session.

6 What failed or went unchecked
===============================

* The top was not routed or signed off on the lane of C16, so the top,
  flat and budget figures, the top's scan shift and the four-state reset
  simulation of the routed netlists stay those of run 30. The top's
  ``scan_en`` figure and the flat one were not measured, and the
  top-level and flat parts of the ``scan_en`` check have not run on a
  routed design.
* The top's pending rows were keyed by item from run 30's records, not
  from a sign-off run, and will be checked by the next sign-off of the
  top. The new static crossing entry for bits 63:50 of the lane result
  words has likewise not been through the crossings check.
* The lane's hold misses by 4.8 ps at FF on 6 endpoints, and its routed
  repair has no hold step.
* ``make release`` did not run to its end. The lane's release bars ran
  by hand after the recorded sign-off, as ``make release`` would have run
  them, with 12 jobs, and gave SIGNOFF FAIL on slack, electrical and
  goals, the open rows, with every other check passed.
* ``make handoff`` was not run on the lane of run 34.
* The bench does not see FETCH_RT_MAX at 63, because the top's banks
  cannot return a fetch that late. The lane's report that it takes the
  maximum of is checked at 63 on the lane beside the top.
