.. ==================================================================
.. 37_top_slew_repair.rst  The top of run 34 with the slew step in its
..                         routed repair, signed off
.. ==================================================================

=======================================================================
Run 37: the routed top's slew repaired by threshold voltage on drivers
=======================================================================

Run 37 takes the routed top of run 34 (its detailed route, 5_2_route)
through the routed repair of commit edf1a49, the finish and stream
stages, the whole sign-off with ``--record``, the top's own checks, flat
timing, the hand-off views of the top and the top's release bars. The
lane is run 34's (bce0bda), with its views and routed database
unchanged; no stage of the lane ran. The repair changes only threshold
voltages, so the wires are run 34's and its picture
(``runs/34_top_routed.png``) shows this layout too. The stages ran in a
clean clone of commit edf1a49 with the build folder of run 35, from the
routed database of run 34 (``make top-final`` with that database and the
lane's views held as they were).

1 Routed repair
===============

The repair is that of run 35 (setup swaps, data-path hold swaps, the
clock-path step and the shift pass, with the same 126 swaps) followed by
a new step for slew. The 65 pins over the library's 320 ps slew limit
lie on 31 long routed nets: 48 pins on the nets of 14 x1 scan flops of
the banks' read registers, the rest behind 14 buffers and 3 OR4 gates,
and a stronger cell would change the outline. The step gives the driver of each such net its fastest
threshold voltage, and keeps the swaps only if hold at every corner gets
no worse in either mode (total and worst) and setup keeps its slack.
The 28 drivers that were not SLVT already (the OR4 gates were) were
swapped at once and passed, so the repair swapped 154 cells in all, and every net kept its
wires.

============================== ============= ============= =============
Flow's timer, extracted        Setup, SS     Hold, func    Slew over
============================== ============= ============= =============
run 35, after the repair       +5.1 ps       -7.9 ps       65 pins
run 37, after the repair       +5.1 ps       -7.9 ps       24 pins
run 37, finish stage           +5.1 ps       -7.2 ps       24 pins, worst
                                                           379.5 ps
============================== ============= ============= =============

The same step was first run on a copy of run 34's routed database in a
scratch folder, with the same result, before the commit.

2 Sign-off of the top
=====================

The whole sign-off (57 min on 8 jobs) ends SIGNOFF OPEN: on IR, slack,
electrical, levels and goals, each under its row of ``signoff/pending``.
Routing, DRC, LVS, parasitics, gate simulation, power, the rtl and
equivalence checks, structure, crossings, clocks, the SDC checks, bench,
coverage and mutants pass.

============================ ====================================== ======================
Item                         Run 37                                 Run 35
============================ ====================================== ======================
setup/func/SS                +5.1 ps                                +5.1 ps
setup at TT and FF           +157.6 and +223.3 ps                   the same
hold/func, SS / TT / FF      +15.2 / +7.0 / -8.0 ps on 8            the same
hold/shift, SS / TT / FF     +13.9 / +7.0 / -8.0 ps on 8            the same
port registers from the mean 39.5 ps at SS, 0 of 724 over           the same
clock slew at TT             57.5 ps                                57.5 ps
slew, SS                     24 pins, worst 379.5 ps on _23523_/B   65 pins, worst 411.1 ps
slew, TT                     3 pins, worst 331.3 ps on              3 pins, worst 339.6 ps
                             place28730/A                           on _23523_/B
slew, FF                     1 pin, 322.6 ps on place28730/A        1 pin, 325.0 ps
power (TT, workload)         382.5 mW                               382.5 mW
IR drop, VSS / VDD           7.74% / 5.80% (tool row)               7.74% / 5.80%
============================ ====================================== ======================

The eight endpoints that miss hold at FF are those of run 35. At the
pins left over the slew limit the driver is already at its fastest
flavour. On the sign-off's parasitics of run 35, the faster flavour
takes 38 to 53 ps off the flops' nets and 31 ps off those of two BUFx2,
but only 9 ps off those of the BUFx5 drivers (``place28730/A``), whose
slew the wire sets, and nothing off the three nets of the OR4 gates,
which were SLVT already. The IR
check reads as in runs 34 and 35, so its ``tool:`` row stands; a run of
the IR check alone on run 35's build, on the same signoff 1.6d, read the
same figures (7.74% on VSS at ``u_lane3``, 5.80% on VDD at
``u_lane0``).

3 Own checks
============

The project's own checks ran on the routed top of run 37 and the routed
lane of run 34 (``make reset-sim-netlist``, ``scan-shift-fenugreek_cdu``,
``scan-enable-fenugreek_cdu``, ``boundary-tracks``, ``flat-timing``,
``budget-report``, ``check-targets`` with ``workload-sweep``, and
``ir-lane-pins``).

============================== ================================================
Check                          Run 37
============================== ================================================
scan shift, routed netlists    20 top chains (16 through a lane, of 3,129;
                               4 of 1,146 to 1,147) shift, 0 wrong bits
four-state reset, netlists     0 unknown in 4 runs of 3,072 samples
``scan_en`` at the top, SS     3,557.0 ps after the pin, lead 3,050.8 ps,
                               hold +19.7 ps; FF 2,021.5 ps, lead 1,717.9
                               ps, hold +7.4 ps
``scan_en`` flat, SS           3,553.0 ps after the pin, lead 3,046.8 ps,
                               hold +19.8 ps, change from 575.1 ps after an
                               edge; FF 2,018.2 ps, lead 1,714.7 ps, hold
                               +12.7 ps
flat timing, func SS setup     -95.5 ps, TNS -4.14 ns, 192 violations, 136
                               across a lane edge (run 35: 194 and 138)
flat timing, hold              func: +17.2 ps at SS, -18.6 ps at FF (16);
                               shift: +17.2 ps at SS, -18.6 ps at FF (16)
flat timing, shift SS setup    +3,765.6 ps
budget report                  30 of 120 pairs over, 20 inside, 15 outside,
                               5 both (as in runs 34 and 35)
SLVT share                     lane 14.7%, top 10.2% (4,708 of 46,270)
IR at the lanes' supply pins   0.64% (VDD), 0.51% (VSS); 0.84% with the
                               lane's own 0.20%
IR of the top's own cells      2.22% (VDD), 1.86% (VSS); SRAMs 1.11%
boundary tracks                every column boundary within its budget
workload sweep                 least 2.398 at E + 2158, as in run 36 (4 jobs
                               here, 8 there)
targets                        3 missed (make check-targets): the top's IR
                               from the sign-off's 7.74% (tool row), lane
                               and top 7.93%, node tests 2.398 per cycle
top clock spread, SS           56.3 ps, 5% to 95% of 4,587 registers (as in
                               run 35)
============================== ================================================

The worst flat paths are those of run 35: setup from the query
broadcast ``u_dispatch.lane_query_data[9]`` into
``u_lane3/u_query_result/xf_rotation[9]``, hold from ``rst_n`` into
``u_reset.pin_reset_n`` (-18.6 ps) and the top's ``u_load`` paths. The
top's clock report is the flow's ``clock_report`` on the extracted final
top, run by hand.

4 Hand-off and release bars
===========================

``make handoff-top handoff-pins handoff-flat-timing`` then wrote the
top's views from run 37's routed top, checked both levels' pin orders
against the committed ones (they match) and wrote the flat listings from
the views of both levels (``runs/37_flat_timing_excerpt.txt``, 30 min),
with the figures of the flat timing above. The lane's views are those of
run 34, whose database did not change.

The release bars of the top (``signoff run signoff/fenugreek_cdu.toml
--release``, 6 jobs, 67 min) ran after the sign-off on the same build,
and give SIGNOFF FAIL on IR, slack, electrical, levels and goals. IR,
slack, electrical and goals fail on the items that stand in
``signoff/pending`` (the ``tool:`` row of the IR check, hold at FF, the
slew at 24, 3 and 1 pins, the workload figure), and levels on the lane's
release bars of run 34 (SIGNOFF FAIL on slack, electrical and goals).
Every other check passes, clocks, DRC, mutants and the record included
(in run 35's release bars clocks failed on a stale row).

5 What failed or went unchecked
===============================

* The top misses hold at FF by 8.0 ps on 8 endpoints in both modes, and
  flat by 18.6 ps on 16, as in run 35.
* Slew misses at 24 pins of the top at SS, 3 at TT and 1 at FF. Their
  drivers are at their fastest flavour, and a stronger cell or a buffer
  needs another outline or a detailed route of the changed nets.
* The top's registers spread 56.3 ps against 50 ps.
* The lane is run 34's, with its misses of setup (-15.2 ps at SS), hold
  (-4.8 ps at FF) and slew (291 pins at SS). Neither the clock-path step
  nor the slew step has been run on the lane. A lane change would also
  change the lane's timing views, on which the top was placed and
  routed, so the top's layout would have to be made again with it.
* The top's own cells miss their 2% IR share on VDD (2.22%).
* No new picture was drawn, since the wires are run 34's.
