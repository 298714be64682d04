.. ==================================================================
.. specification.rst  Fenugreek-CDU design specification
.. ==================================================================

==========================================
Fenugreek-CDU collision-detection unit
==========================================

1 Design
========

Fenugreek-CDU answers collide or free for one posed robot link against a
static workcell mesh. It is a 4:1 strip in ASAP7 between the planner CPU
cluster (south) and the NoC and memory-controller row (north), on one clock
``clk`` of 938 ps (1.066 GHz). Four copies of one hardened lane partition
(``cdu_lane``) do the geometry. The top level (``fenugreek_cdu``) holds the ten
shared memory banks, the lane-to-bank crossbar, query dispatch, result merge,
the mesh load path and the register port.

A query carries a rotation, a translation, a link number and a query ID. The
lane that takes it reads the link's vertices and triangles from the shared
library, poses them, computes each posed triangle's plane, and refits the
link's box hierarchy into the free half of its double-buffered local copy. It
then walks the environment hierarchy and the link hierarchy together from a
pair stack. Each node pair gets four axis-aligned box tests, each leaf pair a
triangle-triangle test on a shared multiplier pool, and the walk stops at the
first hit.

The port-level behaviour, the register map and the outcome of every conflict
are given in the interface specification (``doc/interface.rst``). This
document gives the arithmetic, the memory images, the units, the floorplan,
the clocking and the budgets.

2 Numbers and geometry
======================

2.1 Formats
-----------

The following formats are used throughout. All are two's complement.

============== ====== ==========================================================
Quantity       Bits   Meaning
============== ====== ==========================================================
coordinate     16     integer, environment within -16384..16384, posed link
                      within -32768..32767
link vertex    16     integer, within -8192..8192 of the link origin
rotation       16     Q1.14, row-major r00 r01 r02 r10 .. r22
translation    16     integer
difference     17     exact difference of two coordinates
product        34     exact product of two 17-bit operands
normal         17     rounded plane normal, plus one exact flag
box            6x16   min x, min y, min z, max x, max y, max z
============== ====== ==========================================================

A vector of three coordinates is packed x in bits 15:0, y in 31:16 and z in
47:32.

2.2 Posing
----------

A link vertex ``v`` is posed by the query's rotation ``R`` and translation
``t``, one axis at a time, with an 18-bit intermediate:

.. code-block:: text

   acc_k = R_k0*v_0 + R_k1*v_1 + R_k2*v_2          (exact, 35 bits)
   p_k   = t_k + ((acc_k + 8192) >>> 14)           (round half up, 18 bits)

``>>>`` is an arithmetic shift (floor). If any ``p_k`` of any of the link's 24
vertices lies outside -32768..32767, the query is out of range. It is then
answered collide with the out-of-range status and is not walked, because a
wrapped coordinate can move a link away from an obstacle that it touches.

Posing costs 9 products per vertex.

2.3 Planes
----------

The plane of a triangle ``(A, B, C)`` is taken from the exact cross product of
two 17-bit edge differences:

.. code-block:: text

   u = B - A,  w = C - A                       (17 bits each)
   c = u x w                                   (6 products, 35 bits each)
   m = max(|c_x|, |c_y|, |c_z|)
   s = max(0, bitlength(m) - 16)
   n_k = c_k >>> s                             (17 bits, -65536..65535)
   exact = (s == 0)

``bitlength(m)`` is the number of bits of the unsigned value ``m`` (0 for 0).
The environment triangles carry ``n`` and ``exact`` in their memory image,
written by the mesh builder with this formula. The lane computes the same for
each posed link triangle, which costs 6 products.

2.4 Sign test
-------------

Every decision of the triangle test is the sign of a dot product
``S = u . n``, where ``u`` is a 17-bit difference vector and ``n`` a rounded
normal (3 products, 36-bit sum). Because ``n`` lost up to ``s`` low bits, the
true value ``2^s*S + R`` differs from ``2^s*S`` by ``|R| < 3*2^16*2^s``. The
sign test therefore answers:

============================== ========
Condition                      Result
============================== ========
exact and S > 0                +1
exact and S < 0                -1
exact and S = 0                0
not exact and S >= 196608      +1
not exact and S <= -196608     -1
not exact, otherwise           0
============================== ========

196608 is ``3*2^16``. A result of 0 means that the side is not decided. It is
treated as touching, so that no colliding pair is answered free.

2.5 Box test
------------

Two boxes overlap when, on each axis, ``a.min <= b.max`` and
``b.min <= a.max``. Touching boxes overlap. An empty box (every min 32767,
every max -32768) overlaps nothing.

