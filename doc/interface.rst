.. ==================================================================
.. interface.rst  Fenugreek-CDU ports, registers and ordering
.. ==================================================================

=====================================
Fenugreek-CDU interface specification
=====================================

1 Top-level ports
=================

Every interface is synchronous to ``clk``. A valid/ready transfer takes place
in a cycle in which both valid and ready are high at the rising edge. A source
holds valid and its data until the transfer. Every output is driven from a
register next to its pin, so it changes one cycle after the logic decides it.
The query, load and register inputs go to registers next to their pins, and
the logic behind them sees each one cycle after the pin. Three inputs act in
their own cycle. The result merge uses ``result_ready`` to decide whether the
result shown leaves (section 3.1). ``rst_n`` enters the reset pipeline and
also clears ``query_ready``, ``load_ready`` and ``reg_ack`` (section 6).
``scan_en`` drives the scan multiplexers and the clock-gate test enables.

The top-level ports are listed below.

=================== ===== ====== ====== ==========================================
Port                Dir   Width  Edge   Function
=================== ===== ====== ====== ==========================================
clk                 in    1      west   core clock, 938 ps
rst_n               in    1      west   synchronous reset, active low
scan_en             in    1      west   scan shift enable
scan_in             in    20     west   scan chain inputs
scan_out            out   20     west   scan chain outputs
query_valid         in    1      south  query offered
query_ready         out   1      south  query accepted when valid
query_data          in    256    south  query (section 2)
result_valid        out   1      south  result offered
result_ready        in    1      south  result accepted when valid
result_data         out   64     south  result (section 3)
load_valid          in    1      north  load beat offered
load_ready          out   1      north  load beat accepted when valid
load_data           in    256    north  one memory entry
reg_req             in    1      west   register request, four-phase
reg_we              in    1      west   write when 1, read when 0
reg_addr            in    10     west   word address
reg_wdata           in    32     west   write data
reg_ack             out   1      west   register acknowledge, four-phase
reg_rdata           out   32     west   read data, valid while reg_ack is high
=================== ===== ====== ====== ==========================================

2 Query
=======

A query is one 256-bit word.

========== ======================================================
Bits       Field
========== ======================================================
143:0      rotation, nine Q1.14 values, r00 in bits 15:0, then
           r01, r02, r10, r11, r12, r20, r21, r22
191:144    translation x, y, z (16 bits each)
194:192    link number (0..7)
199:195    zero
215:200    query ID
255:216    zero
========== ======================================================

``query_ready`` is high only while the ENV_VALID bit is set and the reset and
its pipeline are over. At most one query accepted at the port waits in the
block for a lane, and ``query_ready`` is low while it waits. A query offered
while every lane is busy therefore stays at the port, with ``query_valid``
high, until a lane frees. With no query waiting and no lane known to be free,
``query_ready`` is high in alternate cycles. Which lane takes a query, and
the order in which queries enter the lanes, is free.

2.1 Dispatch
------------

The dispatch never decides from a lane output in the cycle in which it
arrives. It keeps a one-cycle-old copy of each lane's ``query_ready`` in its
own register and offers a query (``query_valid`` at the lane) to at most one
lane a cycle. The conditions for an offer to lane L in cycle N are listed
below. The decision is made in cycle N - 1 and registered.

========== ================================================================
Condition  Rule
========== ================================================================
ready      L's ``query_ready`` was high in cycle N - 2
spacing    L was offered nothing in cycles N - 2 and N - 1
order      L comes first among the lanes that meet both rules above, in
           rotating order after the lane chosen last
========== ================================================================

A lane's ``query_ready`` stays high until a query is transferred (section 8),
so a lane that meets the first two rules is still ready in cycle N. Every
offer is therefore taken in its own cycle, no query is offered twice and none
is lost. The query moves from the pin register to the broadcast register with
the decision, so a query taken at the port in cycle N reaches a lane in cycle
N + 2 at the earliest. ``query_ready`` is raised for the next cycle only if
the pin register will then be empty, or if a lane other than the one chosen
now meets the first two rules in that cycle.

3 Result
========

Each query gives one result, in any order across queries. The result carries
the query's ID.

========== ======================================================
Bits       Field
========== ======================================================
15:0       query ID
16         collide
17         out of range: a posed vertex left the 16-bit range
18         missing link: the link's bit in LINK_PRESENT is clear
28:19      environment triangle of the hit (0 if none)
33:29      link triangle of the hit (0 if none)
49:34      node-pair tests of this query, saturating at 65535
63:50      zero
========== ======================================================

