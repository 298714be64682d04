.. ==================================================================
.. 11_top_signoff.rst  Whole sign-off of the routed top, own checks
.. ==================================================================

===============================================
Run 11: top sign-off, whole run, and own checks
===============================================

1 Runs
======

``signoff run signoff/fenugreek_cdu.toml -j 8 --record`` judged the routed
top of run 10 in both modes, with the routed lane's views and GDS of run 06,
on the RTL of commits 108a4dd (lane) and 7833100 (top). The run took about
35 minutes. A memory guard ended the mutant proof's Yosys process when the
machine had 4 GB left (at 35 GB, as before); the rest of the run went on.

2 Result
========

``SIGNOFF FAIL fenugreek_cdu (not signed off): 18 passed; failed: rtl,
routing, ir, drc, lvs, slack, clocks, electrical, levels; open: mutants,
goals``. Passed: lock, size, placement, crossings, structure, equiv, design,
parasitics, corners, grid, bench, coverage, exceptions, constrained, sdc,
macros, power and gatesim (24 runs on the final netlist). Each miss stands in
``signoff/pending`` with its figure.

=============================== ===================== =========================
Figure                          Value                 Limit or note
=============================== ===================== =========================
setup slack, func, SS/TT/FF     -690.4/-300.6/-106.2  0; 2,031 of 14,061
                                ps                    endpoints at SS
hold slack, SS/TT/FF            -315.6/-299.3/-291.8  0; both modes
                                ps
shift mode, setup at SS         +6,360 ps             0
clock latency at SS             871.8 ps              skew 449.1 ps
port registers from the mean    144.9 ps at SS        46.9 ps (5% of the period)
clock-pin slew at TT            137.1 ps              60 ps
slew, capacitance               7,169 and 42 pins     scan_en has no buffer tree
                                over at SS
IR drop                         8.03% (56.2 mV)       2%
power at 938 ps                 321.7 mW              macros 309.0 mW
placed cells (top)              54,630, 70.7%         all levels 320,657 cells
wire length                     1,720,742 um          M2 to M7
router violations, DRC markers  175, 36               0
LVS (own trace)                 8 shorts              0
lines and branches covered      99.7%, 99.7%          90%
mutants caught                  21 of 30 (70%)        85%; proof step stopped
=============================== ===================== =========================

The worst setup path runs from ``u_bank_tri2.read_data[29]`` to lane 3's
``env_rsp_data[29]``, across half the strip; the worst hold path ends on a
scan input (``u_bank_tri2.read_data[22]/SI``). The scan enable drives about
4,500 SE pins without buffers: every repair in the flow runs with
``scan_en`` held at 0 by case analysis, so no stage sees it as a net to
repair, and its slew reaches 276.6 ns. The IR drop comes from feeding a
1 mm strip over its 47 M9 pin shapes of each net. The rtl check leaves 311
bank and station registers unproved, where synthesis merged or renamed 24
registers of the RTL; equiv and gatesim pass on the same netlist. The levels
check fails because the lane's own report fails (run 08).

3 Own checks
============

======================== ================================ =================
Check                    Result                           Verdict
======================== ================================ =================
scan shift, top          20 chains, 4,572 top flops and   pass
                         the lanes' 4 x 8,937, 130 bits
                         a chain checked, 14 min 42 s
boundary tracks          M6 416 to 682 of 2,285; all      pass
                         1,216 to 1,717 of 2,686
flat timing, func and    stopped before timing: 5,372     fail
shift, SS and FF         loaded nets or loads have no
                         parasitics (among them scan_en,
                         u_lane1/hold20577/A)
budget report            not reached (needs the flat run) not run
======================== ================================ =================

The flat run reads both netlists and both SPEF files as the sign-off wrote
them and refuses to time a strip with unannotated loads. The cause was not
found in this run.

A ``make budget-report`` at the end of the session started the lane's whole
sign-off through the target's prerequisites and was stopped after a minute;
it had emptied the lane's sign-off folder, so the lane's run 08 outputs must
be made again before the next flat run.