2.6 Triangle test
-----------------

The test takes an environment triangle ``P = (p1, q1, r1)`` with normal
``nP`` and a posed link triangle ``Q = (p2, q2, r2)`` with normal ``nQ``. It
follows the canonical form of Guigue and Devillers ("Faster triangle-triangle
intersection tests", 2003, section 3), with every orientation replaced by the
sign test of section 2.4. Its steps are:

1. Sides of the link vertices against the plane of ``P``:
   ``dp2, dq2, dr2 = sign((v - p1) . nP)`` for ``v = p2, q2, r2`` (9 products).
   If all three are +1, or all are -1, the pair misses.
2. Sides of the environment vertices against the plane of ``Q``:
   ``dp1, dq1, dr1 = sign((v - p2) . nQ)`` for ``v = p1, q1, r1`` (9 products).
   If all three are +1, or all are -1, the pair misses.
3. If all six signs are 0, the coplanar branch (section 2.7) decides.
4. Otherwise, if any of the six signs is 0, the pair hits.
5. Otherwise the vertices are permuted into canonical form, using the branches
   of the reference's ``tri_tri_overlap_test_3d`` and ``TRI_TRI_3D`` in which
   no sign is 0. This gives the call ``CHECK_MIN_MAX(a1, b1, c1, a2, b2, c2)``.
6. ``CHECK_MIN_MAX`` makes two tests, each a cross product of 17-bit
   differences rounded as in section 2.3 (6 products) and a sign test (3
   products):

   * ``n = (a2 - b1) x (a1 - b1)``, then ``sign((b2 - b1) . n)``. If +1, the
     pair misses.
   * ``n = (a2 - a1) x (c1 - a1)``, then ``sign((c2 - a1) . n)``. If +1, the
     pair misses.
   * Otherwise the pair hits.

The permutations of step 5 are listed in full below, as (T1 order, T2 order)
after steps 1 and 2, for every case in which no sign is 0. Here ``dp1`` is the
side of ``p1``, and so on.

============================ =========================
Signs of (dp1, dq1, dr1)     Call TRI_TRI_3D with
============================ =========================
(+, +, -)                    (r1,p1,q1), (p2,r2,q2)
(+, -, +)                    (q1,r1,p1), (p2,r2,q2)
(+, -, -)                    (p1,q1,r1), (p2,q2,r2)
(-, -, +)                    (r1,p1,q1), (p2,q2,r2)
(-, +, -)                    (q1,r1,p1), (p2,q2,r2)
(-, +, +)                    (p1,q1,r1), (p2,r2,q2)
============================ =========================

The second triangle's signs follow its order, so ``(p2,r2,q2)`` takes
``(dp2, dr2, dq2)``. Inside ``TRI_TRI_3D(a1,b1,c1, a2,b2,c2)`` with signs
``(da, db, dc)`` of ``a2, b2, c2``:

============================ ======================================
Signs of (da, db, dc)        CHECK_MIN_MAX with
============================ ======================================
(+, +, -)                    (a1,c1,b1), (c2,a2,b2)
(+, -, +)                    (a1,c1,b1), (b2,c2,a2)
(+, -, -)                    (a1,b1,c1), (a2,b2,c2)
(-, -, +)                    (a1,b1,c1), (c2,a2,b2)
(-, +, -)                    (a1,b1,c1), (b2,c2,a2)
(-, +, +)                    (a1,c1,b1), (a2,b2,c2)
============================ ======================================

A general pair costs 36 products. Steps 1 and 2 end most pairs early, after
9 or 18.

2.7 Coplanar branch
-------------------

Both triangles are projected on the plane that drops axis ``k``, the axis of
the largest ``|nP_k|`` (the lowest index on a tie). The two remaining axes, in
increasing order, are called ``u`` and ``v``. With
``orient2d(a, b, c) = (b-a)_u*(c-a)_v - (b-a)_v*(c-a)_u`` (2 products, exact),
the branch computes 18 values:

* ``o1[j][i] = orient2d(P_j, P_j+1, Q_i)`` for each edge ``j`` of ``P`` and
  vertex ``i`` of ``Q``,
* ``o2[j][i] = orient2d(Q_j, Q_j+1, P_i)`` for each edge ``j`` of ``Q`` and
  vertex ``i`` of ``P``,

with indices modulo 3 and ``P_0, P_1, P_2 = p1, q1, r1``. The pair hits if any
of the following holds, and misses otherwise:

* a vertex ``Q_i`` is inside or on ``P``: ``o1[0][i], o1[1][i], o1[2][i]`` are
  all >= 0 or all <= 0,
* a vertex ``P_i`` is inside or on ``Q``, likewise with ``o2``,
* an edge ``j`` of ``P`` and an edge ``m`` of ``Q`` meet:
  ``sign(o1[j][m])*sign(o1[j][m+1]) <= 0`` and
  ``sign(o2[m][j])*sign(o2[m][j+1]) <= 0``.

Collinear edges therefore always meet, which errs towards collide. The branch
costs 36 products.

2.8 Correctness bound
---------------------

Every rounding in sections 2.4 to 2.7 turns an undecided sign into a hit, so a
pair of posed fixed-point triangles that intersect is never answered free. The
reference model checks each free answer that it gives against exact integer
arithmetic on the same posed triangles. A free pair can be answered collide
when the triangles lie within a few units of each other, or when one of them
is so small that its normal is exact and zero.

3 Memories
==========

3.1 Macros
----------

All 22 macros are the platform's fakeram models behind the wrappers
``cdu_sram_256x256``, ``cdu_sram_64x256`` and ``cdu_sram_256x32``. Each has one
read-write port. A read returns the old word in the next cycle, and the read
output is used only in the cycle after a read. Their Liberty has a typical
view alone, so every figure that involves them is an estimate with the 10%
derate that sign-off applies to such views.

============================= ================= ===== ===== =============================================
Memory                        Macro             Count Level Address
============================= ================= ===== ===== =============================================
environment node pairs        fakeram7_256x256  4     top   entry n (0..1023) in bank n[1:0], row n[9:2]
environment triangles         fakeram7_256x256  4     top   triangle t (0..1023) in bank t[1:0], row t[9:2]
link library                  fakeram7_256x256  2     top   entry e (0..511) in bank e[0], row e[8:1]
posed link nodes              fakeram7_64x256   1     lane  row h*32 + n, node n (0..30), half h
posed link triangles          fakeram7_64x256   1     lane  row h*32 + j, triangle j (0..31), half h
pair stack spill              fakeram7_256x32   1     lane  stack entries below the register cache
============================= ================= ===== ===== =============================================

3.2 Environment node-pair entry
-------------------------------

The environment hierarchy is a complete binary tree over ``2^D`` leaves
(``1 <= D <= 10``). Each internal node has one entry, which holds the boxes of
both children. The mesh builder pads the triangle list with empty leaves, whose
box is empty. Both children of a node are leaves, or both are internal.

============ ============================================================
Bits         Field
============ ============================================================
95:0         box of child 0
191:96       box of child 1
201:192      index of child 0 (node-pair entry, or triangle if leaf)
211:202      index of child 1
212          leaf: both children are triangles
255:213      zero
============ ============================================================

The root's entry number is set in the ENV_ROOT register.

3.3 Environment triangle entry
------------------------------

============ ============================================================
Bits         Field
============ ============================================================
47:0         vertex p1
95:48        vertex q1
143:96       vertex r1
160:144      normal x (17 bits)
177:161      normal y
194:178      normal z
195          exact flag
255:196      zero
============ ============================================================

The mesh builder refuses zero-area triangles.

3.4 Link library
----------------

Link ``k`` (0..7) occupies library entries ``64k`` to ``64k+63``.

============ ============================================================
Offset       Contents
============ ============================================================
0..23        vertex i, bits 47:0; bits 255:48 zero
24..31       unused, never read
32..63       triangle j = offset - 32: vertex indices i0 (4:0),
             i1 (9:5), i2 (14:10); bits 255:15 zero
============ ============================================================

The link hierarchy is implicit. Node ``n`` (0..62) is in heap order: the
children of internal node ``n`` (0..30) are ``2n+1`` and ``2n+2``, and node
``m`` (31..62) is the leaf of triangle ``m - 31``. A leaf's box is the box of
its posed triangle's vertices, and an internal node's box is the union of its
children's.

3.5 Posed link entries
----------------------

A posed node entry (row ``h*32 + n``) holds the box of child ``2n+1`` in bits
95:0 and of child ``2n+2`` in bits 191:96. A posed triangle entry (row
``h*32 + j``) has the layout of an environment triangle entry, with the posed
vertices and the normal of section 2.3.

4 Lane
======

4.1 Units
---------

The lane's units are listed below, hardest first.

================= ======================= =====================================================
Unit              Module                  Function
================= ======================= =====================================================
walk engine       ``cdu_walk``            pair stack, environment fetch with 16 tags, four box
                                          tests per cycle, push of overlapping child pairs,
                                          triangle queue
stack             ``cdu_pair_stack``      register cache of the stack top, spilling to the
                                          256x32 SRAM
multiplier pool   ``cdu_mul_pool``        ``MULTIPLIERS`` signed 17x17 multipliers, two stages,
                                          the tester first
triangle tester   ``cdu_tri_tester``      sections 2.6 and 2.7, early exit after steps 1 and 2
transform engine  ``cdu_transform``       library fetch, posing, planes, refit, posed writes
query and result  ``cdu_query_result``    query skid register, buffer swap, result register
wrappers          ``cdu_sram_64x256``,    macros and the clock gate
                  ``cdu_sram_256x32``,
                  ``cdu_clock_gate``
================= ======================= =====================================================

4.2 Walk
--------

A stack entry is 16 bits: a kind bit (0 node pair, 1 triangle pair), then for a
node pair the environment entry (10 bits) and the link node (5 bits, 0..30),
and for a triangle pair the environment triangle (10 bits) and the link
triangle (5 bits).

=========== ==========================================
Bits        Field
=========== ==========================================
15          kind
14:5        environment entry or triangle
4:0         link node or link triangle
=========== ==========================================

A query starts with the node pair (ENV_ROOT, 0). A popped node pair fetches its
environment entry, and when the data returns, the link entry of the walked
half is read from the posed node macro. The four box tests of child ``i`` of
the environment entry against child ``j`` of the link node then decide the
pushes. With ``E`` the entry's leaf bit and ``L`` true for link nodes 15..30:

=============== ========================================================================
Case            Pushed
=============== ========================================================================
not E, not L    node pair (child i, 2l+1+j) for each overlapping (i, j)
not E, L        node pair (child i, l) for each i whose box overlaps either link child
E, not L        node pair (e, 2l+1+j) for each j whose box overlaps either environment child
E, L            triangle pair (child i, 2l+1+j-31) for each overlapping (i, j)
=============== ========================================================================

Pushes within one cycle are made in order of ``(i, j)``: (0,0), (0,1), (1,0),
(1,1), so that the last one is popped first. A triangle pair goes to the
triangle queue (4 entries) when it has room, and otherwise onto the stack. A
triangle pair popped from the stack goes to the triangle queue.

The walk ends free when the stack, the triangle queue and the tester are empty
and no node fetch is outstanding. It ends collide at the first hit. Each node
pair whose environment data returns counts as one node-pair test.

The box-test stage never stalls. A node fetch is issued only while four stack
slots are free for each node fetch outstanding, itself included. Of the 16
tags and 8 station credits, one tag and one credit are kept for the triangle
tester, which has at most one fetch outstanding. Tags are freed only when their
data returns. At a hit, the tags still outstanding are marked to be discarded,
and the stack, the triangle queue and the tester are flushed. The transform is
not.

4.3 Stack depth
---------------

The environment hierarchy is at most 10 levels deep, since it holds at most
1024 triangles, and the link hierarchy is 5 levels deep. A pop descends at least
one of the two, so a path from the root is at most 15 pops long. Each pop leaves
at most three siblings on the stack, and each of the at most 15 outstanding node
fetches can add four entries when it returns. The stack therefore never holds
more than 15*3 + 15*4 + 4 = 109 entries, against its 256 spill entries and its
register cache. The reservation rule can therefore always issue the fetch of
the top node pair, and the walk cannot stop with a node pair on the stack that
it may not fetch.

4.4 Transform
-------------

When a query is taken, the transform reads the link's 24 vertices, poses them,
then reads the 32 triangles, computes each plane, writes each posed triangle,
and refits the 31 node entries bottom-up. It writes only the half that the
walk does not use, and only in cycles in which the walk or the tester does not
read that macro. The library returns carry the entry's offset (6 bits), so the
lane places each word whatever the order of return. The transform uses the
multiplier pool in cycles that the tester leaves free.

A lane holds one query in walk and one in transform. The halves swap when the
walk has ended and the next transform is complete.

4.5 Product budget
------------------

================================= =============== ==============
Work                              Products        Cycles at 6
================================= =============== ==============
pose 24 vertices                  216             36
planes of 32 triangles            192             32
triangle pair, general            36              6
triangle pair, early exit         9 or 18         2 or 3
triangle pair, coplanar           36 more         6 more
================================= =============== ==============

4.6 Unit interfaces
-------------------

The walk engine owns the environment fetch port, the tags and the triangle
queue. The tester and the transform connect to it, to the pool and to the
posed macros through the signals below (``cdu_lane`` joins them). ``M`` is
``MULTIPLIERS``. Operands are packed, multiplier ``i`` in bits
``17*i +: 17`` and its product in ``34*i +: 34``.

====================================== ====== =========== ===========================================
Signal                                 Width  From        Function
====================================== ====== =========== ===========================================
tq_valid, tq_ready                     1      walk/tester triangle pair offered, taken
tq_env_tri, tq_link_tri                10, 5  walk        the pair
tf_valid, tf_ready                     1      tester/walk triangle fetch request, accepted
tf_entry                               10     tester      environment triangle
tf_rsp_valid, tf_rsp_data              1, 256 walk        its data, one cycle after the lane's input
                                                          register
tester_idle                            1      tester      no pair held, no fetch outstanding
hit_valid                              1      tester      the pair hits (one-cycle pulse)
hit_env_tri, hit_link_tri              10, 5  tester      the pair
tri_done                               1      tester      one pair finished (stat_tri_test)
flush                                  1      walk        drop the held pair; a fetch in flight is
                                                          discarded on return
ptri_rd_en, ptri_rd_row                1, 6   tester      posed triangle read, data next cycle
ptri_rd_data                           256    macro       read data
pool_t_req, pool_t_a, pool_t_b         1,17M  tester      operands, always accepted
pool_x_req, pool_x_a, pool_x_b         1,17M  transform   operands, accepted when pool_x_grant
pool_x_grant                           1      pool        pool_x_req and not pool_t_req
pool_t_valid, pool_x_valid, pool_p     1,1,34M pool       products, two cycles after acceptance
walk_half                              1      query unit  half of the posed macros that the walk uses
xf_start                               1      query unit  start a transform
xf_rotation, xf_translation            144,48 query unit  the query's pose, held while xf_busy
xf_link, xf_half                       3, 1   query unit  link number, half to write
xf_busy, xf_out_of_range               1, 1   transform   running; some posed vertex out of range
pnode_wr_en, pnode_wr_row, _data       1,6,256 transform  posed node write request
pnode_wr_grant                         1      lane        the walk does not read the node macro
ptri_wr_en, ptri_wr_row, _data         1,6,256 transform  posed triangle write request
ptri_wr_grant                          1      lane        the tester does not read the triangle macro
====================================== ====== =========== ===========================================

5 Top level
===========

5.1 Environment fetch
---------------------

A request leaves the lane's output register and its data reaches that lane's
input register five cycles later when no other request contends.

======= =============================== ================================ ==============================================
Cycle   From                            To                               Work
======= =============================== ================================ ==============================================
1       lane request register           request station                  wire, over the neighbouring lane for end lanes
2       request station                 grant register at the bank       match, at most one grant per lane and per bank
3       grant register                  SRAM inputs                      hold buffering only
4       SRAM                            bank read register               SRAM access
5       bank read register              lane input register              AND-OR return select, wire to the lane
======= =============================== ================================ ==============================================

Each lane has an 8-entry request station at the top and 8 credits. A credit
goes back to the lane (``env_req_credit``) in the cycle in which its entry is
granted. Any waiting entry can be matched. Returns can come back out of order
under contention, and the lane matches them by tag. A load write takes its
bank for one cycle, and no lane is granted that bank in that cycle.

The library path is the same pipeline with a 4-entry station and 4 credits
per lane, one match and one return bus for each library bank, broadcast to all
four lanes with a one-hot valid and the entry's 6-bit offset.

6 Clocks, reset and test
========================

There is one clock, ``clk``, from the west edge, and two timing modes.

====== ============ ======== ==============================
Mode   Period       scan_en  Purpose
====== ============ ======== ==============================
func   0.938 ns     0        function, at-speed capture
shift  10 ns        1        scan shift at 100 MHz
====== ============ ======== ==============================

The reset ``rst_n`` is synchronous and active low. It is registered twice next
to its west-edge pin, once more in the top near each lane, and once inside each
lane, so the lane's logic sees it four cycles after the pin. The minimum reset
length is 16 cycles, which covers the four-stage reset pipeline, the eight
cycles needed to drain the longest fetch pipeline and station, and margin. The
SRAM contents are kept across a reset.

Every flip-flop is scanned. Each lane has 4 chains and the top 4 of its own,
so the top has 20 chains. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``cdu_clock_gate``, with their test enable on ``scan_en``.
