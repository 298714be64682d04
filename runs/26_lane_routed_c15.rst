.. ==================================================================
.. 26_lane_routed_c15.rst  Routed lane of the encoding change, the
..                         repair before a second route, and the top
..                         at global route on its views
.. ==================================================================

=====================================================================
Run 26: routed lane of the encoding change, repair and second route
=====================================================================

Run 26 took the lane netlist of the encoding change (review row C15,
commit d09b2c3) from run 25's reroute stage through detailed routing,
the repair on the routed database and the lane's views, and measured
where the detailed route loses slack against the global route. The
lane's scripts up to the detailed route are those of commit 5dfeb6e.

1 Detailed route
================

The detailed route of run 25's reroute database ran on 12 threads and ended
clean after 17 passes in 1 h 40 min, with a peak of 36.1 GB. The
markers after each pass were 67,054, 25,465, 25,184, 3,639, 1,229, 563,
306, 138, 110, 85, 37, 27, 27, 5, 4, 4 and 0. The wire is 811.0 mm long
(M2 122.7, M3 293.9, M4 230.2, M5 164.2 mm) with 1.50 million vias, and
the router found no antenna violation. Run 22's route of the netlist
before the encoding change had stopped at its bound of 30 passes with
7 markers after 3 h 19 min, on a machine shared with other runs.

2 Repair by threshold voltage
=============================

The extracted routed lane read -71.9 ps setup at SS (TNS -4.74 ns on
513 endpoints) and +0.8 ps hold: the detailed route lost 76.5 ps against
the reroute stage's +4.6 ps. The routed repair of commit 5dfeb6e, by
threshold voltage alone, swapped 513 cells and reached -28.0 ps
(TNS -0.32 ns) with hold at +3.5 ps. Its final database holds 118,015
cells, 13.9% of them SLVT, at 76% utilization.

3 Where the detailed route loses slack
======================================

The detailed route has lost slack against the global route in every
run: 112.7 ps in run 22 and 76.5 ps here. Run 22's global-route database
and its routed database hold the same netlist, and were compared.

The global-route estimate uses the platform's resistance and
capacitance per micrometre of each layer. A least-squares fit over the
26,110 routed signal nets of run 22 longer than 5 um, of each net's
wire length on each layer and its vias against its total capacitance
and resistor sum in the extracted SPEF (``scripts/rc_correlation.py``),
gives the values below. The vias fit at 17.6 to 17.8 ohm (V1 to V3) and
12.2 ohm (V4), against the platform's 17.2 and 11.8 ohm.

====== ============== ============== ============== ==============
Layer  R fit (ohm/um) R platform     C fit (fF/um)  C platform
====== ============== ============== ============== ==============
M2     29.76          46.23          0.1764         0.1845
M3     31.27          36.33          0.1636         0.1540
M4     18.01          20.31          0.2025         0.1894
M5     18.99          19.30          0.1956         0.1716
====== ============== ============== ============== ==============

The worst 3,000 endpoints' slack was then written from the routed
database with its SPEF and from the global-route database with each set
of values (``scripts/endpoint_slacks.tcl``), and compared over the
endpoints that both lists hold (``scripts/compare_slacks.py``):

========================= ======== ======== =========== ============ =======
Global-route estimate     Worst    Shared   Mean of     Mean, routed RMS
                          (ps)     ends     routed less under 20 ps  (ps)
                                            estimate
========================= ======== ======== =========== ============ =======
platform values           +8.0     2,326    -18.2       -35.5        27.3
fitted values             -8.7     2,365    -14.1       -29.9        24.1
========================= ======== ======== =========== ============ =======

The routed lane's worst is -101.5 ps. The values per micrometre thus
account for about 17 ps of the worst path's loss and 4 ps of the mean.
The rest lies in single nets. On the routed worst path, to
``u_transform/pool_x_b[3]``, a BUFx10 drives 57 loads over 175 um of
wire with 368 vias (65.2 fF with the pins), and its far load sees
92.8 ps of wire delay and a slew of 282.9 ps; an AND2x2 further on drives 36.8 fF, and
the wire to its load takes 75.1 ps against 44.0 ps in the estimate. The
global route gives such nets a tree of its own, and the detailed route
connects their pins in another order and over more vias. A repair that
the global route's estimate judges cannot foresee which nets those are,
so a repair that settles them has to be made on the extracted routed
lane, with sizing and buffers as well as threshold voltage; section 4
tries one. The fitted
values are not yet used by the flow: every stage of both levels reads
them, so they would change the layouts that this run records.
4 Trial: repair with sizing and buffers, then a second route
============================================================

