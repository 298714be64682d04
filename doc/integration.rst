.. ==================================================================
.. integration.rst  Integration notes for the chip team
.. ==================================================================

===============================
Fenugreek-CDU integration notes
===============================

1 Design
========

Fenugreek-CDU answers collide or free for one posed robot link against a static
workcell mesh, which it holds in its own SRAM banks. It is delivered as a hard
block for the 4:1 slot between the planner CPU cluster (south)
and the NoC and memory-controller row (north), in ASAP7 on one clock of 938 ps.
The block has two levels. The lane ``cdu_lane`` is hardened once and placed
four times in the top ``fenugreek_cdu``, which holds the ten shared banks, the
crossbar, dispatch, merge, the mesh load path and the register port. The
RTL is frozen, and the outline derived from the measured lane at the 4:1
ratio is 923.24 um by 231.12 um, a die area of 213,379 um² (design
specification, section 8.1). The layouts of this revision are still drawn at
194.4 um high and 1,006.1 um wide.

Queries and results use the south edge, the mesh load stream the north edge,
and the register port, clock, reset and scan the west edge. Every top pin has
its register next to it.

2 Deliverables
==============

The views handed over are listed below. Each is built by the make target named,
in the folder of its level under the build directory (``BUILD``, ``build/`` by
default). No view is committed to the repository.

=================================== =============== ===========
View                                Level           Make target
=================================== =============== ===========
GDS                                 lane            lane-views
abstract (LEF)                      lane            lane-views
Liberty at SS, TT and FF            lane            lane-views
netlist and SPEF                    lane            lane-views
SDC, func and shift modes           lane            lane-views
GDS                                 top             top-final
netlist and SPEF                    top             top-final
SDC, func and shift modes           top             top-final
lane port budgets and budget report lane in the top signoff
flat timing reports, func and shift both levels     signoff
=================================== =============== ===========

The lane port budgets are the 657 ps input and output delays that the lane is
built with, and the budget report compares each of them with the flat arrival
at that port in all four placements. The pin orders of both levels are part of
the flow scripts in the repository and are handed over as they stand.

The SRAMs are the platform's fakeram models, whose Liberty has a typical view
alone. Every figure that involves them is an estimate with a 10% derate. Every
lane port is registered, so no arc of the lane Liberty passes through an SRAM.

3 Clock and reset
=================

The block has one clock, ``clk``, on the west edge. It must be the LPDDR5X
controller clock at 938 ps (1.066 GHz), the clock of the mesh load stream,
because the block has no clock-domain crossing. Scan shift uses the same pin at
10 ns with ``scan_en`` high. The block is signed off with 30 ps setup and 8 ps
hold uncertainty, which must cover the jitter of the clock delivered to the
pin. The insertion delay from ``clk`` to the port registers is given in the top
timing reports, and the chip clock tree must be balanced to it for the port
delays of section 4 to hold.

The reset ``rst_n`` is synchronous and active low. It is registered twice at
its pin, once more near each lane and once inside each lane. Its requirements
and its effect at the boundary are listed below.

================= ==========================================================
Item              Requirement or behaviour
================= ==========================================================
length            rst_n low for at least 16 cycles of a running clk
timing            synchronous to clk, with a 375 ps input delay in func mode
ports in reset    query_ready, load_ready, reg_ack and result_valid low
first transfer    in the fifth cycle after rst_n is seen high at its pin
                  register
state after reset registers, counters and ENV_VALID cleared, any load ended,
                  queries in flight dropped without a result, SRAM contents
                  kept
scan_en           low in functional operation
================= ==========================================================

4 Port timing
=============

The external delays of the top ports are listed below. An input delay is the
time after the clock edge at which the chip presents the signal at the pin. An
output delay is the time that the chip needs after the pin before its
capturing edge. For sign-off each input is driven by a BUFx2_ASAP7_75t_R and
each output is loaded with 10 fF.

================== ================= ===== ===== =========== ============
Interface          Pins              Edge  Mode  Input delay Output delay
================== ================= ===== ===== =========== ============
query in           query_*           south func  375 ps      375 ps
result out         result_*          south func  375 ps      375 ps
mesh load          load_*            north func  375 ps      375 ps
register port      reg_*             west  func  515 ps      515 ps
reset, scan enable rst_n, scan_en    west  func  375 ps
scan chains        scan_in, scan_out west  func  false path  false path
every pin          all                     shift 2.5 ns      2.5 ns
================== ================= ===== ===== =========== ============

In func mode ``scan_in`` and ``scan_out`` carry no function, because
``scan_en`` is held low, so they have false paths there and are timed in shift
mode. The register port uses a four-phase handshake over several cycles
(interface specification, section 5), and its 515 ps apply to each cycle of it.
The scan flip-flop of the platform has only an inverted output, so the data on
a chain can come out inverted. The order and inversion of each chain are set by
the scan stitching of the flow.

5 Power
=======

Power enters the block on its M8 and M9 straps. The grid data are listed below.

======================= ============================================================
Item                    Value
======================= ============================================================
supply nets             VDD, VSS
block straps            M8 and M9 across the whole strip
lane supply pins        M5 straps, joined to the top grid by via stacks
static IR drop          at most 3% per rail, 2% at the top and 1% in the lane
SRAM power for analysis 10 mW (256x256), 4 mW (64x256), 1.5 mW (256x32) per macro at
                        full load
======================= ============================================================

The 3% covers the drop from the block straps to the cells. The drop in the chip
grid up to the straps is outside it and must be budgeted by the chip.

6 Software sequence
===================

The mesh is loaded through the register port and the load port, with the
register map and rules of the interface specification (sections 4, 5 and 7).
The memory codes of LOAD_CMD are listed below.

==== ========== ======= ===================================================
Code Memory     Entries Contents
==== ========== ======= ===================================================
0    node pairs 1024    one entry per internal node of the environment tree
1    triangles  1024    environment triangles with their normals
2    library    512     link k in entries 64k to 64k+63
==== ========== ======= ===================================================

A mesh is loaded and queried in these steps:

1. After a reset, read ID (0x0FF) and check that it returns 0x46430001.
2. If ENV_VALID is set, write 0 to CTRL and wait until STATUS bit 1 (queries
   in flight) reads 0.
3. For each memory, write LOAD_CMD with the memory code, the base entry and
   the beat count, and send the beats on the load port. Wait until STATUS bit 0
   (load active) reads 0 before the next write to LOAD_CMD.
4. Write ENV_ROOT with the root node-pair entry and LINK_PRESENT with one bit
   for each link in the library.
5. Write 1 to CTRL to set ENV_VALID.
6. Send queries on the query port. The results come back in any order and are
   matched to their queries by query ID.

A write to LOAD_CMD while ENV_VALID is set or a query is unanswered is refused.
It starts nothing and sets STATUS bit 3, which is cleared by writing 1 to that
bit, and the sequence is then taken up again at step 2. A reset during a load
ends it, so the load is repeated from step 3. ENV_ROOT and LINK_PRESENT can be
written while queries run and apply to the queries taken after the write. A
query for a link whose LINK_PRESENT bit is clear is answered free with result
bit 18 set, and a query whose pose leaves the 16-bit range is answered collide
with bit 17 set.

7 Open items
============

The table of targets against measured results in the README is the current
state of sign-off. Any target that is not yet met is listed there with its best
figure. The budgets and the sizes in the design specification (sections 7 and 8)
are replaced by measurements as its section 8.7 lists.
