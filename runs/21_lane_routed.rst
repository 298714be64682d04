.. ==================================================================
.. 21_lane_routed.rst  Lane port buffers at their pins, routed and repaired
.. ==================================================================

===========================================================
Run 21: lane port-net buffers in their fences, routed lane
===========================================================

The lane netlist of commit 792d422 was taken from run 20's clock tree
(trial B's placement) through global route, detailed route, the routed
repair and the final database. Global route and detailed route ran on
12 threads.

1 Cause of the input misses
===========================

The worst path of run 20, ``env_rsp_data[64]`` to ``tester_data[64]``,
has its register in the east fence, 4 um from its pin, but its buffers
were legalized outside the fence. The fences are exclusive, so the input
buffer and the two hold buffers that later stages put on the port net
could not go into the strip, and the legalizer placed them up to 25 um
from the pin (hold buffer at y = 12.2 um, pin at y = 34.2 um). The path
then carried 84.3 ps of wire on the pin net and 36.6 ps on the last hop.

The global-route stage now adds every buffer within three levels of a
port pin to the fence of its edge and legalizes them with every other
cell locked, before the first route, and again after its repair. The
routed repair does the same for its new hold buffers. A trial on run 20's
global route with an incremental route of the moved nets gave the
figures below.

=================================== ============ ============
Figure                              Run 20       Trial
=================================== ============ ============
buffers joined to the fences        -            1,740
total and largest move              -            4,945 um, 22.3 um
worst setup slack at SS             -99.8 ps     -14.5 ps
total negative slack                -794.2 ps    -38.8 ps
=================================== ============ ============

2 Global route
==============

The global-route stage joined 1,740 buffers to the fences (4,899 um of
moves, at most 22.8 um) before its first route. That route needed 19
congestion iterations and ended without overflow at 1,002.5 mm. The new
route sent other nets the long way, so that the stage's figures differ
from the trial's. They are listed below at SS with global-route
parasitics.

=================================== ======== ========== =========
Step                                WNS (ps) TNS (ns)   Hold (ps)
=================================== ======== ========== =========
first route                         -476.0   -          -22.2
repair_design (170 buffers)         -158.8   -52.40     -22.2
threshold voltage (1,850 cells)     -99.4    -6.77      -22.2
=================================== ======== ========== =========

The worst path is now inside the walk, ``env_req_tag[3]`` to the stack's
``top_select[0]``, over two nets whose guides run 5.6 and 2.8 times
their half perimeter. The inside part of each port group at this stage is
listed below (single SS corner, global-route parasitics, budget 251.4 ps).

============== ==== ======== ========== =======
Group          Dir  Slack    Inside     Verdict
============== ==== ======== ========== =======
env_req_*      out  -52.2    303.6      over
env_rsp_*      in   -68.2    319.6      over
lib_req_*      out  +36.4    215.0      within
lib_rsp_*      in   +33.4    218.0      within
query_valid    in   +1.6     249.8      within
query_data*    in   +36.9    214.5      within
query_ready    out  -11.0    262.4      over
result_valid   out  +36.0    215.4      within
result_data*   out  +60.3    191.1      within
result_ready   in   +26.2    225.2      within
cfg_*          in   +36.5    214.9      within
stat_*         out  +9.5     241.9      within
============== ==== ======== ========== =======

The ``env_rsp_*`` miss is the walk's ``test_data`` register, which takes
the port through a multiplexer and so is not a port register in the
fence's sense. It stands 55 to 75 um from its pins, beside the box
compares that it feeds.

3 Detailed route
================

Detailed routing on 12 threads (peak 35.4 GB) ended clean after 22
passes in 1 h 29 min, at 794.6 mm of wire (M2 130.8, M3 299.4, M4 215.7,
M5 148.8 mm). The violations after each pass were 63,093, 20,660,
21,301, 2,482, 661, 322 and so on to 2 after the 18th pass and 0 after
the 22nd. Run 20's route of the same placement, without the buffers in
the fences, still had one marker after 48 passes.

4 Routed repair
===============

The extracted routed lane read -141.8 ps setup (TNS -18.29 ns) and
-19.8 ps hold at SS. The repair was tried three ways, listed below.

=== ============================================ ======== ======== ===================================
Try Repair                                       WNS (ps) TNS (ns) Result
=== ============================================ ======== ======== ===================================
1   threshold voltage, sizing, buffering, 61     -21.0    -0.11    1,423 cells counted as changed and
    hold buffers                                                   27,319 nets to route again; the
                                                                   incremental global route ran over
                                                                   30 minutes and was stopped
2   as 1, with a change of flavour not counted   -24.5    -        207 cells and 7,637 nets; the
    as a change                                  (global           router took the guides of every
                                                 route)            net, and its first pass reached 3.6
                                                                   million markers and 42 GB, and was
                                                                   stopped
3   threshold voltage alone, 1,066 cells         -141.9   -10.96   the committed stage
=== ============================================ ======== ======== ===================================

Run 06 had found the same in an older version of the router: an
incremental route after a repair does not work on this lane. The third
try also met the global router. A change of master calls it through its
database callback, which stops with a segmentation fault unless its
incremental mode is open, and in that mode it removed the wires of 2,873
nets on the swapped cells. The repair's session therefore writes its
swaps to a file, and a second session without routing layers makes them
on the routed database and checks that every net keeps its wires. The flavours
of a cell share its outline and pins in every cell of the kit's LEF (212
of 212 compared), so a change of flavour needs no new wiring, and the
committed repair is restricted to it. Sizing, buffering and hold buffers
stay out of the flow until the router can route a few nets of a routed
lane, and the lane keeps the hold of its route.

