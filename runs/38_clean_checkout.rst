.. ==================================================================
.. 38_clean_checkout.rst  Both levels from a clean checkout, with the
..                        clock steps of the top's routed repair
.. ==================================================================

=====================================================================
Run 38: both levels from a clean checkout, the top's clock steps
=====================================================================

Run 38 builds both levels from an empty build folder on the committed
files of commit d97cde1 (``make top-route``, default thread counts: 4 a
stage, 8 at the top, 12 for the detailed routes), then takes the routed
top through the routed repair of commit 0acd95b, the finish and stream
stages, the whole sign-off of both levels (the top's with ``--record``)
and the own checks. Runs 34 to 37 took the top's placement through its
clock tree on the lane's first views, whose ``scan_en`` arcs were wrong,
and went on from global route on the corrected ones, so their top is not
the one that the committed files build. This run's top is laid out
whole on the lane's views, as a clean checkout builds it.

1 Lane
======

The lane's stages follow run 34's flow and RTL. Its reroute stage gave
959.5 mm of global route, -6.25 ps of setup before its repair and +5.84
ps after it, and +6.12 ps of hold (run 34 recorded 959.4 mm, -6.5 ps and
+5.7 ps). The detailed route then differs more. With the same flow and
the same 12 threads, run 34 ended clean after 13 passes; this run
reached its bound of 30 passes with one marker, a short on M4 at
(34.43, 118.04) um between ``net15881`` (write data bit 175 of the node
SRAM ``u_node_memory/u_macro``, with four loads in ``u_transform``) and
``net21`` (the tie cell ``u_node_memory/u_macro_21`` on write data bit
195), beside the SRAM's pin column. The wire length is 755.8 mm in both
runs. The results of the two routes thus differ on one flow; the cause
was not looked for. The routed repair made 369 swaps (run 34: 295).

============================ ====================================== ======================
Lane sign-off item           Run 38                                 Run 34
============================ ====================================== ======================
routing, LVS                 FAIL: 1 short, net15881 to net21       pass
setup/func/SS                -18.8 ps on 3 endpoints                -15.2 ps on 16
hold/func/FF, hold/shift/FF  -2.4 ps on 2 endpoints                 -4.8 ps on 6
slew, SS / TT / FF           327 / 217 / 273 pins, worst 579.3 ps   291 / 190 / 251 pins,
                                                                    worst 664.8 ps
power                        59.75 mW                               59.46 mW
============================ ====================================== ======================

Every other check of the lane passes, the record included (its figures
lie within the recorded ones). The first whole run ended SIGNOFF FAIL on
routing and LVS and OPEN on slack, electrical and goals; the short was
then written into three rows of ``signoff/pending``, and a second whole
run (6 jobs, 49 min) ended SIGNOFF OPEN on routing, LVS, slack,
electrical and goals. The repair of the short (the two nets rerouted on
the routed lane) changes the lane's database and views, on which the top
is laid out, so it was not made in this run. The lane's own checks
pass: the scan shift through its 4 chains of 3,129 flops, and
``scan_en`` at SS (469.8 ps after the pin, 444.8 ps lead, hold +185.5
ps) and FF (284.0 ps, 266.9 ps lead, hold +79.6 ps).

2 Routed repair of the top
==========================

The top's detailed route ended clean. Before this run the routed repair
judged the port registers by their late arrival at SS against the mean
of the late arrivals, and had no setup step after its hold and slew
steps; the clean-checkout top of commit d97cde1 then failed the sign-off
on setup at SS (-23.6 ps) and on the port registers at SS (62.2 ps from
a mean of 609.7 ps against 46.9 ps). Commit 0acd95b adds two steps
(``flow/fenugreek_cdu/eco_clock.tcl``) after the slew step:

* The port-register step takes each register's clock arrival as the
  sign-off's SDC helper does, midway between early and late, at SS, TT
  and FF, against the mean of the top's registers (the lanes are macros
  in the sign-off of the top, so their registers do not count), and
  slows or speeds a buffer of the branch of a register beyond 44.0 ps.
