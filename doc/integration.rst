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

The block is not signed off. The views of this revision are written from the
routed lane of runs 06 and 08 and the routed top of runs 10 and 11, which are
drawn at 1,006.128 by 194.4 um and not yet in the frozen outline (section 3).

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
both levels in it up to global route (runs 15, 16 and 18), with the
partitions listed below, x in um from the west edge.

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

The views handed over with this revision are still those of the earlier
layout, 1,006.128 by 194.4 um with lanes of 131.544 um (runs 06 to 11). They
are replaced when the frozen outline is routed.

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
the lane's alone). The views of this revision were written in the earlier
layout, so their pins differ from the committed files until the frozen outline
is routed.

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

The latencies measured so far are listed below. The frozen outline has been
timed only at global route (run 18), and the routed figures are those of the
earlier layout of the views handed over.

================================= ===================== ================= =============
Latency                           Frozen outline, SS,   Earlier layout,   Earlier
                                  global route (run 18) routed, SS        layout,
                                                                          routed, FF
================================= ===================== ================= =============
``clk`` pin to the top's          732.5 ps              871.8 ps          open
registers, mean                                         (run 11)
``clk`` pin to each lane's        -7.9 to +6.2 ps from  727.6 to 777.5 ps 481.5 to
flip-flops, mean                  the top's mean        (run 12)          525.7 ps
                                                                          (run 12)
lane clock pin to its own         272.7 ps, trial lane  215.5 ps (run 10) open
flip-flops (lane view)            view
top port registers, worst from    +48.6 ps              144.9 ps (run 11) open
the mean
================================= ===================== ================= =============

The routed lane of the frozen outline (run 22) gives 305.4 ps at SS,
223.9 ps at TT and 178.4 ps at FF from its clock pin to the mean of its
registers, with 68.3 ps of skew between them and 25.3 ps among its port
registers. The top was taken to global route with the views of the
routed lane of run 21, whose figures differ from these by at most 2.4 ps
(run 23), where the lane taps stand -13.4 to +9.3 ps from the mean of the
top's registers, the top's registers lie within 30.8 ps from the 5th to
the 95th percentile and the port registers within 18.1 ps of the mean.

In run 18 (trial C) the top's registers lie within 41.4 ps of each other from
the 5th to the 95th percentile, and trial E brought the port registers to
37.8 ps from the mean. Every latency of the frozen outline is to be filled again
from its routed layout, and the TT and FF figures of the top's registers have
no run yet.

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

7 Power
=======

The block has one supply pair, VDD and VSS, which enters on the top's M8 and
M9 straps. The straps that the committed flow draws (runs 16 and 18) are
listed below.

===== =========== ========== ========== =========== =========================
Layer Direction   Width (um) Pitch (um) Offset (um) Straps of each net
===== =========== ========== ========== =========== =========================
M9    north-south 1.6        10.8       5.4         85, over the whole height
M8    east-west   1.6        10.8       3.24        21, across the whole width
===== =========== ========== ========== =========== =========================

The views of this revision carry the earlier grid, with both layers at a pitch
of 21.6 um and 47 M9 straps of each net (run 11).

The chip grid must join the M9 straps of both nets. The abstract also lists
the top's M1 and M2 rails under the supply pins, which must not be used for
the connection. Each lane's supply pins are its own M5 straps, joined to the
M8 straps by via stacks inside the strip, one every 10.8 um along each strap.

The current per strap of the committed grid follows from the whole strip's
power at 938 ps in the top's sign-off (run 11), 321.7 mW, of which 309.0 mW
is in the lanes and SRAMs, at the nominal 0.7 V on which the drop figures are
based::

   current per net     321.7 mW / 0.7 V        = 459.6 mA
   current per strap   459.6 mA / 85 M9 straps =   5.4 mA

This assumes that every M9 strap is fed. For IR analysis each SRAM draws its
full-load power of 10 mW (256x256), 4 mW (64x256) or 1.5 mW (256x32). The
static IR-drop limit of 3% per rail is shared as 1% inside the lane and 2% at
the top, and the chip's own drop up to the M9 straps comes on top of it. The
figures measured so far are listed below.

=================================== ============================= ======
Level or trial                      Static drop                   Run
=================================== ============================= ======
lane alone                          0.33% (2.3 mV)                08
top, sign-off                       8.03% on VSS, 6.76% on VDD    11
top, worst standard cell            2.12% on VSS, 2.05% on VDD    11
top, M8 and M9 at 10.8 um (trial)   4.59% in all, top cells 0.91% 14
=================================== ============================= ======

The top misses its 2% share. The worst points of run 11 are the lanes, whose
44.7 mW each the solver takes in at one point. The committed flow draws the
denser grid of the run 14 trial from run 16 on, and its drop has not yet been
analysed.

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

The lane is built to one set of port budgets, which holds in all four
placements. Of the 908 ps left after the setup uncertainty, every lane port
path gets 656.6 ps outside the lane and 251.4 ps inside it in func mode, and
2.5 ns outside it in shift mode, with a minimum delay of 0 (design
specification, section 8.4). The budgets are handed over as
``cdu_lane_budgets_func.sdc`` and ``cdu_lane_budgets_shift.sdc``. The worst
use of each func budget outside the lane over the four placements, from the
flat timing of run 12 at SS, is listed below in ps. The scan ports and
``scan_en`` carry the same budgets and are judged in shift mode.