Since the loss lies in single nets that only the routed lane shows, a
trial stage (commit eb44ea7, run by hand outside the make chain, and
taken out again with this record) repaired the first routed lane on its
extracted parasitics with sizing, buffers and hold buffers, removed
every signal wire and routed the whole lane again inside the global
route's guides, so that no ECO route of a few nets was needed (run 25
found the router unable to do that).

* The repair reached +9.9 ps setup and +5.0 ps hold before routing: 67
  cells added, 199 resized, 329 threshold-voltage swaps and 752 pins
  reconnected; the legalizer moved 50 cells, 15.8 um at most.
* The incremental global route gave the 873 touched nets new guides,
  and 116,076 wires were removed.
* The second detailed route ran its 30 passes in 1 h 56 min on
  12 threads (peak 38.8 GB), from 67,707 markers to 1, a short on M4 at
  a pin of the node memory (``u_node_memory/net16379``).
* The extracted lane then read -179.8 ps setup at SS (TNS -6.48 ns,
  203 of its worst 3,000 endpoints failing) and +3.6 ps hold.

The worst path runs through ``u_transform/net11863``, a net of three
pins whose driver stands 125 um above its loads. The first route laid it
in 133.3 um, its half perimeter; the repair resized one load, the
incremental global route gave the net 186 guide boxes in place of 24,
and the second route laid it in 227.8 um, so that its load sees 175.0 ps
of wire delay and a slew of 523.9 ps. This is the fault that run 24
found in the global-route stage, where an incremental route sent a net
the long way round and a whole new route mended it (the reroute stage).
The trial's result was not adopted, and the routed lane of this run is
the first route with the threshold-voltage repair (section 2). A second
route would need the touched nets' guides from a whole new global route,
or a check of each touched net's guides against its half perimeter;
neither was tried in this run.
5 Routed lane and its sign-off
==============================

.. image:: 26_lane_routed.png
   :width: 300

``signoff run signoff/cdu_lane.toml`` ran whole on the lane of section 2
in both modes. The first run failed rtl, routing and LVS only on their
pending rows, which nothing failed any more, so the rows were taken out
(commits 0434b13 and 882eeea) and the run was repeated with
``--record`` (``runs/signoff.csv``).
Its verdict is SIGNOFF OPEN, with slack, electrical and goals on the
pending list; 24 checks pass. The main figures are listed below.

=============================== ============================ ===========================
Figure                          Value                        Run 22
=============================== ============================ ===========================
setup slack, func, SS           -28.0 ps, 25 of 25,439       -38.5 ps, 7 endpoints,
                                endpoints, TNS -0.32 ns      TNS -0.11 ns
setup slack, func, TT and FF    +71.8, +105.8 ps             +72.5, +103.6 ps
hold slack, SS, TT, FF          +3.5, +4.3, +0.8 ps          +5.2, +3.2, +0.4 ps
slew (limit 320 ps)             105 to 140 pins over, worst  37 to 65 pins, 347.4 ps
                                933.2 ps at SS
clock slew (limit 60 ps)        46.0 ps                      44.9 ps
clock pin to registers          336.4, 244.4, 193.0 ps at    305.4, 223.9, 178.4 ps
                                SS, TT, FF; skew 61.9 ps     skew 68.3 ps
IR drop                         0.29% (2.06 mV)              0.19% (1.33 mV)
power at 938 ps                 59.7 mW                      59.2 mW
routing markers                 0                            7 (2 shorts)
DRC, LVS                        0, passed                    0, failed on the 2 shorts
utilization, SLVT share         75.6%, 13.9%                 75.4%, 14.2%
lines and branches covered      99.0%, 98.0%                 99.0%, 98.0%
mutants caught                  96.7%, control 90.0%         96.7%, 90.0%
=============================== ============================ ===========================

The rtl check passes on this netlist: the encoding attribute of review
row C15 kept ``u_tester.drop_axis`` binary, and the 137 registers of
runs 21 and 22 now match the RTL. The check notes that 12 of its 38,021
compare points rest on 20,000 random cycles rather than a proof
(``u_tester.magnitude_or[34]``, ``u_transform.pose_sum[2][30]`` and
``[31]`` and 9 more). LVS and routing pass with the clean detailed
route. The worst setup path runs from ``u_walk/env_req_tag[2]`` to
``u_walk/u_stack/pushed_top[10]``. The slew misses have grown: the worst
are the scan enables of ``u_transform/corner[1][47]`` and ``[31]``, on a
net of 16 loads driven by a BUFx16f that is laid in 334.4 um over a
box of 34.0 by 79.4 um, because its global-route guides already run
351.1 um round the node SRAM's corner (section 7). The scan shift
(``make scan-shift-cdu_lane``) passes through all four chains of the
routed netlist, 129 to 130 bits through each.
6 Top at global route on the lane views of section 2
====================================================

