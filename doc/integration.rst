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

The block is not signed off. Both levels were last routed in the frozen
outline (section 3) in run 38, both still open on timing and the lane on
one short (section 11). The committed flow no longer builds that layout:
it builds the lane of run 39, whose placement differs and whose route
stage takes up what the router leaves, and that lane has not yet been
finished, nor a top laid out on it. The views were last written from the
routed lane of run 34 and the routed top of run 37, and have not been
written from run 38 or 39.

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
both levels in it through detailed routing (both in run 38),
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

The latencies of the routed top of run 30 at SS are listed below, from the
flow's clock report on the routed and extracted top, beside the estimate of
its global route and the figures of its sign-off. A dash marks a figure that
the run does not give.

================================= ================ ================ ====================
Figure at SS                      Run 30, routed   Run 30, global   Run 30, sign-off
                                                   route
================================= ================ ================ ====================
``clk`` pin to the top's 4,587    749.3 ps         732.4 ps         702.1 ps
registers, mean
top registers, 5th to 95th        68.1 ps          47.6 ps          -
percentile
top port registers, worst from    -51.3 ps         +44.7 ps         45.3 ps, none of 724
the mean                                                            over 46.9 ps
clock skew                        -                -                124.9 ps
clock slew at the sinks           73.9 ps          70.6 ps          67.2 ps at TT
SRAM clock pins from the mean     -68.7 to         -69.8 to         -
                                  -37.9 ps         -53.1 ps
================================= ================ ================ ====================

The sign-off of run 30 gives the mean clock arrival at the top's registers as
539.2 ps at TT and 444.2 ps at FF. At TT and FF the port registers lie up to
54.9 and 61.8 ps before the mean, 58 of 724 over 46.9 ps, and the clock slew
reaches 67.2 ps at TT on 4 pins (section 11). The routed clock moved the
groups apart against the global route's estimate, as in run 27, and the
worst port register went from 44.7 ps late to 51.3 ps early.

A lane's flip-flops are clocked at the arrival of its tap plus the lane's
insertion delay of 277.2 ps, which the flow reads from the SS view of the
routed lane of run 26, midway between its clock paths of 238.2 and 316.3 ps.
The offset of each lane from the mean of the top's registers is listed below.

======== =============== =====================
Lane     Run 30, routed  Run 30, global route
======== =============== =====================
u_lane0  -21.7 ps        +1.7 ps
u_lane1  -3.1 ps         +2.2 ps
u_lane2  -15.9 ps        -1.2 ps
u_lane3  -7.4 ps         +12.8 ps
======== =============== =====================

The sign-off of the routed lane of run 26 measures 336.4 ps at SS, 244.4 ps at
TT and 193.0 ps at FF from the lane's clock pin to the mean of its registers,
with 61.9 ps of skew between them. In the budget report of run 30 the
lanes' flip-flops are clocked on average at 700.5 to 717.7 ps at SS
(``u_lane0`` to ``u_lane1``).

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
routed netlist of run 30 with the routed lane of run 26 in its four places.
In 4 runs of 3,072 samples no control output is unknown after reset. The
simulation carries no delays, so reset timing rests on the sign-off's timing
checks.

7 Power
=======

The block has one supply pair, VDD and VSS, which enters on the top's M8 and
M9 straps. The straps that the committed flow draws (runs 16 and 18) are
listed below. The routed top of run 30 carries them, with 85 M9 pin shapes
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
top's sign-off (run 30), 383.9 mW, of which 369.3 mW is in the lanes and
SRAMs, at the nominal 0.7 V on which the drop figures are based::

   current per net     383.9 mW / 0.7 V        = 548.4 mA
   current per strap   548.4 mA / 85 M9 straps =   6.5 mA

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
top, at the lanes               7.77% on VSS (54.4 mV at lane 3), 5.82%  27, 30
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
lane's current over them. It gives the drop at the lanes' supply pins below,
with the top's own cells and SRAMs in the same analysis, whose activity of
0.1 on every input is higher than the sign-off's.

=============================== ======================================== ======
Part                            Static drop, own check                   Run
=============================== ======================================== ======
lanes, worst (lane 3)           0.64% on VDD (4.48 mV), 0.51% on VSS     27, 30
                                (3.56 mV)
lane plus the lane's own drop   0.94%, against 3% a rail                 26, 30
top, the top's own cells        1.63% on VDD, 1.65% on VSS               30
top, SRAMs                      1.10% on VDD, 1.11% on VSS               30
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
ports carry the same budgets and are judged in shift mode.

