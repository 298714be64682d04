.. ==================================================================
.. integration.rst  Integration notes for the chip team
.. ==================================================================

===============================
Fenugreek-CDU integration notes
===============================

1 Design
========

Fenugreek-CDU answers collide or free for one posed robot link against a
static workcell mesh, which it holds in its own SRAM banks. It is delivered as
a hard block for the 4:1 slot between the planner CPU cluster (south) and the
NoC and memory-controller row (north), in ASAP7 on one clock of 938 ps. The
block has two levels. The lane ``cdu_lane`` is hardened once and placed four
times in the top ``fenugreek_cdu``, which holds the ten shared banks, the
crossbar, dispatch, result merge, the mesh load path and the register port.
Every top pin has its register next to it.

The block is not signed off. Both levels are routed in the frozen outline
(section 3), the lane in run 26 and the top in run 27, and both are still open
on timing and routing (section 11). The views are written from these two
routed databases.

2 Deliverables
==============

Every view is written by ``make handoff`` from the routed databases into the
hand-off folder of the build directory (``build/handoff`` by default), with
one folder a level beside the pin orders and the flat timing listings. No view
is committed. The views are listed below.

=============================== ================================================== ==========================
View                            File                                               Written from
=============================== ================================================== ==========================
lane GDS                        ``cdu_lane/cdu_lane.gds``                          lane stream, checked
lane abstract                   ``cdu_lane/cdu_lane.lef``                          lane final database
lane Liberty, SS, TT and FF     ``cdu_lane/cdu_lane_{ss,tt,ff}.lib``               lane final database
lane netlist                    ``cdu_lane/cdu_lane.v``                            lane final database
lane parasitics                 ``cdu_lane/cdu_lane.spef``                         lane final database
lane constraints by mode        ``cdu_lane/cdu_lane_{func,shift}.sdc``             lane final database
lane port budgets by mode       ``cdu_lane/cdu_lane_budgets_{func,shift}.sdc``     lane final database
top GDS with the lanes merged   ``fenugreek_cdu/fenugreek_cdu.gds``                top stream, checked
strip abstract                  ``fenugreek_cdu/fenugreek_cdu.lef``                top final database
top netlist                     ``fenugreek_cdu/fenugreek_cdu.v``                  top final database
top parasitics                  ``fenugreek_cdu/fenugreek_cdu.spef``               top final database
top constraints by mode         ``fenugreek_cdu/fenugreek_cdu_{func,shift}.sdc``   top final database
pin orders                      ``pins/*.final.pins``                              both final databases
flat timing listings and        ``flat_timing/``                                   hand-off netlists and
excerpt                                                                            parasitics
=============================== ================================================== ==========================

The GDS of each level is the flow's stream, copied only after a check that its
one top cell is the level, that no cell other than an SRAM model is empty, and,
for the top, that the lane cell holds exactly the shapes of the lane GDS handed
over with it. The platform's SRAM models have no layout, so their cells are
empty in both streams and every SRAM is defined by its LEF alone.

The constraints are those with which each level is signed off, resolved in a
timing session of the routed level at SS and written without references to the
project's scripts. Their port delays are referenced to the register clock pin
nearest the mean clock arrival (``-reference_pin``), as in sign-off.

3 Outline and placement
=======================

The outline frozen at RTL freeze is 923.24 by 231.12 um, a die area of
213,379 um² (design specification, section 8.1). It keeps the 4:1 ratio of the
slot and holds four lanes of 110.808 by 231.12 um. The committed flow draws
both levels in it through detailed routing (lane in run 26, top in run 27),
with the partitions listed below, x in um from the west edge.

============== ======= ======= =========== ======================================
Partition      x from  x to    Orientation Contents
============== ======= ======= =========== ======================================
port column    0       9.936               register-port input registers
``u_lane0``    9.936   120.744 R0          lane
channel        120.744 130.464             repeaters and clock taps
``u_lane1``    130.464 241.272 R0          lane
channel        241.272 251.272             repeaters and clock taps
central region 251.272 681.632             ten 256x256 banks from x 343.008 to
                                           590.530, crossbar, dispatch, merge,
                                           mesh load, register block
channel        681.632 691.632             repeaters and clock taps
``u_lane2``    691.632 802.440 MY          lane
channel        802.440 812.160             repeaters and clock taps
``u_lane3``    812.160 922.968 MY          lane
============== ======= ======= =========== ======================================

The earlier layout of 1,006.128 by 194.4 um, with lanes of 131.544 um
(runs 06 to 12), is no longer handed over.

Every lane spans the full height. Lanes 2 and 3 are mirrored about their
vertical axis, so the fetch edge of every lane faces the banks. Lane origins
lie on a 0.432 um grid, and the port column and every channel between
partitions are at most 10 um wide (design specification, section 7.1). The
strip abstract blocks every layer from M1 to M9 over the whole outline,
because the top routes signals on M1 to M7 over the lanes as well and owns M8
and M9 for its supply. No chip wire may cross the strip.

4 Pins
======

The pin orders of both levels are committed in ``pins/``, one file a level,
with one line a pin giving its name, layer, edge and offset. The offset is the
distance in um from the south-west corner of the level's own outline to the
pin's centre along its edge, so lanes 2 and 3 show their east pins on the
west side once placed. The committed files are those of the frozen outline,
and the pins of each edge are summarized below from them (design
specification, sections 7.3 and 7.4).

============= ====== ===== ======== ==================================================
Level         Edge   Layer Pins     Ports
============= ====== ===== ======== ==================================================
fenugreek_cdu west   M4    120      ``clk``, ``rst_n``, ``scan_*``, ``reg_*``,
                                    y 3.372 to 228.396 um
fenugreek_cdu south  M5    324      ``query_*``, x 252.636 to 422.220 um and
                                    511.548 to 681.132 um, ``result_*``, x 423.276
                                    to 509.580 um
fenugreek_cdu north  M5    258      ``load_*``, x 252.780 to 680.988 um
fenugreek_cdu east   none  0
cdu_lane      east   M4    858      fetch, library, configuration, status, clock,
                                    reset, scan
cdu_lane      south  M5    324      ``query_*`` and ``result_*``
============= ====== ===== ======== ==================================================

The clock pin ``clk`` is at y = 115.548 um on the west edge, and ``rst_n`` at
y = 118.284 um. The result pins stand in the middle of the south edge, between
the two halves of the query data (run 18).

``make pin-orders-check`` lists the pins again from the pin stage's database
of each level (``2_2_pins`` for the lane and ``2_3_pins`` for the top, the
earliest databases that hold the final pins) and fails on any difference from
the committed files. ``make handoff`` makes the same
comparison on the final databases. After a deliberate change of pins,
``make pin-orders`` rewrites the committed files (``make pin-orders-cdu_lane``
the lane's alone).

5 Clock
=======

The block has one clock, ``clk``, which must be the LPDDR5X controller clock at
938 ps (1.066 GHz), the clock of the mesh load stream, because the block has no
clock-domain crossing. Scan shift uses the same pin at 10 ns. The block is
signed off with 30 ps setup and 8 ps hold uncertainty, which must cover the
jitter of the clock delivered to the pin.

The port delays of section 9 count from the mean clock arrival at the top's
registers and not from the clock pin. A chip register that exchanges data with
the strip must therefore be clocked as late as that mean, or the difference
comes out of the port budget.

The clock enters at mid-height of the west edge and runs east on a trunk of
eight repeaters at that height. Each lane has a tap in the channel at its
clock pin, delayed so that the lane's flip-flops, behind the lane's own
insertion delay, are clocked at the mean latency of the top's registers. The
top's registers, every clock gate and every SRAM hang on taps of their own,
and the SRAMs are clocked 60 ps before that mean (design specification,
section 7.6).

The latencies of the routed top of run 27 at SS are listed below, from the
flow's clock report on the routed and extracted top, beside the estimate of
its global route in run 26 and the figures of the sign-off of run 27. A dash
marks a figure that the run does not give.

================================= ================ ================ ====================
Figure at SS                      Run 27, routed   Run 26, global   Run 27, sign-off
                                                   route
================================= ================ ================ ====================
``clk`` pin to the top's 4,587    690.5 ps         732.6 ps         645.8 ps
registers, mean
top registers, 5th to 95th        60.2 ps          44.3 ps          -
percentile
top port registers, worst from    -55.7 ps         +33.7 ps         52.6 ps, 89 of 724
the mean                                                            over 46.9 ps
clock skew                        -                -                124.5 ps
clock slew at the sinks           47.7 ps          56.6 ps          37.6 ps
SRAM clock pins from the mean     -69.5 to         -                -
                                  -53.6 ps
================================= ================ ================ ====================

The sign-off of run 27 gives the mean clock arrival at the top's registers as
489.7 ps at TT and 399.3 ps at FF. The routed clock reached every group
earlier than the global route had estimated, but by different amounts, so the
groups moved apart. The worst port register went from 33.7 ps late to 55.7 ps
early.

A lane's flip-flops are clocked at the arrival of its tap plus the lane's
insertion delay of 277.2 ps, which the flow reads from the SS view of the
routed lane of run 26, midway between its clock paths of 238.2 and 316.3 ps.
The offset of each lane from the mean of the top's registers is listed below.

======== =============== =====================
Lane     Run 27, routed  Run 26, global route
======== =============== =====================
u_lane0  +14.6 ps        +2.4 ps
u_lane1  +6.4 ps         +2.8 ps
u_lane2  -18.9 ps        -1.2 ps
u_lane3  -16.1 ps        -15.6 ps
======== =============== =====================

The sign-off of the routed lane of run 26 measures 336.4 ps at SS, 244.4 ps at
TT and 193.0 ps at FF from the lane's clock pin to the mean of its registers,
with 61.9 ps of skew between them. In the flat timing of run 27 the lanes'
flip-flops are clocked on average at 645.1 to 679.0 ps at SS (``u_lane2`` to
``u_lane0``) and at 407.6 to 424.6 ps at FF (``u_lane0`` to ``u_lane3``).

6 Reset
=======

The reset ``rst_n`` is synchronous and active low. It is registered twice at
its pin, once more near each lane and once inside each lane, so the lane's
logic sees it four cycles after the pin. Its requirements and its effect at
the boundary are listed below (design specification, sections 6 and 8.5, and
interface specification, section 6).

================= ==========================================================
Item              Requirement or behaviour
================= ==========================================================
length            ``rst_n`` low for at least 16 cycles of a running ``clk``
timing            synchronous to ``clk``, 375 ps input delay in func mode
ports in reset    ``query_ready``, ``load_ready``, ``reg_ack`` and
                  ``result_valid`` low
first transfer    the fifth cycle after ``rst_n`` is seen high at its pin
                  register
cleared           every register and counter, with ENV_VALID, CTRL,
                  LOAD_CMD, ENV_ROOT and LINK_PRESENT
ended             a load in progress, and every query in flight, which is
                  dropped without a result
kept              the contents of every SRAM
================= ==========================================================

The 16 cycles cover the four-stage reset pipeline with 13 cycles of margin,
because the reset clears the stations, the match and the bank pipelines, so no
fetch is drained (design specification, section 8.5). Because the load path is reset and the SRAMs are not, a
mesh that was being loaded at the reset must be loaded again before ENV_VALID
is set.

The four-state reset simulation (``make reset-sim-netlist``) passes on the
routed netlist of run 27 with the routed lane of run 26 in its four places.
In 4 runs of 3,072 samples no control output is unknown after reset. The
simulation carries no delays, so reset timing rests on the sign-off's timing
checks.

7 Power
=======

The block has one supply pair, VDD and VSS, which enters on the top's M8 and
M9 straps. The straps that the committed flow draws (runs 16 and 18) are
listed below. The routed top of run 27 carries them, with 85 M9 pin shapes
of each net.

===== =========== ========== ========== =========== =========================
Layer Direction   Width (um) Pitch (um) Offset (um) Straps of each net
===== =========== ========== ========== =========== =========================
M9    north-south 1.6        10.8       5.4         85, over the whole height
M8    east-west   1.6        10.8       3.24        21, across the whole width
===== =========== ========== ========== =========== =========================

The chip grid must join the M9 straps of both nets. The abstract also lists
the top's M1 and M2 rails under the supply pins, which must not be used for
the connection. Each lane's supply pins are its own M5 straps, joined to the
top's grid by via stacks inside the strip.

The current per strap follows from the whole strip's power at 938 ps in the
top's sign-off (run 27), 382.9 mW, of which 369.1 mW is in the lanes and
SRAMs, at the nominal 0.7 V on which the drop figures are based::

   current per net     382.9 mW / 0.7 V        = 547.0 mA
   current per strap   547.0 mA / 85 M9 straps =   6.4 mA

This assumes that every M9 strap is fed. Each lane draws 59.7 mW at 938 ps in
its own sign-off (run 26), the figure that the top's sign-off counts for it.
For IR analysis each SRAM draws its full-load power of 10 mW (256x256), 4 mW
(64x256) or 1.5 mW (256x32). The static IR-drop limit of 3% per rail is
shared as 1% inside the lane and 2% at the top, and the chip's own drop up to
the M9 straps comes on top of it. The top's drop is analysed with ideal
supplies on the 85 M9 pin shapes of each net. The figures of the routed
layouts are listed below.

=============================== ======================================== ======
Level or part                   Static drop                              Run
=============================== ======================================== ======
lane alone                      0.29% (2.06 mV)                          26
top, at the lanes               7.77% on VSS (54.4 mV at lane 3), 5.82%  27
                                on VDD (40.8 mV at lane 0)
top, the top's own cells        1.60% on VSS, 1.35% on VDD               27
top, SRAMs                      1.08% on VSS, 1.09% on VDD               27
=============================== ======================================== ======

The top's own cells and the SRAMs meet the top's 2% share. The figure at the
lanes is the sign-off's, which takes each lane's current into the grid at the
centre of each supply rectangle of the lane's abstract, so that all of it
enters every M5 strap at one node at y 115.56 um. In silicon the lane's rails
feed its straps along their whole length. The project's own check
(``make ir-lane-pins``) cuts each strap into pins of 1.08 um and spreads the
lane's current over them, and gives the drop at the lanes' supply pins below.

=============================== ======================================== ======
Part                            Static drop at the lanes' supply pins    Run
=============================== ======================================== ======
lanes, worst (lane 3)           0.64% on VDD (4.48 mV), 0.51% on VSS     27
                                (3.56 mV)
lane plus the lane's own drop   0.94%, against 3% a rail                 26, 27
=============================== ======================================== ======

8 Timing views
==============

Each Liberty view is written in a session of its own corner, without a
driving cell on the lane's inputs, and with ``scan_en`` free, so one view
serves both modes. The views and the corners they serve are listed below.

=========================================== ========= ===========================================
View                                        Corner    Use
=========================================== ========= ===========================================
``cdu_lane_ss.lib``                         SS        setup at 0.63 V and 100 C, hold at SS
``cdu_lane_tt.lib``                         TT        typical timing and power
``cdu_lane_ff.lib``                         FF        hold
``cdu_lane.spef``, ``fenugreek_cdu.spef``   all       flat timing at every corner
``*_func.sdc``                              all       function and at-speed capture, 938 ps
``*_shift.sdc``                             all       scan shift, 10 ns
=========================================== ========= ===========================================

The platform's extraction rules hold a single model, so one SPEF file of each
level serves SS, TT and FF. Setup is signed off at SS with 5% on-chip variation
and hold at SS and FF. The SRAM models have a typical view only, so every path
through an SRAM carries a 10% derate and is an estimate. No arc of the lane
Liberty passes through an SRAM, because every lane port has its register next
to it. The top's constraints derate only the top's own SRAMs, so a flat timing
run of the whole strip must give the lanes' SRAMs (``fakeram7_64x256`` and
``fakeram7_256x32``) the same 10%, as the flat timing listings do.

9 Port timing and budgets
=========================

The external delays of the top pins are listed below. An input delay is the
time after the clock edge at which the chip presents the signal at the pin, and
an output delay the time that the chip needs after the pin before its capturing
edge. For sign-off each input is driven by a ``BUFx2_ASAP7_75t_R`` and each
output is loaded with 10 fF.

================== ========================== ===== ============ ============
Interface          Pins                       Edge  func         shift
================== ========================== ===== ============ ============
query in           ``query_*``                south 375 ps       2.5 ns
result out         ``result_*``               south 375 ps       2.5 ns
mesh load          ``load_*``                 north 375 ps       2.5 ns
register port      ``reg_*``                  west  515 ps       2.5 ns
reset, scan enable ``rst_n``, ``scan_en``     west  375 ps       2.5 ns
scan chains        ``scan_in``, ``scan_out``  west  false path   2.5 ns
================== ========================== ===== ============ ============

In func mode ``scan_in`` and ``scan_out`` carry no function, because
``scan_en`` is held low, so they are false paths there and are timed in shift
mode. The register port's four-phase handshake spans several cycles, and its
515 ps apply to each cycle of it.

The lane is built to one set of port budgets, which must hold in all four
placements. Of the 908 ps left after the setup uncertainty, every lane port
path gets 656.6 ps outside the lane and 251.4 ps inside it in func mode, and
2.5 ns outside it in shift mode, with a minimum delay of 0 (design
specification, section 8.4). The budgets are handed over as
``cdu_lane_budgets_func.sdc`` and ``cdu_lane_budgets_shift.sdc``. The scan
ports and ``scan_en`` carry the same budgets and are judged in shift mode.

The flat timing of run 27 (``make flat-timing``) times the routed top and the
routed lane of run 26 in its four places in one session, with the parasitics
of both levels. Its worst slack in each mode and corner is listed below, with
the lane port bits that it finds over their budget (of 2,616 timed bits in
func mode and 488 in shift mode).

===== ====== ===== =========== =========== ========== =========== =============
Mode  Corner Check Worst       Total       Violations Across a    Lane port
                   slack (ps)  (ps)                   lane edge   bits over
                                                                  (violating)
===== ====== ===== =========== =========== ========== =========== =============
func  SS     setup -96.0       -6,588.3    318        166         465 (136)
func  SS     hold  -45.7       -503.1      22         0           0
func  FF     hold  -26.4       -512.8      79         0           1 (0)
shift SS     setup +6,271.4    0           0          0           16 (0)
shift SS     hold  -130.4      -2,604.2    39         0           3 (0)
shift FF     hold  -7.5        -13.7       4          0           2 (0)
===== ====== ===== =========== =========== ========== =========== =============

The budget report of run 27 (``make budget-report``) gives, from the same flat
timing at SS, the worst use of each func budget inside and outside the lane
for every port group in each placement. A group fails in a placement when
either use exceeds its budget. Of the 104 pairs of group and placement, 39
fail, 15 of them on the outside budget. The worst outside use of each group
over the four placements is listed below in ps, with its lane, the number of
placements over the outside budget, the worst inside use and the number of
placements in which the group fails.

========================= ==== ======== ======= ======= ======== ========
Port group                Dir  Worst    Lane    Lanes   Worst    Lanes
                               outside          over    inside   failing
========================= ==== ======== ======= ======= ======== ========
``cfg_env_root``          in   635.9    u_lane3 0 of 4  252.2    1 of 4
``cfg_link_present``      in   651.6    u_lane3 0 of 4  226.5    0 of 4
``env_req_addr``          out  454.0    u_lane3 0 of 4  300.8    4 of 4
``env_req_credit``        in   489.5    u_lane3 0 of 4  240.9    0 of 4
``env_req_tag``           out  454.9    u_lane3 0 of 4  298.8    4 of 4
``env_req_valid``         out  647.0    u_lane2 0 of 4  296.1    2 of 4
``env_rsp_data``          in   758.7    u_lane2 4 of 4  259.8    4 of 4
``env_rsp_next_tag``      in   644.4    u_lane3 0 of 4  220.7    0 of 4
``env_rsp_next_valid``    in   538.2    u_lane3 0 of 4  212.1    0 of 4
``env_rsp_tag``           in   711.8    u_lane3 3 of 4  240.4    3 of 4
``env_rsp_valid``         in   757.9    u_lane2 3 of 4  215.9    3 of 4
``lib_req_addr``          out  374.2    u_lane3 0 of 4  258.9    1 of 4
``lib_req_credit``        in   450.1    u_lane3 0 of 4  245.8    0 of 4
``lib_req_valid``         out  540.2    u_lane0 0 of 4  253.4    1 of 4
``lib_rsp_data0``         in   440.6    u_lane3 0 of 4  212.8    0 of 4
``lib_rsp_data1``         in   470.4    u_lane3 0 of 4  212.4    0 of 4
``lib_rsp_tag0``          in   483.8    u_lane3 0 of 4  214.5    0 of 4
``lib_rsp_tag1``          in   433.5    u_lane3 0 of 4  215.5    0 of 4
``lib_rsp_valid``         in   443.3    u_lane3 0 of 4  205.2    0 of 4
``query_data``            in   755.7    u_lane3 3 of 4  325.1    4 of 4
``query_ready``           out  557.3    u_lane3 0 of 4  267.3    1 of 4
``query_valid``           in   697.2    u_lane3 1 of 4  204.5    1 of 4
``result_data``           out  718.0    u_lane0 1 of 4  256.6    2 of 4
``result_ready``          in   560.5    u_lane3 0 of 4  175.4    0 of 4
``result_valid``          out  360.1    u_lane3 0 of 4  293.7    2 of 4
``rst_n``                 in   224.6    u_lane2 0 of 4  204.4    0 of 4
``stat_fetch_rt``         out  578.1    u_lane3 0 of 4  254.8    1 of 4
``stat_fetch_rt_valid``   out  605.8    u_lane3 0 of 4  300.4    4 of 4
``stat_node_test``        out  609.9    u_lane3 0 of 4  245.8    0 of 4
``stat_tri_test``         out  621.0    u_lane3 0 of 4  253.5    1 of 4
========================= ==== ======== ======= ======= ======== ========

Bits that carry no timed path are left out, among them 208 bits of each of
``lib_rsp_data0`` and ``lib_rsp_data1`` in every lane.

10 Scan
=======

Every flip-flop is scanned, and the top has 20 chains. Chains 0 to 15 are the
lanes' own, four a lane (``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for
lane k), and chains 16 to 19 are the top's. The lane has 4 chains with 12,499
scan flip-flops in all. The chains of the routed top of run 27 are listed
below, with the polarity between the top's pins.

============ ============ ============== ====================================
Chains       Level        Flip-flops     Polarity
============ ============ ============== ====================================
0 to 15      through a    3,124 to 3,125 0, 4, 8 and 12 true, the other 12
             lane         a chain        inverting
16 to 19     top only     1,146 to 1,147 16 true, 17 to 19 inverting
                          a chain
============ ============ ============== ====================================

To shift, ``scan_en`` is held high and ``clk`` runs at 10 ns or slower. Every
clock gate is then open. The chains are shifted together for as many cycles
as the longest chain has flip-flops, and capture is made with ``scan_en`` low
at the func clock. The platform's scan flip-flop has only an inverted output,
so a chain can invert its data. ``make scan-shift-cdu_lane`` and
``make scan-shift-fenugreek_cdu`` shift a pattern through every chain and
print each chain's length and whether it inverts between the pins of its
level. Every chain of the routed top of run 27 shifts, with the routed lane
of run 26 in place.

The flow builds a buffer tree on ``scan_en``. The sign-off of run 27 still
finds a slew over 320 ps at 635 pins of the top at SS, the worst 584.0 ps,
with the scan inputs of the bank read registers among the worst
(section 11).

11 Open items
=============

The items below are open in the routed lane of run 26 and the routed top of
run 27. The first whole sign-off run of the top (run 27) gave SIGNOFF FAIL on
routing, DRC, LVS, slack, clocks, electrical and IR, and each of these checks
has since been listed as an open row. The lane's sign-off (run 26) is open on
slack and electrical.

* The top's detailed route stopped at its bound of 20 passes with 36 router
  markers, 4 of them shorts, most of them in the south band under the node
  bank. DRC finds 6 markers, and LVS fails on the shorts (run 27).
* The top misses setup at SS in func mode by 50.9 ps on 47 of 14,111
  endpoints (TNS -0.56 ns), the worst inside the register block's 32-bit
  cycle counter. Setup is met at TT (+125.5 ps) and FF (+196.2 ps). Hold
  fails in func mode by 46.3 ps at SS, 28.3 ps at TT and 26.4 ps at FF, and
  in shift mode by 73.6 ps at SS from ``scan_in[16]`` (run 27).
* The top's port registers lie up to 52.6 ps from the mean clock arrival
  against 46.9 ps (89 of 724 over), and the top's registers spread 60.2 ps
  against 50 ps (run 27, section 5).
* Slew exceeds 320 ps at 635 pins of the top at SS (run 27). The lane misses
  setup at SS by 28.0 ps, and its slew reaches 933.2 ps at SS (run 26).
* The sign-off's IR check reads 7.77% on VSS and 5.82% on VDD at the lanes,
  because it takes each lane's current in at one node of each strap. It stays
  open as a row of the tool, and the project's own check at the lanes' supply
  pins gives 0.64% (run 27, section 7).
* Flat timing across both levels (run 27) fails in func mode by 96.0 ps of
  setup at SS, with 166 of its 318 violations across a lane edge, and by
  45.7 ps of hold at SS and 26.4 ps at FF. In shift mode it fails hold by
  130.4 ps at SS and 7.5 ps at FF. At SS in func mode 465 lane port bits are
  over their budget, and 136 of them violate, so the budgets hide violations
  there (section 9).
* The lane port budgets fail in 39 of the 104 pairs of port group and
  placement, 15 of them outside the lane, the worst ``env_rsp_data`` into
  ``u_lane2`` at 758.7 ps against 656.6 ps (run 27, section 9).
* The SRAM models have no layout, and every figure that involves an SRAM
  rests on a typical-only model and is an estimate.