========================= ==== ======= ======== ======== ========== ==========
Port group                Dir  Budget  Worst    Lane     Worst flat Bits over
                                       outside           slack      budget
========================= ==== ======= ======== ======== ========== ==========
``query_valid``           in   656.6   906.0    u_lane3  -229.4     2 of 4
``query_data``            in   656.6   1,180.8  u_lane3  -497.1     585 of 844
``query_ready``           out  656.6   892.9    u_lane3  -273.4     2 of 4
``result_valid``          out  656.6   695.9    u_lane0  -37.7      1 of 4
``result_data``           out  656.6   717.5    u_lane0  -3.8       8 of 200
``result_ready``          in   656.6   912.1    u_lane0  -254.6     3 of 4
``env_req_valid``         out  656.6   801.6    u_lane3  -84.6      2 of 4
``env_req_addr``          out  656.6   538.9    u_lane3  140.4      0 of 44
``env_req_tag``           out  656.6   503.4    u_lane3  214.1      0 of 16
``env_req_credit``        in   656.6   683.7    u_lane3  2.3        1 of 4
``env_rsp_valid``         in   656.6   1,231.4  u_lane3  -516.5     4 of 4
``env_rsp_tag``           in   656.6   1,095.8  u_lane0  -406.2     16 of 16
``env_rsp_data``          in   656.6   1,461.9  u_lane3  -751.4     852 of 852
``lib_req_valid``         out  656.6   484.7    u_lane0  195.4      0 of 4
``lib_req_addr``          out  656.6   370.5    u_lane0  353.4      0 of 36
``lib_req_credit``        in   656.6   1,038.9  u_lane3  -347.6     3 of 4
``lib_rsp_valid``         in   656.6   826.6    u_lane3  -115.9     2 of 8
``lib_rsp_tag0``          in   656.6   769.8    u_lane3  -52.0      10 of 24
``lib_rsp_tag1``          in   656.6   742.3    u_lane3  -16.1      6 of 24
``lib_rsp_data0``         in   656.6   814.5    u_lane3  -66.0      47 of 192
``lib_rsp_data1``         in   656.6   657.4    u_lane3  80.8       1 of 192
``cfg_env_root``          in   656.6   835.8    u_lane3  -110.7     13 of 40
``cfg_link_present``      in   656.6   737.9    u_lane3  -17.3      7 of 32
``stat_node_test``        out  656.6   697.7    u_lane3  -59.0      1 of 4
``stat_tri_test``         out  656.6   492.7    u_lane2  219.2      0 of 4
``stat_fetch_rt``         out  656.6   586.2    u_lane3  84.0       0 of 24
``stat_fetch_rt_valid``   out  656.6   671.1    u_lane3  -33.2      1 of 4
``rst_n``                 in   656.6   508.1    u_lane3  216.4      0 of 4
========================= ==== ======= ======== ======== ========== ==========

A bit is over its budget when its flat slack is below the slack that the
lane's own timing gave it against the budget. The bits counted are those that
carry a timed path. The table is also kept with its run in ``runs/``, as the
flat timing excerpt of run 12, which ``make handoff`` writes again for the
views that it hands over.

10 Scan
=======

Every flip-flop is scanned, and the top has 20 chains. Chains 0 to 15 are the
lanes' own, four a lane (``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for
lane k), and chains 16 to 19 are the top's. The chains are listed below.

============ ========== ====================== ================================
Chains       Level      Flip-flops             Run
============ ========== ====================== ================================
0 to 15      each lane  2,234 or 2,235 a chain 09, 11
16 to 19     top        4,572 in the four      11
============ ========== ====================== ================================

To shift, ``scan_en`` is held high and ``clk`` runs at 10 ns or slower. Every
clock gate is then open. The chains are shifted together for as many cycles
as the longest chain has flip-flops, and capture is made with ``scan_en`` low
at the func clock. The platform's scan flip-flop has only an inverted output,
so a chain can invert its data. Inside the lane, chain 3 inverts (run 09).
``make scan-shift-cdu_lane`` and ``make scan-shift-fenugreek_cdu`` shift a
pattern through every chain and print each chain's length and whether it
inverts between the pins of its level.

Note that the routed top of run 11 has no buffer tree on ``scan_en``, whose
slew reaches 276.6 ns there. The flow now builds one (run 13), and it is not
yet routed.

11 Open items
=============

The items below are open in the views of this revision.

* The views are drawn at 1,006.128 by 194.4 um. The frozen outline of
  923.24 by 231.12 um is drawn by the committed flow only up to global route
  (runs 15, 16 and 18), so the abstract and the GDS will change with it. The
  committed pin orders are already those of the frozen outline.
* Flat timing across both levels fails in func mode by 751.4 ps of setup at SS
  and 315.6 ps of hold, and in shift mode by 176.0 ps of hold at SS and
  181.1 ps at FF (run 12). The budgets of 21 of the 28 lane port groups are
  exceeded outside the lanes in at least one placement (section 9).
* The top's sign-off fails setup by 690.4 ps and hold by 315.6 ps, with the
  port registers 144.9 ps from the mean clock arrival against 46.9 ps (run 11).
  The lane's sign-off fails setup by 15.2 ps (run 08).
* The clock latency at the top's registers at TT and FF, and every latency of
  the clock distribution of run 18, are to be filled from the closed layout.
* The top drops 8.03% against its 2% share of the IR-drop limit (run 11).
* The SRAM models have no layout, and every figure that involves an SRAM
  rests on a typical-only model and is an estimate.
