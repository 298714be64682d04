.. ==================================================================
.. 30_top_routed.rst  Routed top of run 30 and its sign-off
.. ==================================================================

==================================================
Run 30: routed top at 45% placement density
==================================================

Run 30 took the top (RTL of commit 7dc2ef8, the lane's views of run 26)
from its global-route database of the runs 28 to 30 record through
detailed routing, the routed repair, fill and GDS, and signed it off
whole in both modes. The flat timing, the budget report, the scan
shift, the reset simulation of the routed netlists, the IR check at the
lanes' supply pins and the hand-off were run on the result. The flow's
scripts are those of commit 14a1ae3.

1 Detailed route
================

The detailed route ran on 12 threads with its bound of 32 passes, and
ended after 13 passes with no marker, in 1 h 02 min with a peak of
31.2 GB. Its markers fell much faster than those of runs 27 and 28:

====== ======== ======== ======== ======== ======== ======== ======== ========
Pass   0        1        2        3        4        8        12       16
====== ======== ======== ======== ======== ======== ======== ======== ========
run 30 20,836   6,275    5,197    519      164      42       0        -
run 28 27,381   11,567   10,945   3,627    2,142    841      284      166
run 27 26,883   11,076   10,098   3,135    1,882    536      207      82
====== ======== ======== ======== ======== ======== ======== ======== ========

Passes 5 to 11 left 80, 49, 42, 42, 2, 1 and 1 markers. The wire is
1,675.4 mm long (M2 294.8, M3 272.1, M4 236.0, M5 126.8, M6 645.7,
M7 100.0 mm) with 665,561 vias, 7% more than run 27's 1,568.0 mm. The
south band and the spot beside node bank 1, where the markers of
runs 27 and 28 stayed, were cleared by the lower placement density and
the evenly filled register-block fence (runs 28 to 30 record).

2 Routed repair
===============

The routed repair (``flow/fenugreek_cdu/eco.tcl``) read the constraints
again on the extracted parasitics and swapped threshold voltages only:

==================================== ============== ============ ===========
Step                                 Setup at SS    TNS (ns)     Hold at SS
==================================== ============== ============ ===========
routed, before repair                -57.2 ps       -4.97        -2.3 ps
after 322 threshold-voltage swaps    -41.9 ps       -1.58        -2.3 ps
after the hold swaps, func           -41.9 ps       -1.58        -1.1 ps
==================================== ============== ============ ===========

The hold swaps made 8 cells slower in func mode and 6 scan-only cells
in shift mode. Run 27's repair started from -86.5 ps and -59.8 ps of
hold, and ended at -50.9 ps.

3 Sign-off
==========

.. image:: 30_top_routed.png
   :width: 600

``signoff run signoff/fenugreek_cdu.toml`` ran whole on the routed top in
both modes. Routing, DRC and LVS now pass, and failed only because
their rows in ``signoff/pending`` had nothing left to cover, so the rows
were taken out. The run was repeated with the rows changed and with
``--record`` (section 7). The figures are listed below against run 27.

=============================== ============================ ==========================
Figure                          Run 30, routed               Run 27, routed
=============================== ============================ ==========================
setup at SS, func               -41.9 ps, 85 of 14,111       -50.9 ps, 47 endpoints,
                                endpoints, TNS -1.58 ns      TNS -0.56 ns
setup at TT and FF, func        +147.0, +189.5 ps            +125.5, +196.2 ps
hold at SS, TT, FF, func        +6.7, +2.2, -0.9 ps          -46.3, -28.3, -26.4 ps
hold at SS, TT, FF, shift       +6.7, +2.2, -0.9 ps          -73.6 ps at SS
port registers from the mean    45.3 ps at SS, 54.9 at TT,   52.6 ps, 89 of 724 over
                                61.8 at FF (58 of 724 over)
clock slew at TT                67.2 ps, 4 pins over         37.6 ps
slew over 320 ps                57 pins at SS, worst         635 pins at SS, worst
                                440.4 ps                     584.0 ps
IR drop at the lanes            7.77% VSS, 5.82% VDD         the same
                                (point injection)
routing markers, DRC, LVS       0, 0, passed                 36, 6, 4 shorts
power at 938 ps                 383.9 mW (369.3 mW in the    382.9 mW
                                lanes and SRAMs)
utilization                     64.2%                        63.9%
mutants caught                  90.0%, control 90.0%         90.0%, control 90.0%
=============================== ============================ ==========================

The worst setup path runs between two stations, from
``u_station3.env_bank[13]`` to ``u_station1.env_valid[3]``, through
868.2 ps of logic and repeaters that are all SLVT already. Its launch
clock arrives 118.5 ps after its capture clock, of which 67.8 ps comes
back as common path. The only hold miss is at FF, from ``load_data[3]`` to
``u_load.beat_data[3]`` through a hold buffer and a wire repeater that
are both at the slowest threshold voltage, so the repair could not
slow it further.

The clock misses at TT and FF only. At TT, 4 of 4,587 clock pins
(``u_bank_lib0.read_tag[3]``) see 67.2 ps of slew against 60 ps, and
58 of the 724 port registers lie up to 54.9 ps (TT) and 61.8 ps (FF)
before the mean clock arrival against 46.9 ps, the worst at
``u_regs.wdata[10]``. Both pass at SS. The sign-off does not measure the
spread of the top's registers, and the flow's clock report on the
extracted top (``clock_report`` of the flow's setup) gives the groups
below at SS. The spread of 68.1 ps is over its 50 ps (run 27: 60.2 ps).

================================= ======= ========== ============
Group at SS                       Sinks   Mean (ps)  From the mean
================================= ======= ========== ============
top registers, 5% to 95%          4,587   749.3      spread 68.1
u_load.u_beat_gate                256     717.5      -31.8
u_load.u_write_gate               256     731.0      -18.3
u_bank_node3.u_read_gate          217     775.0      +25.7
u_bank_tri3.u_read_gate           217     768.1      +18.8
lane 0 registers (tap and view)   -       727.7      -21.7
lane 3 registers (tap and view)   -       741.9      -7.4
================================= ======= ========== ============

The worst setup path of each class splits as below (ps):

=================== ====== ====== ====== ===== ========= ===== =======
Class               Slack  Launch Clock  Logic Repeaters Wire  Capture
                                  to out
=================== ====== ====== ====== ===== ========= ===== =======
lane to centre      +8.3   464.7  553.5  294.2 251.6     0.0   649.0
centre to lane      +5.2   756.1  68.8   244.1 362.9     18.3  407.4
inside the centre   -41.9  774.2  89.2   612.8 166.2     0.2   655.8
=================== ====== ====== ====== ===== ========= ===== =======

The IR check reads the same 7.77% (VSS) and 5.82% (VDD) at the lanes
as in run 27, its point injection of each lane's current
(``fenugreek_cdu:ir``). ``make ir-lane-pins`` gives the figures below.

=================== ================ ================
Worst point         VDD              VSS
=================== ================ ================
lanes, worst        4.48 mV, 0.64%   3.56 mV, 0.51%
top cells           11.39 mV, 1.63%  11.52 mV, 1.65%
SRAMs               7.71 mV, 1.10%   7.77 mV, 1.11%
=================== ================ ================

With the lane's own 0.29% the lanes reach 0.94% a rail, within 3%.

4 Flat timing and lane port budgets
===================================

``make flat-timing`` timed both levels flat on the netlists and SPEF
files of run 26's lane and run 30's top, with propagated clocks, one
session for each mode and corner:

============== ========== ============= ============================ ===========
Mode, corner   Check      Worst (ps)    Violations                   Run 27 (ps)
============== ========== ============= ============================ ===========
func, SS       setup      -68.1         427, 242 across a lane edge  -96.0
func, SS       hold       -2.8          1                            -45.7
func, FF       hold       -15.5         5                            -26.4
shift, SS      setup      +6,196.1      0                            +6,271.4
shift, SS      hold       +22.6         0                            -130.4
shift, FF      hold       -6.2          31                           -7.5
============== ========== ============= ============================ ===========

The worst setup paths run from the bank read registers and the query
broadcast into lanes 3 and 0::

    -68.1  u_bank_tri3.read_data[51]$_DFF_P_/QN  ->  u_lane3/u_walk/test_data[51]$_DFF_P_/D
    -63.4  u_dispatch.lane_query_data[206]$_DFF_P_/QN  ->  u_lane0/u_query_result/query_id[6]$_DFF_P_/D

The worst hold paths are ``load_data[3]`` into ``u_load.beat_data[3]``
(func) and the register port's read data to ``reg_rdata`` (shift, FF).
Flat timing reads the first at -15.5 ps at FF, where the top's sign-off
with the lane views reads -0.9 ps. The cause of that difference was not
found. The hand-off writes the same listings from the hand-off views,
and its excerpt is ``runs/30_flat_timing_excerpt.txt``.

``make budget-report`` judged every lane port group in its four
placements. 39 of the 120 pairs of group and placement are over, 28 of
them inside the lane and 16 outside it, 5 on both sides (run 27: 28 and
15, 4 on both). The inside misses are the routed lane's own (run 26),
worst ``query_data`` into lane 3 at 309.3 ps against 251.4 ps. Outside,
the worst are ``query_data`` into lane 3 at 753.9 ps and
``env_rsp_data`` into lane 2 at 759.2 ps against 656.6 ps.

5 Scan shift and reset simulation
=================================

The scan shift (``make scan-shift-fenugreek_cdu``) traced 20 chains and
4,587 of 4,587 scan flip-flops in the routed top, with each lane's
4 chains of run 26's routed lane, and passed through every chain. The
16 chains through a lane hold 3,124 or 3,125 flip-flops each (129 or
130 bits checked), and the top's own 4 chains 1,146 or 1,147 (2,107 or
2,108 bits checked), with no wrong bit.

The four-state reset simulation of the routed netlists
(``make reset-sim-netlist``) gave no unknown control output after reset
in any of its 4 runs of 3,072 samples.

The project's own targets (``make check-targets``) give an SLVT share of
13.9% in the lane and 10.8% in the top (limit 32%), and channels of
2.16 to 9.72 um between the partitions except one. The plain channel
from the central region's logic to ``u_lane2`` is 33.48 um against
10 um (run 27: 5.40 um). The central region's east part, x 590 to
691 um, holds only 1 to 4% of its area in cells in both runs, and in
run 27 about 60 logic cells stood within 30 um of the lane, where run 30
placed none. The routed nets across the bank cluster's four column
boundaries (``make boundary-tracks``) take 1,403 to 1,763 of 2,686
tracks, with M6 at 17% to 34% of its 2,285.

6 What failed or went unchecked
===============================

* Setup at SS (-41.9 ps on 85 endpoints), hold at FF (-0.9 ps on one
  endpoint), the clock at TT and FF, and slew at 57 pins fail. The
  routed repair swaps threshold voltages only, because sizing and new
  buffers need a detailed route of the changed nets, which the router
  of this OpenROAD does not make while keeping the other wires (run 25).
* Flat timing fails setup by 68.1 ps and hold by up to 15.5 ps, and 39
  lane port groups are over budget.
* The lane's views are those of run 26, whose lane is itself open on
  slack and slew.
* The plain channel from the central region's logic to ``u_lane2`` is
  33.48 um against 10 um (section 5).
* The top's register spread was measured by the flow's clock report on
  the extracted top (section 3), not by the sign-off, which has no such
  check.
* The difference between flat timing and the top's sign-off on the
  hold of ``load_data[3]`` (-15.5 against -0.9 ps at FF) is not
  explained.

7 Sign-off record
=================

The run repeated with the rows changed and ``--record`` gave the verdict
below, and its 16 figures are in ``runs/signoff.csv``. The lock check
had nothing to compare in the checkout of the build, and it passes in
CI.

::

    SIGNOFF OPEN fenugreek_cdu (not signed off): 22 passed; open: ir, slack,
    clocks, electrical, levels, goals; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

``signoff run --release`` was then run on the top into a folder of its
own, and gave the verdict below, since nothing may be open at release.
The lane's release run stands at run 26 (SIGNOFF FAIL on slack,
electrical and goals).

::

    SIGNOFF FAIL fenugreek_cdu (not signed off): 23 passed; failed: ir, slack,
    clocks, electrical, levels, goals; not applicable: lock, frozen, antenna,
    rebuilt, faults
