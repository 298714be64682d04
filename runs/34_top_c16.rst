.. ==================================================================
.. 34_top_c16.rst  The top of run 34: routed on the lane of review
..                 row C16 and signed off
.. ==================================================================

=====================================================================
Run 34, second part: the top on the lane of review row C16
=====================================================================

The second part of run 34 resumed ``make release`` in the build folder of
its first part, at commit 3a0f548, whose stage inputs are those of the
first part (``runs/34_release_c16.rst``). Every stage of the lane and the
top up to the top's global route was current by its content signature,
so the make started at the top's detailed route, on the lane views of
the renamed lane, with the shift constraints that leave ``scan_en``
free. The top was routed, repaired, finished and signed off, and the
project's own checks ran on the routed netlists of both levels.

The make ran the lane's sign-off, its scan shift and its ``scan_en``
check before it started the top's detailed route, which therefore began
18 minutes in. That route was killed by the machine's out-of-memory
handler 12 minutes later, at 26.3 GB, while the lane's sign-off compiled
its mutants beside it. The lane's sign-off ended OPEN with its figures
unchanged, and the make then started the lane's release bars. The top's
route was started again by hand (``make top-final``) with the processes
of the release bars marked as the first to end under memory pressure,
and the release bars were ended that way about 25 minutes later. The top's
own checks and its sign-off (with ``--record``, since the main figures
moved with the new lane and shift constraints) ran by hand after it,
as ``make signoff`` would have run them.

1 Detailed route and routed repair
==================================

The detailed route ran on 12 threads and ended after 10 passes with no
marker, in 1 h 40 min with a peak of 31.2 GB. Its first two passes took
32 and 34 minutes, beside the lane's sign-off and release bars, and the
other eight 39 minutes together.

====== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Pass   0        1        2        3        4        5        6        7        8        9        12
====== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
run 34 20,039   5,878    4,965    534      168      41       29       29       1        0        -
run 30 20,836   6,275    5,197    519      164      80       49       42       42       2        0
====== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The wire is 1,597.1 mm long (M2 268.6, M3 247.8, M4 220.8, M5 124.8,
M6 630.9, M7 104.3 mm) with 637,313 vias, against 1,675.4 mm and 665,561
vias in run 30.

The routed, extracted top read -40.9 ps of setup (TNS -2.62 ns) and
-26.0 ps of hold in the flow's own timer. The routed repair swapped the
threshold voltage of 99 cells for setup, which reached +5.1 ps, and made
18 cells slower for hold in func mode, which left -22.3 ps. It swapped
117 cells in all, and every net kept its wires. The finish stage found
no antenna violation.

.. image:: 34_top_routed.png
   :width: 600

The picture shows the routed strip: the four lanes as blocks under the
top's wires, and the ten bank macros in the central region.

2 Sign-off of the top
=====================

The whole sign-off of the routed top gives the results below. Routing,
DRC, LVS, parasitics, gate simulation, power, the rtl and equivalence
checks, structure, crossings, the SDC checks, bench, coverage and mutants
pass. The crossings check passes with the static entry that names bits
63:50 of each lane's result word and of the merge's result and skid
words by name.

============================ ====================================== ======================
Item                         Run 34                                 Run 30
============================ ====================================== ======================
setup/func/SS                +5.1 ps                                -41.9 ps on 85
setup at TT and FF           +158.4 and +224.0 ps                   +147.0 and +189.5 ps
hold/func, SS / TT / FF      +15.9 / -4.1 / -22.3 ps                met / met / -0.9 ps
hold/shift, SS / TT / FF     -11.8 / -4.1 / -22.3 ps                met / met / -0.9 ps
port registers from the mean 60.3 ps at SS, 134 of 724 over,        45.3 ps at SS; 54.9
                             met at TT and FF                       and 61.8 ps at TT, FF
clock slew at TT             met                                    67.2 ps
slew, SS / TT / FF           65 / 3 / 1 pins, worst 411.1 ps        57 / 13 / 12 pins,
                                                                    worst 440.4 ps
IR drop, VSS / VDD           7.74% / 5.80% (tool row)               7.77% / 5.82%
============================ ====================================== ======================

Hold misses at FF on 16 endpoints, the worst from
``u_load.beat_data[49]`` to ``u_load.write_data[49]``: the launching
register behind ``u_load``'s beat clock gate is clocked at 334.3 ps and
the capturing one behind its write gate at 457.4 ps. The same beat-gate
group sets the port-register spread at SS (``u_load.beat_data[46]`` at
571.1 ps against a mean of 631.4 ps). ``rst_n`` misses hold into
``u_reset.pin_reset_n`` by 4.1 ps at TT and 15.1 ps at FF. In shift
mode, ``scan_en``, now timed, misses hold at SS by 11.8 ps into the scan
selects of four register-port registers (``u_regs.request``,
``wdata[2]``, ``write``, ``address[2]``), which the register port's clock
tap reaches at 683.4 ps against 587.6 ps at the register that the input
delay counts from, while ``scan_en`` reaches them 97 ps after the pin.
The routed repair changes threshold voltages only, and mends none of
these.

The IR check was run again on signoff 1.6d and takes the lanes' current
in at one node of each M5 strap as before, so its figures stand in the
``tool:`` row.

3 scan_en in shift mode
=======================

``make scan-enable-fenugreek_cdu`` times ``scan_en`` at the top with the
lane views, up to 4,605 scan selects, test enables and lane pins.