A query with a missing link is answered free with status bit 18, the hit
fields 0 and 0 node-pair tests, and is not walked. An out-of-range query is
answered collide with bit 17, the hit fields 0 and 0 node-pair tests. A
missing link is answered as missing, whatever its pose. A query that collides reports the first hit that its lane found. Any pair that the
reference model counts as a hit may be reported. For a free answer the
node-pair count is exact. For a collide answer it depends on the order of the
returns.

3.1 Result merge
----------------

The merge keeps a one-cycle-old copy of each lane's ``result_valid`` and asks
lane L for its result in cycle N only if L's ``result_valid`` was high in cycle
N - 2 and L was asked in neither cycle N - 2 nor N - 1. A lane holds
``result_valid`` high until its result is taken, so every ask takes a result
in its own cycle. The lanes meeting the rule are asked one a cycle, in
rotating order after the lane asked last, and a lane is asked only while the
result port's output and skid registers can take its result.

``result_valid`` at the port is registered. ``result_ready`` is used in its own
cycle: a result leaves in every cycle in which both are high, and the next
result, if one waits in the skid register, is shown in the next cycle. A
result shown is held unchanged until it is taken.

4 Mesh load
===========

A load is started by a write to LOAD_CMD. The port then takes exactly the
stated number of beats, and each beat writes one entry of the selected memory,
starting at the base entry.

``load_ready`` is high only while a load is active, beats remain, the reset
and its pipeline are over, ENV_VALID is clear and no accepted query is still
unanswered. While the last beat is owed, ``load_ready`` is high in alternate
cycles. A write to LOAD_CMD while ENV_VALID is set, a query is unanswered
or a load is active (STATUS bit 0) is refused: the new load does not start,
a load under way goes on unchanged, and STATUS bit 3 is set. A refused write
leaves LOAD_CMD unchanged. STATUS bits 0 and 1 and the refusal of LOAD_CMD see
a query, a result or a load beat transferred at its port in cycle N from an
access in cycle N + 3, as the counters do. Software therefore clears ENV_VALID, waits for the answers, loads, and sets
ENV_VALID again. A query never sees a mesh that changes under it.

5 Register port
===============

The register port uses a four-phase handshake. The requester raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the
access once and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
requester then lowers ``reg_req``, and the block lowers ``reg_ack``. The next
request may start once ``reg_ack`` is low. ``reg_ack`` is low while the reset
and its pipeline are active. A write to a read-only or unmapped address is
acknowledged and has no effect. A read of an unmapped address returns 0.

``reg_ack`` rises in the third cycle after the first cycle in which ``reg_req``
is high at the pin, and falls in the second cycle after the first cycle in
which ``reg_req`` is low. The access takes place in the cycle after
``reg_req`` is first high at the pin, so a read returns the counters as they
stood in that cycle. An event at a port (a query or a result transferred) is
counted in QUERIES or RESULTS in the third cycle after it. A read whose
``reg_req`` rises in cycle N therefore counts the transfers up to cycle N - 2.

The registers are listed below. Addresses are word addresses.

======= ============== ==== ===========================================================
Address Name           Type Fields
======= ============== ==== ===========================================================
0x000   CTRL           RW   0: ENV_VALID
0x001   STATUS         RO   0: load active, 1: queries in flight, 2: reset pipeline
                            active (never read as 1), 3: load refused (sticky,
                            cleared by a write of 1 to bit 3 of STATUS)
0x002   LOAD_CMD       RW   1:0 memory (0 node pairs, 1 triangles, 2 library, 3 none),
                            11:2 base entry, 22:12 beat count (1..1024); a write
                            starts a load
0x003   ENV_ROOT       RW   9:0 root node-pair entry
0x004   LINK_PRESENT   RW   7:0 one bit a link
0x010   QUERIES        RO   queries accepted
0x011   RESULTS        RO   results delivered
0x012   COLLISIONS     RO   results with the collide bit
0x013   NODE_TESTS     RO   node-pair tests, all lanes
0x014   TRI_TESTS      RO   triangle-pair tests, all lanes
0x015   CYCLES         RO   cycles since reset, 0 in cycle E + 2 (section 6), so a
                            read whose access is in cycle A returns A - E - 2