``scan_en`` is timed in shift mode from its pin to every scan select and
clock-gate test enable (``make scan-enable-timing``, and across both
levels in ``make flat-timing``). In the routed lane of run 38 it reaches
the last of them 469.8 ps after the lane's pin at SS and 284.0 ps at FF,
so it must be stable at the lane's pin 444.8 ps before the next clock
edge there, and it must not change earlier than 92.5 ps after an edge.
Across both levels (flat timing of run 38, the sign-off's netlists and
parasitics of the routed top and lane), ``scan_en`` reaches the last of
54,709 scan selects and test enables 3,306.4 ps after the top's pin at
SS and 1,889.0 ps at FF, through a chain of cells at the top. The
tester must therefore change ``scan_en`` at the top's pin only between
612.0 ps after a rising edge of ``clk`` at its pin and 2,763.2 ps before
the next one (SS; at FF, 363.3 ps after and 1,554.0 ps before): with the
10 ns shift clock, between 0.62 and 7.23 ns after the edge. The first
bound is where the hold checks at the scan selects beside the pin reach
zero; with the shift constraints' minimum input delay, ``scan_en`` meets
them by 10.7 ps flat at SS (1.2 ps in the top's own sign-off).

The flat timing of run 38 (``make flat-timing``) times the routed top and
the routed lane in its four places in one session, with the sign-off's
netlists and parasitics of both levels. Its worst slack in each mode and
corner is listed below, with the lane port bits that it finds over their
budget (of 2,616 timed bits in func mode and 2,648 in shift mode).

===== ====== ===== =========== =========== ========== =========== =============
Mode  Corner Check Worst       Total       Violations Across a    Lane port
                   slack (ps)  (ps)                   lane edge   bits over
                                                                  (violating)
===== ====== ===== =========== =========== ========== =========== =============
func  SS     setup -97.7       -3,149.3    141        128         332 (98)
func  SS     hold  +18.2       0           0          0           0 (0)
func  FF     hold  -0.3        -0.3        1          0           3 (0)
shift SS     setup +4,018.4    0           0          0           32 (0)
shift SS     hold  +10.7       0           0          0           0 (0)
shift FF     hold  -0.3        -0.3        1          0           3 (0)
===== ====== ===== =========== =========== ========== =========== =============

The worst setup paths run from the query broadcast registers in
``u_dispatch`` into ``u_query_result`` of lanes 3 and 2. The one hold
miss at FF is the scan link inside lane 0 from
``u_walk/stat_fetch_rt_valid`` into ``u_query_result/query_root[4]``,
which the lane's own sign-off also finds.

The budget report of run 38 (``make budget-report``) gives, from the
sign-off netlists and parasitics of both levels at SS, the worst use of
each func budget inside and outside the lane for every port group in each
placement. A group fails in a placement when either use exceeds its
budget. Of the 120 pairs of group and placement, 25 fail, 16 of them on
the inside budget and 13 on the outside budget. The worst outside use of
each group over the four placements is listed below in ps, with its lane, the number of
placements over the outside budget, the worst inside use and the number of
placements in which the group fails.

========================= ==== ======== ======= ======= ======== ========
Port group                Dir  Worst    Lane    Lanes   Worst    Lanes
                               outside          over    inside   failing
========================= ==== ======== ======= ======= ======== ========
``cfg_env_root``          in   599.8    u_lane3 0 of 4  204.9    0 of 4
``cfg_link_present``      in   636.9    u_lane3 0 of 4  206.4    0 of 4
``env_req_addr``          out  478.8    u_lane3 0 of 4  261.7    2 of 4
``env_req_credit``        in   509.6    u_lane3 0 of 4  253.2    1 of 4
``env_req_tag``           out  410.8    u_lane3 0 of 4  299.2    4 of 4
``env_req_valid``         out  640.8    u_lane3 0 of 4  259.8    1 of 4
``env_rsp_data``          in   737.4    u_lane0 4 of 4  261.7    4 of 4
``env_rsp_next_tag``      in   664.6    u_lane3 1 of 4  239.4    1 of 4
``env_rsp_next_valid``    in   597.0    u_lane3 0 of 4  246.1    0 of 4
``env_rsp_tag``           in   651.8    u_lane0 0 of 4  228.4    0 of 4
``env_rsp_valid``         in   732.8    u_lane1 4 of 4  210.7    4 of 4
``lib_req_addr``          out  416.1    u_lane3 0 of 4  233.2    0 of 4
``lib_req_credit``        in   340.0    u_lane3 0 of 4  233.4    0 of 4
``lib_req_valid``         out  570.4    u_lane3 0 of 4  242.3    0 of 4
``lib_rsp_data0``         in   451.4    u_lane0 0 of 4  208.4    0 of 4
``lib_rsp_data1``         in   426.3    u_lane3 0 of 4  200.7    0 of 4
``lib_rsp_tag0``          in   435.2    u_lane3 0 of 4  212.8    0 of 4
``lib_rsp_tag1``          in   418.1    u_lane3 0 of 4  208.9    0 of 4
``lib_rsp_valid``         in   349.4    u_lane3 0 of 4  194.7    0 of 4
``query_data``            in   759.9    u_lane3 3 of 4  326.2    4 of 4
``query_ready``           out  602.2    u_lane3 0 of 4  300.1    2 of 4
``query_valid``           in   602.6    u_lane2 0 of 4  209.2    0 of 4
``result_data``           out  685.7    u_lane0 1 of 4  220.2    1 of 4
``result_ready``          in   497.4    u_lane3 0 of 4  229.8    0 of 4
``result_valid``          out  544.6    u_lane0 0 of 4  261.1    1 of 4
``rst_n``                 in   215.3    u_lane2 0 of 4  202.5    0 of 4
``stat_fetch_rt``         out  533.5    u_lane3 0 of 4  226.4    0 of 4
``stat_fetch_rt_valid``   out  568.3    u_lane3 0 of 4  215.5    0 of 4
``stat_node_test``        out  571.2    u_lane3 0 of 4  224.6    0 of 4
``stat_tri_test``         out  592.8    u_lane3 0 of 4  221.7    0 of 4
========================= ==== ======== ======= ======= ======== ========

Bits that carry no timed path are left out, among them 208 bits of each of
``lib_rsp_data0`` and ``lib_rsp_data1`` in every lane.

10 Scan
=======

Every flip-flop is scanned, and the top has 20 chains. Chains 0 to 15 are the
lanes' own, four a lane (``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for
lane k), and chains 16 to 19 are the top's. The lane of run 38 has 4 chains
of 3,129 scan flip-flops each, 12,516 in all. The chains of the routed top of run 38 are listed
below, with the polarity between the top's pins.