====== ================= =========== =========== ============ ==============
Corner After the pin     Setup slack Lead        Hold slack   Earliest change
====== ================= =========== =========== ============ ==============
SS     3,528.6 ps        3,810.4 ps  3,022.4 ps  -23.2 ps     599.4 ps after
FF     2,011.6 ps        5,389.1 ps  1,708.1 ps  -0.9 ps      352.3 ps after
====== ================= =========== =========== ============ ==============

The worst arrival is at ``u_dispatch.pin_data[189]``, 128 cells from the
pin: the top's flow builds no tree on ``scan_en``, and the repair after
placement strung its loads on one chain of slew buffers. Setup passes at
the shift period. The hold check fails, because the register-port
registers beside the pin are clocked later than the register that the
input delay counts from (section 2), so the figure of the last column
is the earliest time after a clock edge at which the tester may change
``scan_en``. This check reads the flow's parasitics and gives -23.2 ps
where the sign-off gives -11.8 ps.

Across both levels, the shift runs of ``make flat-timing`` time
``scan_en`` on the sign-off's netlists and parasitics of the routed top
and lane, up to 54,709 scan selects and test enables.

====== ================= =========== =========== ============ ==============
Corner After the pin     Setup slack Lead        Hold slack   Earliest change
====== ================= =========== =========== ============ ==============
SS     3,524.6 ps        3,795.0 ps  3,018.4 ps  -5.4 ps      599.4 ps after
FF     2,008.4 ps        5,387.4 ps  1,704.9 ps  +4.5 ps      352.3 ps after
====== ================= =========== =========== ============ ==============

The flat part of the check failed in its first run on the lanes' own
``scan_en`` pins, which are hierarchical in a flat netlist and end no
path::

    scan_en flat SS: 4 of 54713 scan selects and test enables have no
    setup path from scan_en, e.g. u_lane0/scan_en u_lane1/scan_en ...  FAIL

The check now expects a lane's ``scan_en`` pin only where the lane is a
leaf cell (its timing view), and the two shift runs of the flat timing
were run again with it. The placed lane and the routed top give the same
figures as before the change. The integration notes give the tester's
window from the flat figures.

4 Own checks
============

============================== ================================================
Check                          Run 34
============================== ================================================
scan shift, routed netlists    4 lane chains of 3,129 and 20 top chains (16
                               through a lane, 4 of 1,146 to 1,147) shift, 0
                               wrong bits
four-state reset, netlists     0 unknown in 4 runs of 3,072 samples
flat timing, func SS setup     -95.5 ps, TNS -4.18 ns, 194 violations, 138
                               across a lane edge
flat timing, hold              func: +17.2 ps at SS, -25.4 ps at FF (24);
                               shift: -5.4 ps at SS (4), -25.4 ps at FF (24)
budget report                  30 of 120 pairs over, 20 inside, 15 outside
channels                       2.16 to 9.72 um, the central region to lane 2
                               at 5.45 um
SLVT share                     lane 14.7%, top 10.1%
IR at the lanes' supply pins   0.64% (VDD), 0.51% (VSS); 0.84% with the
                               lane's own 0.20%
IR of the top's own cells      2.22% (VDD), 1.86% (VSS); SRAMs 1.11%
boundary tracks                every column boundary within its budget
targets                        3 missed (make check-targets): the top's IR
                               from the sign-off's 7.74% (tool row), lane
                               and top 7.93%, node tests 2.432 per cycle
top clock spread, SS           71.1 ps (5% to 95% of 4,587 registers)
============================== ================================================

The worst flat setup paths run from the query broadcast registers
``u_dispatch.lane_query_data`` into ``u_lane3/u_query_result/xf_rotation``
(-95.5 ps), and the worst flat hold path at FF is ``rst_n`` into
``u_reset.pin_reset_n`` (-25.4 ps). The top's own cells miss their 2% IR
share on VDD near ``clkbuf_2_2_0_u_bank_node2.read_clk`` in the central
region (run 30: 1.63%). The top's clock report is the flow's
``clock_report`` on the extracted final top, run by hand; in it the
registers of ``u_load``'s beat gate arrive 52.3 ps before the mean.

5 What failed or went unchecked
===============================

* The top misses hold at TT and FF in both modes and at SS in shift
  mode, its port registers spread 60.3 ps at SS, and 65 pins miss slew
  at SS. Each has its row in ``signoff/pending``. A hold repair with
  buffers on the routed top, followed by a detailed route of the changed
  nets, has not been written.
* ``scan_en`` runs through a chain of 128 cells at the top, with no tree
  of its own.
* ``scan_en`` misses hold at SS in shift mode when it changes at a clock
  edge, by 11.8 ps in the sign-off and 5.4 ps flat; the integration notes
  give the tester's window that meets it.
* The top's own cells miss their 2% IR share on VDD (2.22%).
* The lane's release bars were ended by the out-of-memory handler in
  this part and ran again after the top's sign-off, with 4 jobs: SIGNOFF
  FAIL on slack, electrical and goals, the open rows, with every other
  check passed (74 min). The top's release bars have not run on run 34's
  top.
* ``make handoff`` built the views of both levels from run 34 and its
  flat listings from them (``runs/34_flat_timing_excerpt.txt``), with
  the same flat figures as section 3 and 4; both pin orders match the
  committed ones.
* ``make scan-enable-fenugreek_cdu`` stops at its SS hold miss, so its FF
  figures come from the same command run by hand.