0x016   FETCH_RT_MAX   RO   5:0 longest environment fetch round trip reported by any
                            lane since reset or since the last write to this address,
                            in cycles, saturating at 63; a write clears it
0x0FF   ID             RO   0x46430001
======= ============== ==== ===========================================================

Counters are 32 bits and wrap. They and CTRL, LOAD_CMD, ENV_ROOT and
LINK_PRESENT clear to 0 at reset.

A base entry plus beat count beyond the memory's size wraps inside the memory
(1024 entries for node pairs and triangles, 512 for the library).

6 Reset
=======

``rst_n`` low for at least 16 cycles resets the block (the design
specification, section 8.5, derives the length). The reset clears every
control register of the top and of the lanes: the port handshakes, dispatch,
result merge, request stations, match, bank pipelines, the count of beats
still owed, CTRL, LOAD_CMD, ENV_ROOT, LINK_PRESENT and every counter. Every query
in flight is dropped without a result, and a load in progress ends. The
contents of every SRAM are kept, so a mesh whose load was cut must be loaded
again before ENV_VALID is set.

The handshakes that accept a transfer (``query_ready``, ``load_ready`` and
``reg_ack``) are cleared by ``rst_n`` at the pin itself, so no port takes a
query, a beat or an access that the reset would then drop. ``result_valid``
only offers a result and is cleared from the first reset stage, one cycle
later. Every handshake output stays low until the reset pipeline is over.

The behaviour at each port is listed below. Cycle R is the first cycle in
which ``rst_n`` is low at the pin, and cycle E the first in which it is high
again.

=============== ===================================================================
Port            Behaviour at the reset
=============== ===================================================================
query           ``query_ready`` is low from cycle R + 1, so the last query can be
                taken in cycle R. A query taken in cycle R or before and not
                answered by cycle R + 1 is dropped without a result.
result          ``result_valid`` is low from cycle R + 2. A result taken in cycle
                R + 1 or before counts as delivered, and results not yet taken
                are dropped.
mesh load       ``load_ready`` is low from cycle R + 1. Every beat taken, the last
                in cycle R, is written.
register        ``reg_ack`` is low from cycle R + 1. An access acknowledged in
                cycle R or before is complete, and one not acknowledged by then
                gets no acknowledge. Registers written before the reset return
                to their reset values.
after release   The first register access takes place in cycle E + 5, and
                ``query_ready`` can first be high in cycle E + 6 if that access
                sets ENV_VALID.
stale request   ``reg_req`` high at the pin in cycle E belongs to a cut access and
                is not served until it has been low for a cycle. A ``reg_req``
                that rises in cycle E + 1 or later is served.
=============== ===================================================================

7 Ordering and conflicts
========================

Where requests meet on one address or resource, the outcome is as listed
below.

======================================== ==========================================================
Case                                     Outcome
======================================== ==========================================================
two lanes fetch from one bank            one lane is granted per bank and cycle. The bank is
                                         offered to the first asking lane in its own rotating lane
                                         order, which moves every 8 cycles. A lane offered several
                                         banks takes one, in a rotating bank order that moves every
                                         cycle, and a bank whose offer is not taken is idle in that
                                         cycle. The other request waits in its station. The oldest
                                         waiting request of a lane for one bank is granted within
                                         32 cycles, whatever the other lanes ask, unless a load
                                         write takes the bank. Both get their data, 3 cycles after
                                         their grant. The order between lanes is free.
one lane, several requests for one bank  granted in the order in which they entered the station
one lane, requests for several banks     at most one is granted a cycle, in a free order, and the
                                         data returns by tag
two lanes fetch from one library bank    each library bank grants one lane a cycle, in a rotating
                                         lane order that moves every cycle, so the oldest waiting
                                         request of a lane for one library bank is granted within 4
                                         cycles. A lane can be granted both library banks in one
                                         cycle. Returns come in any order, each with its entry
                                         offset.
load write and lane fetch at one bank    the write has the bank. No lane is granted that bank in
                                         the cycle after the beat is taken at the port, and the
                                         fetch is granted later and reads the entry as written.
                                         Only fetches of an answered query (whose data the lane
                                         discards) can meet a write, because a load runs only while
                                         ENV_VALID is clear and no query is unanswered.
LOAD_CMD while a load is under way       refused: the load under way goes on unchanged and STATUS
                                         bit 3 is set
