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
holds valid and its data until the transfer. Every top pin has its register
next to it, so each input is seen one cycle after the pin and each output
changes one cycle after the logic decides it.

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

``query_ready`` is high only while the ENV_VALID bit is set, the reset and
its pipeline are over, and a lane or the dispatch register can take a query.
A query is given to a free lane. Which lane takes it is free.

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
fields 0 and 0 node-pair tests, and is not walked. An out-of-range query is answered collide with bit 17, the hit fields
0 and 0 node-pair tests. A query that collides reports the first hit that its
lane found. Any pair that the reference model counts as a hit may be reported.
For a free answer the node-pair count is exact. For a collide answer it
depends on the order of the returns.

4 Mesh load
===========

A load is started by a write to LOAD_CMD. The port then takes exactly the
stated number of beats, and each beat writes one entry of the selected memory,
starting at the base entry.

``load_ready`` is high only while a load is active, beats remain, the reset
and its pipeline are over, ENV_VALID is clear and no accepted query is still
unanswered. A write to LOAD_CMD while ENV_VALID is set or a query is
unanswered is refused: the load does not start and STATUS bit 3 is set.
Software therefore clears ENV_VALID, waits for the answers, loads, and sets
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
0x015   CYCLES         RO   cycles since reset
0x016   FETCH_RT_MAX   RO   5:0 longest environment fetch round trip reported by any
                            lane since reset or since the last write to this address,
                            in cycles; a write clears it
0x0FF   ID             RO   0x46430001
======= ============== ==== ===========================================================

Counters are 32 bits and wrap. They and CTRL, LOAD_CMD, ENV_ROOT and
LINK_PRESENT clear to 0 at reset.

A base entry plus beat count beyond the memory's size wraps inside the memory
(1024 entries for node pairs and triangles, 512 for the library).

6 Reset
=======

``rst_n`` low for at least 16 cycles resets the block. A reset ends any load
in progress, clears ENV_VALID and every counter and register, drops every
query in flight without a result, and keeps the SRAM contents. While the reset
or its pipeline is active, ``query_ready``, ``load_ready``, ``reg_ack`` and
``result_valid`` are low. The first cycle in which the block can accept a
transfer is the fifth after ``rst_n`` is seen high at the pin register.

7 Ordering and conflicts
========================

Where requests meet on one address or resource, the outcome is as follows.

=============================================== ==================================================
Case                                            Outcome
=============================================== ==================================================
two lanes fetch from one bank in one cycle      one is granted, the other waits in its station;
                                                the order between lanes is free; both get their
                                                data
a lane has requests for two banks               at most one is granted a cycle, any waiting entry
                                                can be taken first, data returns by tag
a load write and a lane read at one bank        cannot meet: loads are refused while queries run
four lanes have results in one cycle            one result a cycle leaves the port; the order is
                                                free; none is lost
register write during a load                    takes effect; a write to LOAD_CMD during a load
                                                is refused (STATUS bit 3); ENV_VALID may not be
                                                set by software until the load ends, or queries
                                                see a partial mesh
register write during a query                   ENV_ROOT and LINK_PRESENT are read when a lane
                                                takes a query, so a change applies to later
                                                queries; clearing ENV_VALID stops new queries
                                                only
reset during a query, load or register access   the transfer in progress is dropped, no result
                                                or acknowledge follows, see section 6
a hit with fetches in flight                    returns of the finished query are discarded by
                                                tag; the next query is never answered from them
two library requests of one lane                returns may come in any order, each with its
                                                entry offset
=============================================== ==================================================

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
cfg_env_root           in    10     ENV_ROOT
cfg_link_present       in    8      LINK_PRESENT
stat_node_test         out   1      one node-pair test this cycle
stat_tri_test          out   1      one triangle-pair test ended this cycle
stat_fetch_rt_valid    out   1      an environment fetch returned
stat_fetch_rt          out   6      its round trip, from the cycle of its request at the
                                    lane port to the cycle of its data in the lane's
                                    input register
====================== ===== ====== ===================================================

A lane issues no request without a credit. It has 8 environment and 4 library
credits after reset.