============ ============ ============== ====================================
Chains       Level        Flip-flops     Polarity
============ ============ ============== ====================================
0 to 15      through a    3,129 a chain  all inverting
             lane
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
level. Every chain of the routed top of run 38 shifts, with the routed lane
of run 38 in place.

The lane's flow builds a buffer tree on ``scan_en``. The top's flow builds
none, and its repair after placement strings the top's loads on one chain
of 128 cells, which sets the tester's window in section 9.

11 Open items
=============

The items below are open in the routed lane and the routed top of run
38, built from a clean checkout. The whole sign-off of the top is OPEN
on slack, electrical and IR, and routing, DRC, LVS and clocks pass. The
lane's sign-off is OPEN on slack, electrical, its product goal, and on
routing and LVS for one short.

* The lane's detailed route of run 38 ended at its bound of 30 passes
  with one short on M4, between the node SRAM's write data bit 175
  (``net15881``) and the tie net on its bit 195 (``net21``), at (34.43,
  118.04) um in the lane, which the route stage of the time passed on.
  The committed route stage routes again what the bound leaves and stops
  on any marker left; the lane of run 39 that it builds is not yet
  finished (``runs/39_repeatable_lane.rst``).
* The top meets setup at every corner (+4.3 ps at SS) and hold at SS and
  TT in both modes. It misses hold at FF by 0.4 ps on one endpoint in
  both modes, ``rst_n`` into ``u_reset.pin_reset_n``.
* The top's port registers lie within 43.5 ps of the mean clock arrival
  at SS (46.9 ps allowed). The top's registers spread 60.3 ps against
  50 ps in the flow's clock report at SS.
* Slew exceeds 320 ps at 31 pins of the top at SS, the worst 377.9 ps,
  whose drivers are at their fastest threshold voltage, and one driver
  of the query broadcast (``place29815``, BUFx3) carries 92.74 fF
  against its limit of 92.16 fF. The lane misses setup at SS by 18.8 ps
  and hold at FF by 2.4 ps, and its slew reaches 579.3 ps at SS.
* The sign-off's IR check reads 7.78% on VSS and 5.83% on VDD at the
  lanes, because it takes each lane's current in at one node of each
  strap. It stays open as a row of the tool, and the project's own check
  at the lanes' supply pins gives 0.64% on VDD and 0.51% on VSS (0.85%
  with the lane's own 0.20%). The same check gives the top's own cells
  1.89% on VDD and 1.56% on VSS, within their 2% share (run 37: 2.22% on
  VDD).
* Flat timing across both levels fails in func mode by 97.7 ps of setup
  at SS, with 128 of its 141 violations across a lane edge, and by 0.3 ps
  of hold at FF in both modes. At
  SS in func mode 332 lane port bits are over their budget, and 98 of
  them violate, so the budgets hide violations there (section 9).
* The lane port budgets fail in 25 of the 120 pairs of port group and
  placement, 13 of them outside the lane, the worst ``query_data`` into
  ``u_lane3`` at 759.9 ps against 656.6 ps (section 9).
* The SRAM models have no layout, and every figure that involves an SRAM
  rests on a typical-only model and is an estimate.