register write and read of one register  never in one cycle, because the port serves one access at
                                         a time. A read after a write returns the written value. A
                                         write of FETCH_RT_MAX clears it and wins over a round trip
                                         reported in the same cycle.
register write during a query            ENV_ROOT and LINK_PRESENT are read when a lane takes its
                                         query. A query taken at the port in or after the first
                                         cycle of the write's ``reg_ack`` uses the new value, and
                                         one taken earlier may use either value. A write of CTRL
                                         takes effect at the query and load ports in the cycle
                                         after the access, and clearing ENV_VALID stops new queries
                                         only.
register write during a load             takes effect. ENV_VALID must not be set by software until
                                         the load ends, or queries see a partial mesh.
query offered while every lane is busy   the block takes one query and then holds ``query_ready``
                                         low until that query is offered to a lane (section 2.1).
                                         No query is lost or taken twice.
results of several lanes in one cycle    one result a cycle at most enters the result port, in
                                         rotating lane order. The others wait in their lanes. The
                                         order is free and none is lost.
hit with fetches in flight               returns of the finished query are discarded by tag, and
                                         the next query is never answered from them
reset during any of these                every waiting or granted fetch, waiting query, held result
                                         and load beat is cleared as in section 6. No fetch issued
                                         before the reset returns to a lane after it, because the
                                         stations, the match and the bank pipelines are cleared and
                                         not drained.
======================================== ==========================================================

8 Lane ports
============

Every lane output comes straight from a flip-flop and every lane input goes
straight to one.

====================== ===== ====== ===================================================
Port                   Dir   Width  Function
====================== ===== ====== ===================================================
clk                    in    1      clock
rst_n                  in    1      registered reset from the top
scan_en                in    1      scan shift enable
scan_in                in    4      scan chain inputs
scan_out               out   4      scan chain outputs
query_valid            in    1      query from dispatch
query_ready            out   1      lane can take a query
query_data             in    256    query (section 2)
result_valid           out   1      result offered
result_ready           in    1      result taken
result_data            out   64     result (section 3)
env_req_valid          out   1      environment fetch
env_req_addr           out   11     bit 10: 0 node pair, 1 triangle; bits 9:0 entry
env_req_tag            out   4      tag
env_req_credit         in    1      one station credit returned
env_rsp_next_valid     in    1      environment data follows in the next cycle
env_rsp_next_tag       in    4      the tag that comes with it
env_rsp_valid          in    1      environment data
env_rsp_tag            in    4      its tag
env_rsp_data           in    256    its entry
lib_req_valid          out   1      library fetch
lib_req_addr           out   9      library entry
lib_req_credit         in    1      one library credit returned
lib_rsp_valid          in    2      library data for this lane, one bit a bank
lib_rsp_tag0           in    6      entry offset on bank 0's bus
lib_rsp_tag1           in    6      entry offset on bank 1's bus
lib_rsp_data0          in    256    bank 0's bus
lib_rsp_data1          in    256    bank 1's bus
cfg_env_root           in    10     ENV_ROOT, as held in the cycle before a query's
                                    transfer
cfg_link_present       in    8      LINK_PRESENT, as held in the cycle before a query's
                                    transfer
stat_node_test         out   1      one node-pair test this cycle
stat_tri_test          out   1      one triangle-pair test ended this cycle
stat_fetch_rt_valid    out   1      an environment fetch returned
stat_fetch_rt          out   6      its round trip, from the cycle of its request at the
                                    lane port to the cycle of its data in the lane's
                                    input register, saturating at 63
====================== ===== ====== ===================================================

A lane issues no request without a credit. It has 8 environment and 4 library
credits after reset.

``env_rsp_next_valid`` is high in a cycle exactly when ``env_rsp_valid`` is
high in the next cycle, and ``env_rsp_next_tag`` then equals the
``env_rsp_tag`` of that cycle. The lane uses them to read the posed link node
one cycle ahead of the data.

The dispatch and the result merge rely on the two lane handshake rules listed
below. Each holds from the third cycle after the lane's reset ends, and each
is checked by an assertion at the top.

=================== ==============================================================
Signal              Rule
=================== ==============================================================
``query_ready``     a register that does not depend on ``query_valid`` in the same
                    cycle. Once high, it stays high until a query is transferred,
                    and it is low in the cycle after a transfer.
``result_valid``    a register. Once high, it stays high with ``result_data``
                    unchanged until the result is transferred, and it is low in
                    the cycle after a transfer.
=================== ==============================================================