While the second route ran, the top netlist (RTL of commit 7dc2ef8,
synthesized again since the lane RTL that it reads for the ports had
changed) was taken from the floorplan to global route with the views
of the lane of section 2 (the first route with threshold-voltage
repair), on 3 threads, with the scripts of commit 5dfeb6e and M6 and M7
held back by 8% in the global route. The lane views of the adopted
lane (section 4) differ, so the top has to be placed again on them; this
global route judges the top's clock, buses and routing resources with a
lane of the changed RTL.

.. image:: 26_top_global_route.png
   :width: 600

================================== ============================ ==========
Figure                             Value                        Run 23
================================== ============================ ==========
overflow, wire                     0, 1,673.5 mm                0, 1,655.4
                                                                mm (trial
                                                                C)
setup at SS                        -30.3 ps, TNS -0.91 ns       -33.1 ps
hold at SS                         -8.8 ps after 4,188 hold     -11.9 ps
                                   buffers
top register spread, 5th to 95th   44.3 ps                      30.8 ps
port registers from the mean       +33.7 ps (limit 46.9)        18.1 ps
clock slew at the sinks, worst     56.6 ps                      57.5 ps
lane taps to the register mean     -15.6 to +2.8 ps             -
lane port groups over the outside  17 of 120                    14 of 120
budget of 656.6 ps
================================== ============================ ==========

The worst path of each class at global route, in ps:

================= ====== ====== ========= ===== ========= ===== ======= ===================================================
Class             Slack  Launch Clock to  Logic Repeaters Wire  Capture Path
                                output
================= ====== ====== ========= ===== ========= ===== ======= ===================================================
lane to centre    -10.8  439.7  547.4     309.8 267.5     0.2   632.2   ``u_lane3`` to ``u_station3.env_tag[25]``
centre to lane    -6.0   723.4  76.5      160.0 467.6     18.3  385.9   ``u_bank_node2.read_select[3]`` to ``u_lane3``
inside the centre -30.3  723.8  96.1      640.0 152.3     0.1   626.3   ``u_station2.env_valid[1]`` to
                                                                        ``u_bank_node0.grant_row[2]``
================= ====== ====== ========= ===== ========= ===== ======= ===================================================

7 Detours in the routed lane
============================

The routed lane was measured after the run with
``scripts/net_detours.py``, which compares each net's routed wire with
the rectilinear spanning tree of its pins and with the gcell edges of
its guides in the reroute stage's database. The pins include the repair
buffers, which the DEF marks with a source attribute that a simple
reader of its placement skips. The table below gives the counts over
the 24,067 nets whose pins lie at least 5 um apart.

======================================== ========
Nets                                     Count
======================================== ========
routed over 2 x half perimeter           1,186
routed over 3 x half perimeter           119
routed over 1.5 x spanning tree          197
routed over 2 x spanning tree            70
routed over 3 x spanning tree            22
guides over 1.5 x spanning tree          238
routed over their guides by 20 um        4
======================================== ========

The detailed route follows its guides. These nets hold 698.1 mm of wire
against 666.9 mm of guides, and the total wire stays at 811 mm from the
first pass to the last. The detours are made in the global route's
overflow passes. Of the 197 nets, 170 lie within 15 um of an SRAM's pin
face and 116 cross the node SRAM's south edge (y 90.1 um) west of
x 49.3 um. Of the node SRAM's 457 pin nets, 360 lead only to logic south
of it, mostly the ``u_transform`` gates of its write data, and 79 are
detoured. The triangle SRAM, whose logic lies beside it, has 12 of 461.
The global router gives the SRAMs no capacity on M2 to M5, and along
the node SRAM's pin face the vertical layers are 85 to 97% full and the
horizontal ones 44 to 56%. The detours do not follow cell or pin
density, since the densest 10 um bins (81 to 95% of their area in
cells) hold none of them.

None of the 197 nets drives a cell on the 20 worst setup paths, so the
detours do not explain the setup miss. They explain about half of the
slew misses: 65 of the 140 pins over 320 ps are on them. The worst, the
scan-enable leaf net of 16 loads, has 351.1 um of guides, and a new
global route of the reroute stage's database reads 728 ps at its loads
before detailed routing. The reroute stage checks slack but not slew.
The next lane round can keep the node SRAM's logic out from under it,
build the scan enable as a placed tree with short leaves, and check
slew and guide length at the end of the reroute stage. None of these
was tried.