* The setup step gives the launching or capturing register of a failing
  path a faster flavour, or swaps a buffer that only the capture or the
  launch clock passes, until setup at SS has 2 ps.

Each swap is kept only if hold gets no worse in either mode and the
port registers get no worse at any corner. On the routed database, a
trial run of the sign-off's clocks check read 47.9 ps at SS (21 of 724
port registers over, mean 657.8 ps), as the flow's new measure did.

============================== ============= ============= ==================
Flow's timer, extracted        Setup, SS     Hold          Port registers, SS
============================== ============= ============= ==================
routed, before the repair      -48.3 ps      -7.9 ps       47.9 ps
after the data-path repair     -24.6 ps      -7.9 ps       -
after the hold and slew steps  -24.6 ps      +0.1 ps       48.1 ps, 24 over
after the port-register step   -24.6 ps      +0.1 ps       43.1 ps, 0 over
after the setup step           +4.3 ps       +0.2 ps       43.1 ps
============================== ============= ============= ==================

The port-register step slowed three leaf buffers of ``u_load``'s beat
clock (BUFx8, L to R). The setup step gave six registers of the
paths from ``u_station2`` into the banks SLVT (``u_station2.env_valid[0]``,
``[6]``, ``[7]``, ``env_bank[2]``, ``[12]`` and
``u_bank_tri0.grant_row[3]``) and slowed ``clkbuf_3_1_0`` of the
register tree (BUFx12f, L to R). The repair swapped 223 cells in all
(67 drivers for slew, 5 clock buffers of ``u_load``'s write clock for
hold) and every net kept its wires. In the flow's clock report (late
arrivals at SS) the top's registers spread 60.3 ps from 5% to 95%.

.. image:: 38_top_routed.png
   :width: 600

The picture shows the routed strip of this run: the four lanes as
blocks under the top's wires, and the ten bank macros in the central
region.

3 Sign-off of the top
=====================