A repair of hold by slower flavours was tried on the routed lane with
placement parasitics. It made 244 cells slower in three rounds and the
worst hold went from -19.4 to -27.6 ps, because a slower cell loads its
driver less and so sped up other paths (``query_ready``). It was not
kept.

The change of flavour moved the total negative slack from -18.29 to
-10.96 ns but not the worst path, whose cells were already of the
fastest flavour. That path, ``env_req_tag[3]`` to the stack's
``top_select[0]``, spends 160.6 ps on the input wire of
``u_walk/_09337_`` and 99.0 ps on that of ``u_walk/u_stack/place9645``,
the two nets whose guides run 2.8 and 5.6 times their half perimeter.
The sizing and buffering of try 1 reached -21.0 ps by the repair's own
estimate, which timed the changed nets by wire-load model, so most of the miss
is what the lane cannot route again.

5 Routed lane and its sign-off
==============================

The final lane holds 117,733 cells (SLVT 17,266, 14.7%) at 75.4%
utilization, with 793.8 mm of wire. ``signoff run signoff/cdu_lane.toml``
ran whole on it in both modes (from a clone of the repository, so that
its lock check had no lock to compare and reads N/A). It failed rtl,
clocks, electrical, levels and record, and left slack and goals open.
The record check compares with ``runs/signoff.csv``, which still held
run 08's figures, so the run was repeated with ``--record``. That run
gave the same figures and verdict without the record check, and wrote
the file that is committed with this record. The main figures are
listed below.

=============================== ============================ ===========================
Figure                          Value                        Limit or note
=============================== ============================ ===========================
setup slack, func, SS           -141.9 ps                    0; 150 of 25,439 endpoints,
                                                             TNS -10.78 ns
setup slack, outputs, SS        -57.2 ps                     0; 4 of 91, ``env_req_tag``
setup slack, func, TT and FF    -3.9, +34.0 ps               0
hold slack, SS, TT, FF          -4.7, -14.5, -19.8 ps        0; one or two scan paths,
                                                             ``u_transform/corner``
shift mode, setup at SS         +7,140 ps                    0
slew                            150 to 191 pins over,        320 ps
                                worst 383.1 ps at FF
clock slew                      84.1 ps at one pin (TT)      60 ps
IR drop                         0.19% (1.36 mV)              1% share
power at 938 ps                 59.3 mW                      macros 18.8 mW
DRC, LVS                        0, passed                    fakerams as LEF pins
routed cells, wire              117,733, 793.8 mm            M2 to M5
lines and branches covered      99.0%, 98.0%                 90%
mutants caught                  96.7%, 90.0%                 85%, 70%
rtl check                       137 registers differ, 120    every register
                                undecided
=============================== ============================ ===========================

The rtl check finds the next states of 137 registers different from the
RTL (``u_tester.pool_t_a``, ``pool_t_b`` and ``drop_axis``) and leaves
120 undecided, while the equivalence check of the outputs passes. Its
cause was not looked into in this run. The slew misses lie on nets of
the stack and the walk that the routed repair could not buffer. The
scan shift (``make scan-shift-cdu_lane``) passes on the routed netlist,
129 to 130 bits through each of the four chains of 3,124 and 3,125
flops.

.. image:: 21_lane_routed.png
   :width: 300

The picture shows the routed lane, with the three macros on its west edge.

6 Not done
==========

The sizing, buffering and hold repair of the routed lane (try 1) is not
in the flow, because its nets could not be routed again. The next round
needs either a route in which the critical nets take no detour (the two
nets of the worst path), or the repair at global route with the detailed
route run after it. The ``test_data`` register, which misses its input
budget, is not fenced. The lane's views were written, but the top was not
run with them, and flat timing and the budget report were not rerun.
