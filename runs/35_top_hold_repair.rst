.. ==================================================================
.. 35_top_hold_repair.rst  The top of run 34 with the clock-path hold
..                         step in its routed repair, signed off
.. ==================================================================

=====================================================================
Run 35: the routed top's hold repaired by threshold voltage on clocks
=====================================================================

Run 35 takes the routed top of run 34 (its detailed route, 5_2_route)
through the routed repair of commit fd1c51d, the finish and stream
stages, the whole sign-off with ``--record``, the top's own checks, flat
timing and the top's release bars. The lane is run 34's (bce0bda), with
its views and routed database unchanged; no stage of the lane ran. The
wires of the top are run 34's: the repair changes only the threshold
voltage of cells, so the picture of run 34 (``runs/34_top_routed.png``)
shows this layout too. Before it, a repair with hold buffers was tried
on run 34's top and stopped (section 1).

1 Trial: hold buffers on the routed top
=======================================

``scripts/trials/top_hold_buffers.tcl`` puts chains of BUFx2 before the
endpoints that miss hold on run 34's repaired top, legalizes them with
every other cell locked, removes the wires of the changed nets and routes
them again. It is a trial only, and no make target calls it.

* The first version chose 138 buffers in rounds, timing again after each
  round. A net that gets a buffer loses its extracted parasitics in the
  session, so each round read the new buffers as too short and added
  more (three on ``rst_n``'s path alone). With the guides of every net
  kept, the detailed router took up the whole top again (track
  assignment over 438,524 wires); it was stopped there.
* The second version chose the chains from the extracted slack alone:
  55 buffers on 88 nets, moved by at most 2.5 um in legalization. With
  the guides of the other nets cleared, the router routed only those
  nets (436 wires in track assignment), but its first pass held 31.0 GB
  after 4 minutes, at a fifth of the top with 94 markers, and rose by
  about 13 GB a tenth. It was stopped before the machine's 47 GB ran out,
  with no database.

Run 25 met the same growth on the lane. The routed repair therefore
stays with threshold voltages, and a step for the clock paths was added
to it.

2 Routed repair
===============

The repair reads the extracted routed top at SS, TT and FF (run 34 read
SS and FF). After the setup swaps (+5.1 ps at SS, as in run 34) and the
data-path hold swaps in func mode (18 cells, -22.3 ps at FF), the new
step changes clock buffers: one that only the launching register's clock
passes is made slower, one that only the capturing register's passes is
made faster, and each swap is kept only if the total negative hold slack
falls in both modes, no endpoint passes the worst one before it, and
setup at SS keeps its slack. It kept six swaps:

========================================== ================= ========= ====================
Clock buffer                               Change            Side      Hold TNS after (ps)
========================================== ================= ========= ====================
``clkbuf_leaf_3_u_load.beat_clk``          BUFx8, L to R     launch    -97.7
``clkbuf_1_0_0_u_load.beat_clk``           BUFx12f, L to R   launch    -82.4
``clkbuf_leaf_19_clk_tap_core_net_regs``   BUFx8, L to SL    capture   -78.5
``clkbuf_0_u_load.beat_clk``               BUFx12f, L to R   launch    -59.0
``u_load_u_beat_gate_u_cell_clkbuf``       BUFx4, L to R     launch    -31.9
``clkbuf_4_1__f_clk_tap_core_net_regs``    BUFx12f, L to SL  capture   -28.6
========================================== ================= ========= ====================

The first four on ``u_load``'s beat branch clock its load-port registers
later, which the hold from them into the write registers needs and the
port-register spread gains from (section 3). The two on the register
tree clock ``u_reset.pin_reset_n`` earlier. The hold TNS before the step
was -108.2 ps in the flow's timer.

The shift pass now reads the shift constraints with ``scan_en`` free, as
the sign-off's shift mode does; before, it kept the func mode's case
analysis, and so never saw the ``scan_en`` paths. It may also slow the
buffers that carry ``scan_en`` (811 at the top), and made three of them
slower (``wire39587`` to ``wire39589``, L to R). The repair swapped 126
cells in all (run 34: 117), and every net kept its wires.

============================== ============= ============= =============
Flow's timer, extracted        Setup, SS     Hold, func    Hold, shift
============================== ============= ============= =============
run 34, after its repair       +5.1 ps       -22.3 ps      -22.3 ps
run 35, after the repair       +5.1 ps       -7.9 ps       -7.9 ps
run 35, finish stage           +5.1 ps       -7.2 ps       -
============================== ============= ============= =============

3 Sign-off of the top
=====================

The whole sign-off (56 min on 8 jobs) ends FAIL on slack and clocks only
because four rows keyed from run 34 no longer match anything that fails
(hold at TT in both modes, hold at SS in shift mode, and the
port-register spread at SS), and OPEN on IR, electrical, levels and
goals. Routing, DRC, LVS, parasitics, gate simulation, power, the rtl
and equivalence checks, structure, crossings, the SDC checks, bench,
coverage and mutants pass. With those rows removed, a run of the slack,
clocks and electrical checks alone reads OPEN on slack and electrical
and passes clocks.

============================ ====================================== ======================
Item                         Run 35                                 Run 34
============================ ====================================== ======================
setup/func/SS                +5.1 ps                                +5.1 ps
setup at TT and FF           +157.6 and +223.3 ps                   +158.4 and +224.0 ps
hold/func, SS / TT / FF      +15.2 / +7.0 / -8.0 ps on 8            +15.9 / -4.1 / -22.3 ps
hold/shift, SS / TT / FF     +13.9 / +7.0 / -8.0 ps on 8            -11.8 / -4.1 / -22.3 ps
port registers from the mean 39.5 ps at SS, 0 of 724 over;          60.3 ps at SS, 134 over
                             32.7 and 31.7 ps at TT and FF
clock slew at TT             57.5 ps                                met
slew, SS / TT / FF           65 / 3 / 1 pins, worst 411.1 ps        the same
power (TT, workload)         382.5 mW                               382.5 mW
IR drop, VSS / VDD           7.74% / 5.80% (tool row)               7.74% / 5.80%
============================ ====================================== ======================

The eight endpoints that miss hold at FF are ``rst_n`` into
``u_reset.pin_reset_n`` (-8.0 ps), whose data path has only RVT cells
left; ``u_load.beat_data`` into ``u_load.write_data`` on four bits (-7.2
ps worst); and ``u_load.write_data`` into the write data of the SRAMs of
``u_bank_lib1`` and ``u_bank_tri2`` on three bits (-7.0 ps worst), where
the SRAM's clock arrives 40 ps after the launching register's and its
view asks for 50 ps of hold. The IR check reads as in run 34, so its
``tool:`` row stands.

4 Own checks
============

The project's own checks ran on the routed top of run 35 and the routed
lane of run 34 (``make reset-sim-netlist``, ``scan-shift-fenugreek_cdu``,
``scan-enable-fenugreek_cdu``, ``boundary-tracks``, ``flat-timing``,
``budget-report``, ``check-targets`` and ``ir-lane-pins``).

============================== ================================================
Check                          Run 35
============================== ================================================
scan shift, routed netlists    20 top chains (16 through a lane, of 3,129;
                               4 of 1,146 to 1,147) shift, 0 wrong bits; the
                               lane's own 4 chains as in run 34
four-state reset, netlists     0 unknown in 4 runs of 3,072 samples
``scan_en`` at the top, SS     3,556.9 ps after the pin, lead 3,050.7 ps,
                               hold +19.7 ps (run 34: -23.2 ps); FF 2,021.4
                               ps, lead 1,717.9 ps, hold +7.4 ps
``scan_en`` flat, SS           3,552.9 ps after the pin, lead 3,046.7 ps,
                               hold +18.8 ps (run 34: -5.4 ps); FF 2,018.1
                               ps, lead 1,714.6 ps, hold +12.7 ps
flat timing, func SS setup     -95.5 ps, TNS -4.18 ns, 194 violations, 138
                               across a lane edge (as in run 34)
flat timing, hold              func: +17.2 ps at SS, -18.6 ps at FF (16);
                               shift: +17.2 ps at SS, -18.6 ps at FF (16)
budget report                  30 of 120 pairs over, 20 inside, 15 outside
                               (as in run 34)
SLVT share                     lane 14.7%, top 10.1%
IR at the lanes' supply pins   0.64% (VDD), 0.51% (VSS); 0.84% with the
                               lane's own 0.20%
IR of the top's own cells      2.22% (VDD), 1.86% (VSS); SRAMs 1.11%
boundary tracks                every column boundary within its budget
targets                        3 missed (make check-targets): the top's IR
                               from the sign-off's 7.74% (tool row), lane
                               and top 7.93%, node tests 2.432 per cycle
top clock spread, SS           56.3 ps (run 34: 71.1 ps), 5% to 95% of 4,587
                               registers
============================== ================================================

The ``scan_en`` check now passes at both corners: with the three
``scan_en`` buffers beside the register port made slower, the changes of
``scan_en`` reach the register port's scan selects after their clock.
The worst flat hold paths at FF are ``rst_n`` into
``u_reset.pin_reset_n`` (-18.6 ps, against -8.0 ps at the top, where the
lanes are timing views), the top's ``u_load`` paths of section 3, and
the scan link from ``u_walk/stat_fetch_rt_valid`` into
``u_query_result/query_root[4]`` inside each lane (-2.2 ps). The top's
clock report is the flow's ``clock_report`` on the extracted final top,
run by hand; in it the registers of ``u_load``'s beat gate now arrive
26.3 ps before the mean (run 34: 52.3 ps).

``make handoff`` then wrote the top's views from run 35's routed top and
the flat listings from the views of both levels
(``runs/35_flat_timing_excerpt.txt``), with the figures of the flat
timing above; both levels' pin orders match the committed ones.

5 Release bars of the top
=========================

The release bars of the top (``signoff run signoff/fenugreek_cdu.toml
--release``, 6 jobs, 77 min) ran after the sign-off, on the same build
and with the pending rows of run 34, and give SIGNOFF FAIL on IR, slack,
clocks, electrical, levels and goals. Of these, IR, electrical and goals
fail on the items that stand in ``signoff/pending`` (the ``tool:`` row of
the IR check, the slew at 65 pins, the workload figure), slack on hold at
FF and on three rows of run 34 that match nothing, clocks only on the
row of the port-register spread that now passes, and levels on the
lane's release bars of run 34 (SIGNOFF FAIL on slack, electrical and
goals). Every other check passes, DRC and mutants included. It is the
first run of the top's release bars since run 30.

6 What failed or went unchecked
===============================

* The top misses hold at FF by 8.0 ps on 8 endpoints in both modes
  (``rst_n``, ``u_load``'s write registers and two SRAMs' write data),
  and flat by 18.6 ps on 16, with the lane's scan link among them. Each
  has its row in ``signoff/pending``. The routed repair finds no further
  swap that mends them, and hold buffers were stopped in their detailed
  route for memory (section 1).
* Slew misses at 65 pins of the top at SS, as in run 34, since a slew
  repair needs buffers too.
* The top's registers spread 56.3 ps against 50 ps.
* ``scan_en`` still runs through a chain of 128 cells at the top.
* The lane is run 34's, with its misses of setup (-15.2 ps at SS), hold
  (-4.8 ps at FF) and slew (291 pins at SS). The clock-path step was
  written for the top and has not been run on the lane, whose routed
  repair still has no hold step.
* The top's own cells miss their 2% IR share on VDD (2.22%), as in run 34.
* No new picture was drawn, since the wires are run 34's.
