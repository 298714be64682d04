.. ==================================================================
.. 08_lane_signoff.rst  Whole sign-off of the routed lane
.. ==================================================================

================================
Run 08: lane sign-off, whole run
================================

1 Runs
======

``signoff run signoff/cdu_lane.toml -j 8 --record`` judged the routed lane
of run 06 in both modes, on the RTL of commit 108a4dd (lane) and 7833100
(top, through which the lane is tested in place). It ran twice. The first
run failed routing, DRC and LVS, which the second passes.

2 First run
===========

The first run reported 21,110 M2 minimum-area markers, 916 to 5,944 corner
spacing markers on M2 to M4, and 8 database wires missing from the GDS:

.. code-block:: text

   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
   fail rules/Min_Area/M2: 21110 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it

The lane's final stage extracted parasitics before it wrote the database
and the DEF, and the extraction drops the router's patch wires. The stage
now writes both first. The rtl check of that run was stopped by the
operating system (Yosys at 16 GB, with other work on the machine).

3 Result
========

The second run passed 24 checks and failed rtl, slack and electrical,
which stand in ``signoff/pending``. The main figures are listed below.

=============================== ================== ===========================
Figure                          Value              Limit or note
=============================== ================== ===========================
setup slack, func, SS           -15.2 ps           0; 5 of 18,308 endpoints
setup slack, func, TT and FF    +85.1, +121.3 ps   0
hold slack, SS, TT, FF          +14.9, +9.1, +4.1  0
shift mode, setup at SS         +7,224 ps          0
clock latency at SS             269 ps             skew 42.6 ps
port registers, skew            17.6 ps            5% of the period
clock slew                      44.4 ps            60 ps
slew at FF                      6 pins at 322.8 ps 320 ps
IR drop                         0.33% (2.3 mV)     1% share
power at 938 ps                 44.7 mW            macros 18.6 mW
routed cells                    88,373             59.3% of the core
wire length                     584,118 um         M2 to M5
DRC, LVS (own trace)            0                  fakerams as LEF pins
lines and branches covered      99.6%, 99.5%       90%
mutants caught                  96.7%, 95.0%       85%, 70%
=============================== ================== ===========================

The worst setup path runs from ``u_transform/_59410_`` to
``u_transform/pool_x_b[0]``. The slew misses are six inputs in the
tester's rounding unit (``u_tester/u_round``). The rtl check finds 277 of
8,970 registers whose next state it cannot prove equal to the RTL, all in
the triangle tester. Synthesis merged the equal sign-extension bits of the
pool operands, so bits 15, 16, 32, 33, 49, 50, 66 and 67 of
``u_tester.pool_t_a`` and ``pool_t_b`` have no partner, and the registers
that they feed are left open. The equivalence check against the
synthesized netlist and the gate-level simulation on the final netlist both
pass, and no real difference has been shown.

4 Not checked
=============

The fakeram macros have no layout, so DRC and the own LVS trace take them
as their LEF pins. The kit has no LVS deck and no antenna rules. The DRC
deck ran on 56 of the die's 280 windows, as the sign-off samples them.