The whole sign-off of the top (8 jobs, about 50 min, with ``--record``) ends
SIGNOFF FAIL on electrical and levels and OPEN on IR, slack and goals.
Electrical failed on one pin over its capacitance limit, and levels on
the lane's verdict, which was FAIL on its short; both have rows in
``signoff/pending`` now (the capacitance row and the three rows of the
lane's short were written after this run). Setup passes at every corner,
clocks pass with the port registers within 43.5 ps of the mean at SS,
and routing, DRC, LVS, parasitics, gate simulation, power, the rtl and
equivalence checks, structure, crossings, the SDC checks, bench,
coverage and mutants pass. A second whole run (8 jobs, about 53 min,
without ``--record``), after the lane's second run, ends SIGNOFF OPEN on
IR, slack, electrical, levels and goals, every failing item under its
row, and the record passes against the figures of the first.

============================ ====================================== ======================
Item                         Run 38                                 Run 37
============================ ====================================== ======================
setup/func/SS                +4.3 ps                                +5.1 ps
setup at TT and FF           +110.6 and +172.4 ps                   +157.6 and +223.3 ps
hold/func and hold/shift, FF -0.4 ps on 1 (rst_n)                   -8.0 ps on 8
port registers from the mean 43.5 ps at SS, 0 of 724 over           39.5 ps
slew, SS / TT / FF           31 / 1 / 1 pins, worst 377.9 ps        24 / 3 / 1 pins,
                                                                    worst 379.5 ps
capacitance                  1 pin, 92.74 fF against 92.16 at SS    met
IR drop, VSS / VDD           7.78% / 5.83% (tool row)               7.74% / 5.80%
============================ ====================================== ======================

The one hold miss is ``rst_n`` into ``u_reset.pin_reset_n``, which the
flow's timer read at +0.2 ps after the repair; the routed repair's hold
steps keep no margin. The worst setup path after the repair runs from
``u_station1.env_valid[2]`` into ``u_bank_node3.grant_tag[1]``. The
slew step left 31 pins at SS on nets whose drivers are SLVT, and the
capacitance miss is the output of ``place29815`` (BUFx3), which carries
``query_data[59]`` of the dispatch's broadcast to lanes 0 and 1; every
flavour of BUFx3 has the same limit. The IR check reads as in runs 34
and 37, so its ``tool:`` row stands. Power at TT on the workload is
383.4 mW.

4 Own checks
============

The project's own checks ran on the routed top and lane of run 38
(``make reset-sim-netlist``, ``scan-shift-cdu_lane``,
``scan-shift-fenugreek_cdu``, ``scan-enable-cdu_lane``,
``scan-enable-fenugreek_cdu``, ``boundary-tracks``, and the scripts of
``flat-timing``, ``budget-report``, ``ir-lane-pins`` and
``check-targets`` on the sign-off's outputs of this run).

============================== ================================================
Check                          Run 38
============================== ================================================
scan shift, routed netlists    20 top chains (16 through a lane, of 3,129;
                               4 of 1,146 to 1,147) shift, 0 wrong bits
four-state reset, netlists     0 unknown in 4 runs of 3,072 samples
``scan_en`` at the top, SS     3,306.4 ps after the pin, lead 2,763.2 ps,
                               hold +13.7 ps; FF 1,889.0 ps, lead 1,554.0
                               ps, hold +31.5 ps
``scan_en`` flat, SS           3,306.4 ps after the pin, lead 2,763.2 ps,
                               hold +10.7 ps, change from 612.0 ps after an
                               edge; FF 1,889.0 ps, lead 1,554.0 ps, hold
                               +30.3 ps
flat timing, func SS setup     -97.7 ps, TNS -3.15 ns, 141 violations, 128
                               across a lane edge (run 37: 192 and 136)
flat timing, hold              func: +18.2 ps at SS, -0.3 ps at FF (1);
                               shift: +10.7 ps at SS, -0.3 ps at FF (1)
flat timing, shift SS setup    +4,018.4 ps
budget report                  25 of 120 pairs over, 16 inside, 13 outside,
                               4 both (run 37: 30)
SLVT share                     lane 14.7%, top 10.0% (4,566 of 45,819)
IR at the lanes' supply pins   0.64% (VDD), 0.51% (VSS); 0.85% with the
                               lane's own 0.20%
IR of the top's own cells      1.89% (VDD), 1.56% (VSS); SRAMs 1.10%
boundary tracks                every column boundary within its budget
channels                       2.16 to 9.72 um
targets                        3 missed (check-targets): the top's IR from
                               the sign-off's 7.78% (tool row), lane and top
                               7.98%, node tests 2.398 per cycle (run 36's
                               sweep)
============================== ================================================

The flat miss at FF is the lane's scan link in ``u_lane0``, and the
worst flat setup paths run from the query broadcast into lane 3, as in
run 37. The excerpt ``runs/38_checks_excerpt.txt`` holds the verdict lines
of both sign-offs and the summary lines of these checks.

5 What failed or went unchecked
===============================

* The lane has one short (routing and LVS of its sign-off), from a
  detailed route that ended at its bound; run 34 routed the same flow
  clean. It was not repaired, since a repair changes the lane's views and
  with them the top's layout.
* The lane misses setup at SS by 18.8 ps, hold at FF by 2.4 ps and slew
  at 327 pins at SS.
* The top misses hold at FF by 0.4 ps on one endpoint in both modes,
  slew at 31 pins at SS, 1 at TT and 1 at FF, and the capacitance limit
  on one pin by 0.58 fF. Flat timing misses setup by 97.7 ps and hold by
  0.3 ps.
* The top's registers spread 60.3 ps against 50 ps in the flow's clock
  report.
* The clean-checkout figures of commit d97cde1 from another build (the
  port registers 62.2 ps from a mean of 609.7 ps at SS, setup -23.6 ps)
  were not reproduced here: on this build the sign-off read the routed
  top at 47.9 ps from a mean of 657.8 ps before the repair, and the
  flow's timer read -24.6 ps of setup after the data-path repair. Since
  the lane's detailed route differs between runs of one flow, another
  build's layout may differ from this one; the new steps measure the
  layout that they repair.
* The finish stage's own report (SS and FF loaded) reads -11.5 ps of
  setup at SS, where the repair's timer and the sign-off read +4.3 ps;
  the cause was not looked for.
* The hand-off views and the release bars were not run on run 38.
