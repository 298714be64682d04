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
box            6x16   min x in bits 15:0, then min y, min z, max x, max y, and
                      max z in bits 95:80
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
every max -32768) overlaps nothing, with one exception. A padded leaf has the
empty box and child index 0, and against a link box that spans -32768 to 32767
on every axis the test passes. The pair with triangle 0 is then tested, which
can only turn a free answer into collide.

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

A query starts with the node pair (ENV_ROOT, 0) on the stack. In every cycle
one pair leaves the top of the stack. A triangle pair goes to the triangle
queue (4 entries). A node pair whose environment entry is held in the entry
cache, or is being fetched, goes to the local queue (4 entries). Any other node
pair is fetched, and its tag records the entry and the link node. When the
local queue is full, a pair whose entry is held stays on the stack until the
queue has room, because fetching the entry again would cost a crossbar grant,
and a pair whose entry is being fetched is fetched again. A pair can enter
the queue in the cycle in which a held pair leaves it. The oldest held pair of
the queue is tested first, and the pairs behind it keep their order.

The top sends the tag of each return one cycle ahead of its data
(``env_rsp_next_valid``, ``env_rsp_next_tag``). The lane registers it and, in
the next cycle, reads the link node of the walked half from the posed node
macro. In the cycle in which the environment data is in the lane's input
register, the four box tests of child ``i`` of the environment entry against
child ``j`` of the link node are made and their results are registered. In the
next cycle, the decision stage, the overlapping child pairs are pushed and the
pop of that cycle takes the last of them. The fetch of a child therefore
leaves the lane's request register two cycles after its parent's data
arrived, seven cycles after the parent's request without contention. With
``E`` the entry's leaf bit and ``L`` true for link nodes 15..30, the pushes are
as follows.

=============== ========================================================================
Case            Pushed
=============== ========================================================================
not E, not L    node pair (child i, 2l+1+j) for each overlapping (i, j)
not E, L        node pair (child i, l) for each i whose box overlaps either link child
E, not L        node pair (e, 2l+1+j) for each j whose box overlaps either environment child
E, L            triangle pair (child i, 2l+1+j-31) for each overlapping (i, j)
=============== ========================================================================

Pushes within one cycle are made in order of ``(i, j)``: (0,0), (0,1), (1,0),
(1,1), so that the last one is popped first. A pair of the local queue is
tested in a cycle without a return. Its link node and the held copy of its
entry are both read in the cycle before, and the entry stays pinned in the
cache until the test. A pair that waits on a fetch becomes held
when that fetch returns. A posed node write of the transform takes the macro
ahead of a held pair, and a return always takes it first. A write also waits
in a cycle whose early tag reads nothing, such as the tester's.

The entry cache holds the 6 environment node-pair entries (bits 212:0) that
returned last. Every return of the running walk fills it, and an entry that is
already held is written in place. The oldest entry that no pair of the local
queue or of the test stage uses is replaced. These pairs use at most 4 entries,
so a return always finds an entry to replace, and the lane asserts this
(``victim_unpinned``). The cache is cleared at reset, at the start of every
walk and at a hit, and only returns of the running walk fill it. Its contents
therefore come from fetches of the running query, which cannot meet a mesh
load, because LOAD_CMD is refused while any query is unanswered (interface
specification, section 4).

The tag table is read with the early tag, and the entry, link node, issue
time and discard mark of a return are registered in the cycle before its data.
Every return must therefore follow its early tag, and the lane checks that
``env_rsp_valid`` in a cycle equals ``env_rsp_next_valid`` in the cycle before,
with the tag. A live return that did not start a test in its early cycle is
late. Its link node is read in its data cycle, and it is tested in the next
cycle while the lane's test data register keeps its data.

The walk ends free when the stack, the local queue, the test and decision
stages, the triangle queue and the tester are empty and no node fetch of the
walk is outstanding. It ends collide at the first hit. Each node pair tested,
from a return or from the cache, counts as one node-pair test.

The box-test and decision stages never stall. A test is pending for each node
fetch of the walk that is outstanding, each pair of the local queue, a late or
held pair in the test stage, and the pair in the decision stage. A fetch or an
entry to the local queue is made only while the stack has four free slots for
each pending test, the new one included. Of the 16 tags and 8 station credits,
one tag and one credit are kept for the triangle tester, which has at most one
fetch outstanding. A tester fetch is issued in the cycle after its request is
first seen, and no node pair is fetched in that cycle. Tags are freed only when
their data returns. At a hit, the tags still outstanding are marked to be
discarded, and the stack, both queues, the test and decision stages and the
entry cache are flushed. The transform is not.

4.3 Stack depth
---------------

The environment hierarchy is at most 10 levels deep, since it holds at most
1024 triangles, and the link hierarchy is 5 levels deep. A pop descends at
least one of the two, so a path from the root is at most 15 pops long, and each
pop leaves at most three siblings on the stack. Each of the at most 15 node
fetches outstanding and the 4 pairs of the local queue can add four entries
when tested, and a late or held pair in the test stage and the pair in the
decision stage four more each. The stack therefore never holds more than
15*3 + 19*4 + 2*4 = 129 entries, when its returns come back in order. Out-of-order
returns across banks can leave more siblings under later pushes, so this bound
is not proved (review finding N1).

The stack keeps its top in a 64-entry register cache of four banks, taken by
the low two bits of the slot, so the up to four pushes of a cycle, which go to
consecutive slots, each write a different bank. The walk never pops the stack
in a cycle with pushes, because the pop of that cycle takes the last push, and
the lane checks this (``push_with_pop``). The pushes of a cycle are therefore
placed above the top pointer without waiting for the pop decision. They are
registered and written to the cache in the next cycle, and the entry that ends
on top is read from that register until then. The top entry of the cache is
also kept in a register. In every cycle the entry below the top is read in
advance, with this cycle's writes and fill applied, and the pop only selects it
for that register. Entries spill to the 256-entry SRAM, one a cycle, while the
cache holds more than 8, and are filled back while it holds fewer than 4. A
fill takes only a slot that no pending test has reserved. The capacity of 320
entries is above the bound, so the reservation rule can always make the fetch
of the top node pair, and the walk cannot stop with a node pair on the stack
that it may not fetch.

4.4 Transform
-------------

When a query is taken, the transform reads the link's 24 vertices and then its
32 triangle words, with 4 library credits. The library returns carry the
entry's offset (6 bits), so the lane places each word whatever the order of
return. The transform uses the multiplier pool in cycles that the tester
leaves free, and writes only the half of the posed macros that the walk does
not use.

The 216 posing products are issued as one stream of ``MULTIPLIERS`` products a
cycle, so a cycle can end one vertex and begin the next, and each posed vertex
replaces its library word. Once all vertices are posed, the 192 plane
products are issued as a second stream in the same way. Two triangles have
their corners loaded at a time, so a cycle that ends one triangle can begin
the next, and at most one triangle ends in a cycle because the rounding of
the normal takes one triangle a cycle. Up to 8 triangles are held between
selection and the write of their posed triangle word, each with its normal
only. The corners of the next triangle to be written are read again from the
posed vertices one cycle ahead of its write, since these do not change until
the transform ends. The leaf boxes are taken from the corner registers in the
cycle after selection and wait in an 8-entry queue for the refit. Posing and
selection share two of the vertex store's read ports, and each pose product is
kept at 32 bits, because both of its factors have 16 bits. The refit takes the leaves in order.
A left child waits for its sibling, and a right child writes its parent's node
entry and carries the union one level up, so the 31 node entries are written
as they complete. Posed triangle writes use
cycles in which the tester does not read the triangle macro, and node writes
cycles in which the walk does not read the node macro.

The pool time of a transform is listed below. The node writes also need about
31 cycles without a walk read of the node macro, which sets the length when
the walk reads that macro in most cycles.

=============== =========== =========== ===========
Work            4 mult.     6 mult.     8 mult.
=============== =========== =========== ===========
pose            54          36          27
planes          48          32          32
total           102         68          59
=============== =========== =========== ===========

A lane holds one query in walk, one transformed query that waits for the
walk, and one in transform. A transformed query leaves the transform slot at
once, so the lane takes the next query and poses it while the previous walk
runs. Its planes and writes start only when the waiting query has started its
walk, because until then the free half holds that query's posed link. The
halves swap when the walk has ended and a transformed query waits.

4.5 Triangle tester schedule
----------------------------

The products of each kind of work are listed below. ``M`` is ``MULTIPLIERS``
and ``W`` the tester window of ceil(36/M) cycles.

================================= =============== ==============
Work                              Products        Cycles at 6
================================= =============== ==============
pose 24 vertices                  216             36
planes of 32 triangles            192             32
triangle pair, general            36              6
triangle pair, early exit         18              6
triangle pair, coplanar           36 more         12 more
================================= =============== ==============

The tester runs a fixed schedule in windows of ``W`` cycles. A window offers
``W*M`` product slots, numbered from lane 0 of its first cycle. Slots 0 to 17
carry the sides of steps 1 and 2, slots 18 to 23 the first cross product of
step 6, slots 24 to 26 its dot, slots 27 to 32 the second cross product and
slots 33 to 35 its dot. Any further slots stay idle. A pair enters stage 0 at
the start of a window and moves one stage on at the end of every window, and
one pair can enter in every window. It issues its sides in stage 0, its cross
products in the first stage in which its vertices are in canonical order,
and its dots in the first stage in which both rounded normals are ready. One cycle can
therefore carry the products of up to three pairs, and lanes that belong to
an empty stage or to a pair that has ended are idle.

A product returns three cycles after its slot, because the operands are
selected and subtracted in the cycle of the slot. Only the signs of a sum of
three products, or of an orientation compare, are registered, in the cycle in
which its last product returns. A sum whose products return in two cycles
keeps its partial sum until then, and the first product of a compare or of a
cross product component is held likewise. The sides are decided in the cycle
after the last side product returns, and the vertices are put in canonical
order one cycle after that. A rounded normal is ready four cycles after the
last slot of its cross product. The resulting schedule is given below, in
cycles from the start of a pair.

===== ===== ======= ============== ============ ========== ============== ======
M     W     W*M     sides decided  cross stage  dot stage  pair decided   stages
===== ===== ======= ============== ============ ========== ============== ======
4     9     36      8              1            2          30             4
5     8     40      7              1            2          27             4
6     6     36      6              1            2          21             4
7     6     42      6              1            2          21             4
8     5     40      6              2            3          23             5
===== ===== ======= ============== ============ ========== ============== ======

A pair that ends after its sides still holds its window, so the tester
starts at most one pair every ``W`` cycles whatever the mix of pairs. A pair
whose six signs are all 0 goes to a two-entry replay queue, which is served
ahead of the walk's pairs. It is read again and runs the coplanar branch in
two consecutive windows in stage 0, ``o1`` in the first and ``o2`` in the
second, and it is decided at the sides time of the second.

The tester holds the two environment triangles that it fetched last, and a
pair whose environment triangle is held needs no fetch. It fetches for the
oldest waiting pair, or else for the pair behind it, with at most one fetch
outstanding. A pair is committed three cycles before a window starts if its
environment triangle is held. Its posed link triangle is read in the next
cycle, and both are loaded into stage 0 in the last cycle of the window. The
held triangles are dropped at a flush and whenever the tester is idle, because
a new mesh can be loaded between two queries. A flush also empties both
queues and every stage, and a fetch in flight is discarded on return.

The tester rate is the mean number of cycles between the starts of
back-to-back general triangle pairs on one lane. A general pair reaches step 6
with no sign 0 and takes both tests of ``CHECK_MIN_MAX``. Two pairs are back
to back when the second is waiting, with its environment triangle held, when
the first starts. A pair starts in the first cycle of its window in stage 0,
which inside ``u_tester`` is a cycle with ``cycle[0]`` and ``stage_valid[0]``
high and ``stage_mode[0]`` at ``MODE_SIDES``. Every general pair is decided a
fixed number of cycles after its start (the table above) and pulses
``tri_done``, and ``stat_tri_test`` follows one cycle later. The intervals
between the ``stat_tri_test`` pulses of back-to-back general pairs therefore
equal the intervals between their starts, and the rate can be taken from
``TRI_TESTS`` and ``CYCLES`` on a case in which every pair is general. The
expected rate is ``W`` cycles, as listed below with the rate measured by the
testbench's ``general_pairs`` case.

===== =============== ============= ==========
M     Expected rate   Measured      Rate * M
===== =============== ============= ==========
4     9               9.005         36
5     8               8.003         40
6     6               6.013         36
7     6               6.013         42
8     5               5.323         40
===== =============== ============= ==========

The lane's goal of a rate times ``M`` of at most 32 is not met for any ``M``.
A general pair takes 36 products (section 2.6), so no schedule on ``M``
multipliers starts one in fewer than 36/M cycles on average. A pair whose
environment triangle is not held waits for its fetch, whose round trip is
about 7 cycles (section 5.1), so pairs with a new environment triangle each
are limited to one per fetch when ``W`` is shorter. This is seen at 8
multipliers.

4.6 Unit interfaces
-------------------

The walk engine owns the environment fetch port, the tags and the triangle
queue. The tester and the transform connect to it, to the pool and to the
posed macros through the signals below (``cdu_lane`` joins them). ``M`` is
``MULTIPLIERS``. Operands are packed, multiplier ``i`` in bits
``17*i +: 17`` and its product in ``34*i +: 34``.

====================================== ======= =========== ===========================================
Signal                                 Width   From        Function
====================================== ======= =========== ===========================================
tq_valid, tq_ready                     1       walk/tester triangle pair offered, taken
tq_env_tri, tq_link_tri                10, 5   walk        the pair
tf_valid, tf_ready                     1       tester/walk triangle fetch request, accepted
tf_entry                               10      tester      environment triangle
tf_rsp_valid, tf_rsp_data              1, 256  walk        its data, one cycle after the lane's input
                                                           register
tester_idle                            1       tester      no pair held or queued, no fetch outstanding
hit_valid                              1       tester      the pair hits (one-cycle pulse)
hit_env_tri, hit_link_tri              10, 5   tester      the pair
tri_done                               1       tester      one pair finished (stat_tri_test)
flush                                  1       walk        drop the held pair; a fetch in flight is
                                                           discarded on return
ptri_rd_en, ptri_rd_row                1, 6    tester      posed triangle read, data next cycle
ptri_rd_data                           256     macro       read data
pool_t_req, pool_t_a, pool_t_b         1,17M   tester      operands, always accepted
pool_x_req, pool_x_a, pool_x_b         1,17M   transform   operands, accepted when pool_x_grant
pool_x_grant                           1       pool        pool_x_req and not pool_t_req
pool_t_valid, pool_x_valid, pool_p     1,1,34M pool        products, two cycles after acceptance
walk_half                              1       query unit  half of the posed macros that the walk uses
xf_start                               1       query unit  start a transform
xf_rotation, xf_translation            144,48  query unit  the query's pose, held while xf_busy
xf_link, xf_half                       3, 1    query unit  link number, half to write
xf_half_free                           1       query unit  the half to write holds no waiting query
xf_busy, xf_out_of_range               1, 1    transform   running; some posed vertex out of range
node_rd_en, node_rd_row                1, 6    walk        posed node read, data next cycle
node_rd_data                           256     macro       read data
pnode_wr_en, pnode_wr_row, _data       1,6,256 transform   posed node write request, also seen by the
                                                           walk
pnode_wr_grant                         1       lane        the walk does not read the node macro
ptri_wr_en, ptri_wr_row, _data         1,6,256 transform   posed triangle write request
ptri_wr_grant                          1       lane        the tester does not read the triangle macro
====================================== ======= =========== ===========================================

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
goes back to the lane (``env_req_credit``) in the cycle after its entry is
granted. The oldest waiting entry for each bank can be matched, so entries for
different banks pass each other. Returns can come back out of order under
contention, and the lane matches them by tag. A load write takes its bank for
one cycle, and no lane is granted that bank in that cycle.

Each return's valid and tag also reach the lane one cycle ahead of its data,
on ``env_rsp_next_valid`` and ``env_rsp_next_tag``. They are taken from the
bank's access register, the stage before the read register, and cross to the
lane in cycle 4, beside the SRAM access, through an AND-OR select and a wire
like those of the data in cycle 5. They add no cycle to the fetch. The
read-select register has no reset of its own and follows the access register,
which the reset clears, so ``env_rsp_valid`` in cycle N + 1 equals
``env_rsp_next_valid`` in cycle N through a reset as well. A reset term on the
early select would put the reset tree into a path that crosses the strip.

The library path is the same pipeline with a 4-entry station and 4 credits
per lane, one match and one return bus for each library bank, broadcast to all
four lanes with a one-hot valid and the entry's 6-bit offset.

5.2 Dispatch and result merge
-----------------------------

No decision at the centre uses a lane output in the cycle in which it
arrives. The dispatch samples each lane's ``query_ready`` in a register at the
centre and offers a query to a lane only if that lane was ready two cycles
before and was offered nothing since. A lane's ``query_ready`` stays high
until a transfer, so every offer is taken in its own cycle. The result merge
samples each lane's ``result_valid`` in the same way and asks a lane for its
result only if that lane was valid two cycles before and was not asked since,
so every ask takes a result and the ask register alone marks the transfer.
Both rules are stated at the ports in the interface specification, sections
2.1 and 3.1. Each costs one cycle of latency a query or a result, which is
small against a walk of some hundred cycles.

The centre paths that still start at a far lane's output are listed below.
Neither makes a decision, and a register on either would add a cycle to the
fetch round trip or to the result path.

============================ ================================ ==========================================
Lane outputs                 Centre registers                 Logic between them
============================ ================================ ==========================================
``env_req_*``, ``lib_req_*`` station entries                  one AND gate of the request valid with the
                                                              free-entry select, in fetch cycle 1
                                                              (section 8.3)
``result_data``              result output and skid registers AND-OR select by the merge's own ask
                                                              register
============================ ================================ ==========================================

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
length is 16 cycles, which covers the four-stage reset pipeline with 13
cycles of margin, because the reset clears the fetch pipeline rather than
draining it (section 8.5). The SRAM contents are kept across a reset.

Every flip-flop is scanned. Each lane has 4 chains and the top 4 of its own,
so the top has 20 chains. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``cdu_clock_gate``, with their test enable on ``scan_en``.

7 Floorplan
===========

7.1 Strip
---------

The strip is drawn in the outline fixed at RTL freeze, 923.24 um wide and
231.12 um high (section 8.1), in its slot between the planner CPU cluster
(south) and the NoC and memory-controller row (north). Every partition spans
the full height. The partitions are placed west to east as listed below, with
x in um from the west edge, as the committed flow draws them (runs 16 and 18).

============== ======= ======= ======= =========== ======================================
Partition      x from  x to    Width   Orientation Contents
============== ======= ======= ======= =========== ======================================
port column    0       9.936   9.936               register-port input registers, clock
                                                   trunk
``u_lane0``    9.936   120.744 110.808 R0          lane
channel        120.744 130.464 9.720               repeaters, clock taps
``u_lane1``    130.464 241.272 110.808 R0          lane
channel        241.272 251.272 10.000              repeaters, clock taps
central region 251.272 681.632 430.360             banks, crossbar, dispatch, merge,
                                                   mesh load, register block
channel        681.632 691.632 10.000              repeaters, clock taps
``u_lane2``    691.632 802.440 110.808 MY          lane
channel        802.440 812.160 9.720               repeaters, clock taps
``u_lane3``    812.160 922.968 110.808 MY          lane
============== ======= ======= ======= =========== ======================================

The last 0.272 um east of ``u_lane3`` stays empty. Lanes 2 and 3 are mirrored
about their vertical axis, so that the fetch edge of every lane faces the
banks and one set of lane port budgets serves all four placements.

Every lane origin lies on a 0.432 um grid, a whole number of sites (8) and of
M5 pitches (9), so an upright and a mirrored lane put their pins and sites on
the same tracks. Each origin is snapped towards its neighbour across the
channel: lane 0 towards the west edge, lane 1 towards lane 0, lane 2 towards
lane 3 and lane 3 towards lane 2. The port column and the channels between
lanes 0 and 1 and between lanes 2 and 3 are therefore at most 10 um by
construction, and the macro stage stops if one of them is wider. The central
region takes what is left between the 10 um channels beside lanes 1 and 2.

The channels carry no placement blockage. The global placer counts even a soft
blockage as fixed area, which leaves the tie cells and repeaters at the fetch
pins of lanes 0 and 3 without room, and the placement diverges. Top logic can
therefore spread into the channels. The plain channel, which must be at most
10 um wide, is the gap between partitions that holds no top logic other than
repeaters, clock buffers and taps. The project's channel check measured the
widths below on the database of run 18.

================================ ========
Plain channel                    Width
================================ ========
port column logic to ``u_lane0`` 4.968 um
``u_lane0`` to ``u_lane1``       9.720 um
``u_lane1`` to central logic     2.160 um
central logic to ``u_lane2``     2.160 um
``u_lane2`` to ``u_lane3``       9.720 um
================================ ========

The first plan drew a strip of 780 by 195 um with lanes of 75 um. The lanes
are 110.808 um wide because the first synthesis measured about three times the
estimated lane cells, and the strip was made taller with them to keep its 4:1
ratio (section 8.1, run 15). The port column and the two lane channels are
9.936 and 9.72 um rather than 10 um, because lane origins snapped away from
their neighbours gave channels of 10.37 and 10.15 um (run 16).

7.2 Central region
------------------

The central region holds the ten 256x256 macros in two rows of five columns,
with three bands of logic across its full width. Its rows are listed below,
with y in um from the south edge.

=========== ======= ======= ======= ==================================================
Row         y from  y to    Height  Contents
=========== ======= ======= ======= ==================================================
south band  0       21.600  21.600  query pin registers, dispatch, result merge,
                                    environment request stations, match, grant
                                    registers of the eight environment banks
south row   21.600  105.600 84.000  node banks 0 to 3, library bank 0, environment
                                    read registers in the pin channels
middle band 105.600 125.304 19.704  library request stations and grant registers,
                                    register block fence at the west end
north row   125.304 209.304 84.000  triangle banks 0 to 3, library bank 1
north band  209.304 231.120 21.816  mesh load path and its pin registers
=========== ======= ======= ======= ==================================================

The two 84 um rows leave 63.12 um to the bands. The south band is set to 21.6
um and the north band to 21.84 um, and row origins lie on a 2.16 um grid of
whole rows and M4 tracks, so the middle band takes the remaining 19.68 um. The
macro placer sets the north row 0.024 um above its requested origin of 125.28
um, so the bands are drawn at 21.6, 19.704 and 21.816 um. Rows are cut back
1.296 um east and west and 1.08 um north and south of every macro.

Each macro has all its pins on its west edge, with the read data in the lower
37 um and the address and control pins in the top 5 um. Neighbouring columns
are therefore turned to face each other across a pin channel, and the north
row is flipped about the horizontal axis, so that the address pins of both
rows face the middle band. The cluster is centred in the central region on the
0.432 um grid, which leaves about 91 um for logic at each end. The columns are
listed below, with x in um.

================== ======= ======= ============== =============== =========== =========
Column             x from  x to    South row      North row       Orientation Pins face
================== ======= ======= ============== =============== =========== =========
A                  343.008 376.258 node bank 0    triangle bank 0 MY, R180    east
pin channel AB     376.258 396.576
B                  396.576 429.826 node bank 1    triangle bank 1 R0, MX      west
channel C          429.826 460.080
C                  460.080 493.330 library bank 0 library bank 1  R0, MX      west
backs of C and D   493.330 503.712
D                  503.712 536.962 node bank 2    triangle bank 2 MY, R180    east
pin channel DE     536.962 557.280
E                  557.280 590.530 node bank 3    triangle bank 3 R0, MX      west
================== ======= ======= ============== =============== =========== =========

Apart from the register block, the units of the central region are placed by
the timing-driven global placer with no region. Their registers stand as
listed below in the database of run 18, as the 5th to 95th percentile of their
x and y in um. The register block is given by its fence.

================================= ====== ================== ================= ==================
Registers                         Count  x                  y                 Place
================================= ====== ================== ================= ==================
query pin registers               257    265.8 to 662.3     0.3 to 21.9       south band
environment request stations      628    311.1 to 486.4     1.1 to 22.9       south band
match                             5      405.0 to 420.1     13.8 to 18.6      south band
environment bank grant registers  136    387.3 to 430.1     8.6 to 14.3       south band
environment bank read registers   1,704  378.4 to 553.8     18.4 to 178.7     pin channels AB
                                                                              and DE
result merge                      146    460.7 to 609.7     3.2 to 25.4       south band
library request stations          200    369.0 to 459.4     110.2 to 120.7    middle band
library bank grant registers      38     393.8 to 466.8     110.4 to 119.6    middle band
load pin registers                256    344.6 to 577.8     217.9 to 227.1    north band
register block                    324    251.262 to 267.840 84.240 to 146.880 fence
================================= ====== ================== ================= ==================

The environment stations, the match and the grant registers of all eight
environment banks gather in the south band below columns A to C, and fetch
cycle 2 (section 8.3) stays within that area. The address and control wires of
the triangle banks therefore run north through the pin channels to the middle
band in fetch cycle 3. The read registers of the triangle banks stand in the
pin channels beside the south row, with those of the node banks.

The register block is held in an inclusive fence at the west end of the
central region, beside the middle band, at the height of the lanes'
configuration and status pins. The fence is made after global placement and is
sized for 25% density. It holds the block's flip-flops other than its port
registers, and every gate whose loads all lie in the fence, back to the inputs
of the cone. The port registers stay free, so that they can sit at the west
pins. The legalizer's region check (DPL-0008) reports fenced cells that lie
inside the fence by their outlines, so the flow judges that check by outline,
which remains a workaround (run 16).

The lane copies of the reset stand beside their lanes, near the height of the
lane reset pins. The copy of lane 0 is in the channel between lanes 0 and 1 (x
123.5 um), that of lane 1 at the west end of the central region (x 267.8 um),
that of lane 2 at its east end (x 674.9 um) and that of lane 3 in the channel
between lanes 2 and 3 (x 805.7 um). No region holds the two pin stages at the
west pin, and in run 18 the placer puts ``pin_reset_n`` in pin channel AB (x
383.4 um, y 103.1 um) and ``top_reset_n`` in the south band (x 425.1 um, y
18.9 um). The settle registers that keep the ports closed after a reset stand
in the channel between lanes 0 and 1.

Each lane has one return bus. The read register of every environment bank
joins each of the four buses through AND-OR gates, and the two library banks
drive one bus each, broadcast to all four lanes. The return buses carry only
bits 212:0 of an environment entry and bits 47:0 of a library entry (section
8.2). Their repeaters are placed by the flow. One BUFx6f stands in the channel
where a bus leaves the central region, at the height of the lane pins that it
serves, so a wire to an outer lane crosses the inner lane straight on M6, and
one more stands in a pin channel or band on runs of over 150 um inside the
central region (1,455 repeaters in run 16). The query broadcast, the requests
and the results are left to the resizer, because planned repeaters made them
70 to 200 ps worse (run 16).

The first plan gave the bands 12, 5 and 10 um. The outline of section 8.1
keeps the 84 um macro rows and gives its added height to the bands (run 16).
The first plan also put the stations and the match in channel C and the middle
band. The placer, which has no region for them, keeps only the library
stations there and puts the environment stations and the match in the south
band (run 18). The register block, which the first plan left free, is fenced
because its counter carry chains otherwise stayed in the channel between lanes
0 and 1, 130 um from the counters (run 18). A fence inside the global placer
made the placement diverge (runs 04 and 16).

7.3 Lane
--------

Each lane is 110.808 um by 231.12 um, with core margins of 1.08 um, 2,012
sites and 856 rows. Its starting utilization is 52.9% with the lane netlist of
run 08 (run 15). The three macros stand in one column along the outer edge of
the lane (west in R0), flush with the west and north core edges, and each is
mirrored (MY) so that its pins face east into the lane. Below y = 89 um the
west side of the lane stays free for the query and result logic near the south
pins. Keep-outs of 2.16 um beside each macro and 1.08 um at its ends touch
between neighbours, so no sliver of rows is left between them. The macros are
listed below, in um from the south-west corner of the lane in R0.

================================= ================ =========== ====== ====== ======= =======
Macro                             Master           Orientation x from x to   y from  y to
================================= ================ =========== ====== ====== ======= =======
``u_walk/u_stack/u_spill_memory`` fakeram7_256x32  MY          1.080  9.440  188.016 230.016
``u_triangle_memory``             fakeram7_64x256  MY          1.080  34.330 139.056 185.856
``u_node_memory``                 fakeram7_64x256  MY          1.080  34.330 90.096  136.896
================================= ================ =========== ====== ====== ======= =======

The lane has 1,182 signal pins, 0.024 um wide and 0.192 um deep. The ports
that face the banks are on the east edge on M4, with the clock at mid-height
to keep the longest branch of the lane's tree short. The query and result
ports are on the south edge on M5, nearest to dispatch and merge, and every
south pin stands at least one track clear of the lane's M5 supply straps. The
pins of each edge are listed below from the committed pin order, with their
span in um from the south-west corner of the lane.

====== ===== ===== ================== ==============================================
Edge   Layer Pins  Span               Ports
====== ===== ===== ================== ==============================================
east   M4    320   2.268 to 114.444   ``env_req_*``, ``env_rsp_*``, ``cfg_*``,
                                      ``stat_*``, ``scan_*``, ``rst_n``
east   M4    1     115.596            ``clk``
east   M4    537   116.700 to 228.924 ``lib_req_*``, ``lib_rsp_*``
south  M5    324   2.652 to 108.540   ``query_*``, ``result_*``
====== ===== ===== ================== ==============================================

The port budgets leave only 251.4 ps inside the lane (section 8.4), so every
register that a signal port drives, or that drives a port directly or through
one inverter, is held in an exclusive fence along the edge of its pin. The
clock, reset and scan ports are left out. Each fence is sized for its
registers at half density and is at least 3 um deep, so that the repair
buffers of the port nets fit beside it. The fences are listed below, with the
register counts of run 15.

============== ================== ================ ============== =========
Fence          x                  y                Size           Registers
============== ================== ================ ============== =========
``port_east``  106.704 to 109.728 1.080 to 230.040 3.02 x 228.96  413
``port_south`` 1.080 to 106.704   1.080 to 4.320   105.62 x 3.24  315
============== ================== ================ ============== =========

With the environment response registers left free in run 15, they gathered at
the walk, the global route gained 11% of wire and stopped on an M4 overflow,
so the fences stay.

7.4 Top pins
------------

The top has 702 signal pins, 0.024 um wide and 0.192 um deep, on M4 on the
west edge and on M5 on the south and north edges. The east edge has none. The
pins are listed below from the committed pin order, with their span in um from
the south-west corner of the strip, in order along each edge.

===================== ================================================ ====== ===== ==================
Interface             Pins                                             Edge   Count Span
===================== ================================================ ====== ===== ==================
scan                  ``scan_en``, ``scan_in``, ``scan_out``           west   41    3.372 to 112.188
clock                 ``clk``                                          west   1     115.548
reset, register port  ``rst_n``, ``reg_req``, ``reg_we``,              west   78    118.284 to 228.396
                      ``reg_addr``, ``reg_wdata``, ``reg_ack``,
                      ``reg_rdata``
query in, first half  ``query_valid``, ``query_ready``,                south  129   252.636 to 422.220
                      ``query_data[126:0]``
result out            ``result_valid``, ``result_ready``,              south  66    423.276 to 509.580
                      ``result_data``
query in, second half ``query_data[255:127]``                          south  129   511.548 to 681.132
mesh load             ``load_valid``, ``load_ready``, ``load_data``    north  258   252.780 to 680.988
===================== ================================================ ====== ===== ==================

The west pins are spread evenly over their spans, with the clock at
mid-height, the scan pins below it and the reset and register port above it.
The south and north pins span the central region between its channels, over
dispatch, merge and the load path. They stand on M5 tracks at least 0.276 um
clear of the M5 supply straps, where run 10 had 55 pins within 0.2 um of a
strap and the router left shorts between query pins and VDD straps.

Each pin register is meant to sit next to its pin, but no region holds the
register port's registers at the west edge. In run 18 its address, write and
write-data registers are placed in the port column, apart from two address and
five write-data registers. Its read-data and acknowledge registers are placed
in the channel between lanes 0 and 1, about 120 um from their pins, and so are
the ready and beat-count registers of the mesh load.

The result pins stand in the middle of the south edge, between the two halves
of the query data, so that the result merge can sit midway between the lanes.
At the east end of the edge they drew the merge to x 610 um, and the result
select of lane 1 ran 360 um out and back (-117 ps at global route, run 18).

7.5 Layers and power grid
-------------------------

The lanes route on M1 to M5 and the top on M1 to M7, over the lanes as well.
M8 and M9 carry only the top's supply. The static IR-drop limit of 3% per rail
is shared out between the levels, because their drops add. The layers and
shares are listed below.

====== ============== ============ ================ ============
Level  Signal layers  Clock layers Supply pins      IR drop
====== ============== ============ ================ ============
lane   M2 to M5       M4, M5       M5 straps        1%
top    M2 to M7       M6, M7       M8, M9 straps    2%
====== ============== ============ ================ ============

M1 carries only cell pins and rails. Clock nets keep to the upper two signal
layers of each level. On M4 to M7 the routed top of run 10 ran nets of its
tree up to three times their placed length. Over the lanes M6 is the only
east-west layer of the top. At global route the worst tenth of the top's nets
by slack get their layers by resistance, which took the worst slack from -117
to -78 ps on the same database (run 18).

The straps of both levels are listed below, in um. Offsets are from the
south-west corner of the level's core, and the counts are per net.

===== ========== =========== ===== ======= ===== ====== ================================
Layer Level      Direction   Width Spacing Pitch Offset Straps
===== ========== =========== ===== ======= ===== ====== ================================
M1    both       east-west   0.018                      rails on every row
M2    both       east-west   0.018                      over the M1 rails
M5    both       north-south 0.12  0.072   4.32  1.08   25 in each lane, 112 in the top
M8    top        east-west   1.6   1.6     10.8  3.24   21
M9    top        north-south 1.6   1.6     10.8  5.4    85
===== ========== =========== ===== ======= ===== ====== ================================

The top's M5 straps cover the central region and the channels, and the lane's
own M5 straps are its supply pins. The M5 pitch is 90 tracks, of which a strap
pair blocks 8. Via stacks join M5 to M8 wherever they cross, in the lanes and
the top alike, so every lane strap takes a stack every 10.8 um along its
length. M8 joins M9 at every crossing. The stacks are drawn with a cut pitch
of 0.114 um and at most two rows of cuts, because the default via arrays break
the kit's cut spacing on V6 and V8. A stack then takes about 5 M6 tracks under
its M8 strap, about 6% of M6. The supply bars of every SRAM on M4 are joined
to the M5 straps that pass over the macro.

For IR-drop analysis each macro draws its full-load power: 10 mW
(fakeram7_256x256), 4 mW (fakeram7_64x256) and 1.5 mW (fakeram7_256x32).

The first plan set the M8 and M9 straps at 21.6 um. At that pitch the drop lay
in the M5 straps between the M8 straps and reached 8.03% (runs 11 and 14).
With both at 10.8 um the trial of run 14 brought the top's cells to 0.91% and
the SRAMs to 1.1%, but the drawn grid has not yet been analysed, and pdngen
reports 218 PDN-0110 warnings for one VDD strap at the east edge of column D
(run 16).

7.6 Clock distribution
----------------------

The clock ``clk`` enters the west edge at mid-height (y 115.548 um), level
with the lanes' own clock pins. A trunk of eight BUFx16f repeaters runs east
from the pin at that height, with one repeater in the port column, one in each
of the four channels and three across the central region (x 5.0, 125.6, 246.3,
356.4, 466.5, 576.5, 686.6 and 807.3 um in run 18). No cell can stand over a
lane, so a trunk segment there spans a lane and a channel.

The sinks hang on taps of the trunk as listed below. The leaf trees of the
register taps and of the 14 gated nets are built by the tree builder, which
works on those nets alone, so the trunk and the taps keep their planned
buffers.

============================== ================================================== ========================
Sinks                          Tap                                                Aim
============================== ================================================== ========================
``clk`` of each lane           BUFx12f in the channel at the lane's clock pin,    lane flip-flops at the
                               fed from the nearest trunk repeater                mean of the top registers
ungated top registers          central tap at the trunk repeater nearest the      reference
                               middle of the central region
registers in the port column   side taps at trunk repeaters 0, 1 and 7            mean of the top registers
and the outer channels
register block (324)           own tap beside trunk repeater 2                    mean of the top registers
each clock gate (14)           own stub beside the central tap and a driver at    registers behind it at
                               its clock pin                                      the mean
each SRAM (10)                 own stub beside the central tap and a driver at    60 ps before the mean
                               its clock pin
============================== ================================================== ========================

The delay of each tap is set by BUFx4 delay buffers in front of it. The flow
first delays the central tap until the ungated registers meet the latest lane.
It then adds or removes delay buffers at every tap until each group lies
within a band of 0.6 of one buffer delay (about 26 ps a buffer) of the mean of
the ungated registers. A gate or SRAM tap that is still late without delay
buffers is fed from the nearest trunk repeater instead, and any other late tap
delays the central tap again. The stubs of the gates and SRAMs are fed behind the central tap's delay
buffers through a buffer of their own, which keeps their load off the core
tree. A register left at the end of a long leaf wire, with more than 50 ps of
clock slew, is moved to the nearest leaf buffer of its own tree.

The arrival at a lane's flip-flops is its tap's arrival plus the lane's
insertion delay, which the flow reads from the lane's SS Liberty view, midway
between the clock-tree paths of its earliest and latest flip-flop. It was
263.6 ps in run 16, from paths of 219.0 to 308.2 ps, and 272.7 ps in run 18.
The lane's own flip-flops spread about 45 ps either side of that figure, so
not all of them can lie within 30 ps of the top's mean (run 16). The SRAMs are
aimed 60 ps early, because their inputs need 50 ps of hold at every corner,
while their address and write paths have several hundred ps of setup slack to
give. The clock at global route in run 18 (trial C), at SS, is listed below.

========================== ========================================= ============
Group                      Result                                    Target
========================== ========================================= ============
top registers (4,587)      mean 732.5 ps, 5th to 95th percentile     spread of
                           714.7 to 756.1 ps                         50 ps
gated groups (14)          -22.7 to +16.9 ps from the mean
lanes                      tap + 272.7 ps, -7.9 to +6.2 ps from the  within 30 ps
                           mean
port registers (724)       worst +48.6 ps from the mean              46.9 ps
SRAM clock pins            -79.2 to -57.2 ps from the mean           -60 ps
clock slew at the sinks    63.6 ps at ``u_reset.lane_reset_n[2]``    60 ps
========================== ========================================= ============

Trial E of run 18 then balanced the pin registers' gated trees and gave each
register hung on a mid-level tree buffer a leaf of its own, which brought the
port registers to 37.8 ps from the mean and the clock slew to 60.2 ps.

The first plan left the clock to the tree builder alone. With the lanes and
the clock gates on one macro tree, it inserted 81 delay buffers and the
registers' arrivals spread from 610 to 1,230 ps at sign-off (runs 11 and 13).
Lanes fed from the clock port's net still came up to 78 ps late (run 13), so
the trunk and the lane taps are planned (run 16). The gates and SRAMs have
their own taps because, fed from nets of the core tree, they loaded the tree
that they were measured against, and the gates came 45 to 58 ps late and the
SRAMs 55 to 110 ps after their aim (run 18).

8 Sizing and budgets
====================

8.1 Outline
-----------

The lane width follows from a starting utilization of 53%, counted as cell and
macro area over the lane outline. The lane is estimated at 26,000 cells with an
average area of 0.165 um². That average is the mean Liberty area (ASAP7 RVT) of
the cell mix below. The flip-flop share comes from the lane's registers, about
5,150 in all: 1,150 at the ports, 1,850 for the held query and the posed
vertices of the transform, 950 in the walk and 1,200 in the multiplier pool and
the triangle tester. The other shares are an estimate for arithmetic and
compare logic. Cells of the xp sizes are left out, because the platform
configuration keeps them out of synthesis.

================= ===================== ========== =======
Class             Representative cell   Area (um²) Share
================= ===================== ========== =======
scan flip-flop    SDFHx1_ASAP7_75t_R    0.3645     20%
XOR, XNOR         XNOR2x2_ASAP7_75t_R   0.1604     20%
AND-OR, OR-AND    AO22x1_ASAP7_75t_R    0.1312     20%
majority          MAJx2_ASAP7_75t_R     0.1312     8%
two-input gate    NAND2x1_ASAP7_75t_R   0.0875     22%
inverter          INVx1_ASAP7_75t_R     0.0437     10%
weighted mean                           0.1653     100%
================= ===================== ========== =======

The lane area and width then come out as follows.

.. code-block:: text

   cells      26,000 x 0.165                      =  4,290 um²
   macros     2 x 33.25 x 46.8 + 8.36 x 42         =  3,463 um²
   outline    (4,290 + 3,463) / 0.53               = 14,629 um²
   width      14,629 / 195                         =   75.0 um

The strip height is set by the two macro rows and the three bands of section
7.2 (2 x 84 + 12 + 5 + 10 = 195 um). It is larger than the 186 um that the
track budget of section 8.2 needs. The 4:1 ratio then gives a width of 780 um,
and the central region takes what the port column, the lanes and the channels
leave (780 - 10 - 4 x 75 - 4 x 10 = 430 um). The central region holds
27,930 um² of macros and about 3,940 um² of cells (section 8.6), which is 38%
of its 83,850 um².

An error of 20% in the average cell area moves the lane width by about 8 um.
The outline is therefore fixed only at RTL freeze.

The first synthesis (run 01) measured the lane at 80,534 cells at
``MULTIPLIERS`` 4, with an average of 0.13 um² a cell. At RTL freeze (section
10) the lane floorplan counts 9,697 um² of cells, flip-flops at their scan
area, and 3,463 um² of macros (run 02). At 53% the lane core then needs
24,831 um², and the 194.4 um strip would need about 1,006 um of width, which
breaks the 4:1 ratio. The strip outline is therefore derived again as follows,
keeping the ratio by raising the height with the width.

The port column, the four channels and the central region keep their widths,
because their contents are set by pins, repeaters and the five macro columns
and not by area (10 + 4 x 10 + 430 = 480 um). With H the strip height and
1.08 um core margins in the lane, the width is

.. code-block:: text

   4 H = 480 + 4 x (24,831 / (H - 2.16) + 2.16)       H = 230.8 um

The height is raised to the next multiple of 2.16 um, which is a whole number
of 0.27 um rows and of 0.048 um M5 pitches. The lane width follows from the
same floorplan rule as in the flow (a site count of 4 modulo 8).

.. code-block:: text

   strip height   107 x 2.16                             =    231.12 um
   lane core      24,831 / (231.12 - 2.16) = 108.45 um  ->   2,012 sites
   lane outline   2,012 x 0.054 + 2.16                   =   110.808 um
   strip width    480 + 4 x 110.808, rounded up           =    923.24 um
   ratio          923.24 / 231.12                        =      3.99
   die area       923.24 x 231.12                        =  213,379 um²

The extra 36.7 um of height goes to the bands of the central region and to
the lanes' logic rows. Both levels are drawn in this outline (section 7.1,
runs 18 and 19). The admitted changes of section 10 grew the lane after the
outline was fixed, so the lane now starts at 66.7% (run 19), which is listed
as an open item.

8.2 Track budget
----------------

Only east-west wiring crosses a column boundary of the bank cluster. The
macros block M1 to M4, so M6 is the only east-west layer over them, and M4 and
M2 are added in the three bands (27 um in all). The usable tracks at one
boundary are listed below, from the pitches of the ASAP7 technology LEF. M6 is
counted at 75%, because the via stacks from the M8 and M9 straps to the supply
pins below take the rest. M4 is counted at 50% and M2 at 20% of the bands,
because the cells of the bands use the rest.

===== ============================ ========= ====== ===== ======
Layer Pitch (um)                   Span (um) Tracks Share Usable
===== ============================ ========= ====== ===== ======
M6    0.064                        195       3,047  75%   2,285
M4    0.048                        27        562    50%   281
M2    0.036, 6 signal tracks a row 27        600    20%   120
total                                                     2,686
===== ============================ ========= ====== ===== ======

The demand is largest at the boundaries on either side of column C, where the
requests and results of two lanes cross beside the four lane buses. The other
boundaries carry the same buses or fewer. The demand is listed below.

================================== =================================== ====== ============
Bus                                Signals                             Tracks Layer
================================== =================================== ====== ============
lane return buses                  4 x (256 data, 4 tag, 1 valid)      1,044  M6
library return buses               2 x (256 data, 6 offset, 4 valid)   532    M6
mesh load write                    256 data, 8 row, 8 write enables    272    M6
query broadcast                    256 data, 4 valid, 4 ready          264    M6
lane results                       2 x (64 data, valid, ready)         132    south band
environment requests               2 x 17 lane to station, 4 x 16      110    middle band,
                                   station to bank, 4 x 3 bank selects        M6
library requests                   2 x 11                              22     north band
configuration, status, reset, scan 18 + 2 x 9 + 2 + 2 x 8              54     north band
total                                                                  2,430
================================== =================================== ====== ============

The middle band takes 74 of the request lines, and the other 36 go on M6. M6
then carries 2,148 tracks (94% of its usable share) and the bands 282 (70%).
The total of 2,430 is 90% of the 2,686 usable tracks. The least height at which
the budget fits follows from

.. code-block:: text

   11.72 H + 14.86 (H - 168) = 2,430        H = 186 um

where 11.72 is the usable M6 tracks per um of height and 14.86 the usable M4
and M2 tracks per um of band. The budget counts full 256-bit buses. Only 213
bits of an environment entry and 48 bits of a library entry can be non-zero
(section 3). The first global route of the top overflowed across the bank
cluster (run 03), so the return buses now carry only those bits, which frees
4 x 43 + 2 x 208 = 588 tracks at each column boundary.

The table above is the budget of the first plan, at 195 um, kept because it
set the least height. The strip is drawn at 231.12 um with 63.12 um of bands
(section 7.1). With the same shares, a column boundary there offers 2,708 M6
tracks (3,611 at 75%), 657 M4 tracks (1,315 at 50%) and 280 M2 tracks (233
rows at 20%), 3,645 in all. The full-width buses then take 67% of them, and
the buses that carry only the non-zero bits (1,842 tracks) take 51%. The
top's global route had no overflow in the drawn outline (run 18).

8.3 Environment fetch timing
----------------------------

Each cycle of the fetch pipeline of section 5.1 is estimated at SS (0.63 V,
100 C) for its farthest case. A cycle fits when 1.05 x (clock to output + logic
+ wire) + setup is at most 908 ps (938 ps less 30 ps uncertainty). The delays
used are listed below, from the platform's NLDM Liberty (RVT) and its layer RC.

====================== ================ ==========================================
Item                   Value            Basis
====================== ================ ==========================================
clock to output        105 ps           SDFHx1_ASAP7_75t_R, 40 ps clock slew, 2.9 fF
setup                  37 ps            SDFHx1_ASAP7_75t_R, 40 ps slews
gate level             45 ps            NAND2x1, NOR2x1, AOI21x1 at 40 ps, 4 fF
SRAM access            240 ps           fakeram7_256x256, 218 ps plus 10% derate
SRAM setup             55 ps            fakeram7_256x256, 50 ps plus 10% derate
M6 route, buffered     62 ps per 100 um BUFx6f_ASAP7_75t_R every 140 um
M4 route, buffered     76 ps per 100 um BUFx6f_ASAP7_75t_R every 115 um
====================== ================ ==========================================

The route figures add the Liberty delay of the repeater at its load to the
Elmore delay of its segment, with repeaters spaced for an output slew under
80 ps. No repeater can be placed over a lane, so there the segment is one lane
and one channel (85 um), which is shorter than the best spacing.

The five cycles are listed below, in ps. Launch is the clock to output of the
launching register, or the SRAM access in cycle 4, and the total includes the
OCV factor.

===== ============================================= ====== ===== ==== ===== ===== =====
Cycle Farthest path                                 Launch Logic Wire Setup Total Slack
===== ============================================= ====== ===== ==== ===== ===== =====
1     u_lane3 request register to its station,      105    90    205  37    457   451
      330 um
2     station through the match to the grant        105    585   62   37    827   81
      register of bank 3, 100 um
3     grant register to SRAM inputs                 105    90    6    55    266   642
4     SRAM access to the bank read register         240    0     6    37    295   613
5     read register of bank 3 through the return    105    135   285  37    588   320
      select to the u_lane0 input register, 460 um
===== ============================================= ====== ===== ==== ===== ===== =====

Cycle 2 holds 13 gate levels: 1 for the per-bank request vectors, 7 for the
match (each lane picks one bank, then each bank picks one lane), 3 for the
selection of the granted entry and 2 for the lane select at the grant register.
It is the tightest cycle of the fetch and the first candidate for SLVT cells.
With the stations of lanes 0 and 1 west of the cluster and those of lanes 2 and
3 east of it, the request vectors and the grants would each travel about 145 um
to the match and back, and the address about 225 um to bank 3, which brings the
cycle to about 1,100 ps. Cycle 3 holds only the hold buffers in front of the
SRAM inputs. Cycle 5 carries the return select and the longest wire and still
leaves 320 ps, so the round trip of 5 cycles holds with one pipeline station.

These figures leave out clock skew. The clock distribution of section 7.6
balances the bank and lane registers, and flat timing with extracted
parasitics replaces the estimates.
Cycles 3 and 4 rest on the typical-only SRAM model.

8.4 Lane port budgets
---------------------

Each lane port path gets 30% of the period inside the lane (281 ps) and 70%
outside it (657 ps). The lane is constrained with 657 ps input and output
delays on every signal port, so its part of a path must meet 281 ps less the 30 ps
uncertainty (251 ps). The top's part of a path is held to 657 ps, with OCV and
the setup of a top register included. The budgets are written before lane
placement and hold in all four placements, because lanes 2 and 3 are mirrored
and the outer lanes set the longest distances. The worst estimated use of each
budget is listed below, in ps.

=============== ===== ========== ============= ============== ==========================
Lane ports      Dir   Worst lane Inside (251)  Outside (657)  Outside path
=============== ===== ========== ============= ============== ==========================
env_req_*       out   u_lane3    161           347            330 um to the station
env_rsp_*       in    u_lane0    90            551            bank 3 read register,
                                                              select, 460 um
lib_req_*       out   u_lane3    161           347            330 um to the station
lib_rsp_*       in    u_lane0    90            358            library bank 1, 380 um
query_*         in    u_lane0    90            382            dispatch, 345 um
result_*        out   u_lane0    161           356            345 um, merge select
=============== ===== ========== ============= ============== ==========================

Inside the lane every port is one register away from its pin. An output takes
the clock to output, one buffer and a short route (161 ps with OCV), and an
input one buffer, a short route and the setup (90 ps). The configuration and
status ports are registered at both ends and use little of either budget.

8.5 Reset length
----------------

The reset clears the pipelines of the top and of the lanes. It does not wait
for them to drain. It clears every control register in the first cycle of
the reset at its stage: the port handshake registers, the dispatch and merge
registers, the station valid bits and credits, the match turn, the grant and
access registers of every bank, the load count, CTRL, LOAD_CMD, ENV_ROOT,
LINK_PRESENT, the counters and every control register inside the lanes. The
read-select registers of the banks follow the access registers one cycle
later (section 5.1). The reset keeps the SRAM contents and the data registers
that have no reset (pin data, station addresses and tags, grant rows, read
data, result data), which are used only behind a valid bit that the reset
clears.

The reset reaches each stage as listed below, where R is the first cycle in
which ``rst_n`` is low at the pin and L is the number of cycles for which it
stays low.

================================================ ==================================
Stage                                            In reset in cycles
================================================ ==================================
accepting handshakes (query_ready, load_ready,   R + 1 to R + L, cleared from the
reg_ack)                                         pin
pin register and result_valid                    R + 1 to R + L
top logic                                        R + 2 to R + L + 1
lane reset copy at the top                       R + 3 to R + L + 2
lane logic                                       R + 4 to R + L + 3
================================================ ==================================

A lane's outputs keep their values from before the reset up to cycle R + 4,
and the top captures them at the end of that cycle. The top must therefore
still be in reset in cycle R + 4, so that a request, result or event sent by
a lane in its last cycles before its own reset is dropped (R + L + 1 >= R + 4).
The same condition makes the lane outputs show their reset values by the time
the top leaves reset in cycle R + L + 2. The requirements are listed below.

================================================================ =======
Requirement                                                      L
================================================================ =======
every stage of the reset pipeline holds the reset for one cycle  1
top in reset while a lane's last outputs before its reset arrive 3
top out of reset only after the lane outputs show reset values   3
================================================================ =======

The logic therefore needs 3 cycles. The specified minimum of 16 cycles keeps
13 of margin, and it is the length at which the testbench applies every
reset. After the reset the ports stay closed until the lanes have left reset
and their outputs have settled, three cycles after the top leaves reset
(interface specification, section 6).

Draining was rejected because its worst case is long. The match keeps the lane
order of a bank for 8 cycles, so the oldest waiting request of a lane for one
bank can be passed over for up to 31 cycles before it is granted, and a
request behind 7 others of its own lane for the same bank for up to 8 x 32 =
256 cycles. A reset that relied on fetches coming back while the lanes are in reset would
need about 4 + 1 + 256 + 4 = 265 cycles.

8.6 Cell estimate
-----------------

The lane cells are estimated by unit as listed below. The multiplier pool is
scaled from 16-bit operands by (17/16)^2 for its 17-bit operands.

=================================== ========
Lane unit                           Cells
=================================== ========
walk engine and pair stack          6,500
multiplier pool, 6 multipliers      7,900
triangle tester                     5,000
transform engine                    4,500
query and result                    2,000
SRAM wrappers and clock gates       300
lane total                          26,200
=================================== ========

The outline of section 8.1 uses 26,000 cells. The difference moves the lane
width by 0.3 um. The first synthesis measured about three times this estimate,
as listed below at ``MULTIPLIERS`` 6 (run 01). The transform holds its posed
vertices and index words in flip-flops with wide read multiplexers, and the
tester and the stack hold far more state than the estimate foresaw.

=================================== ========= ==========
Lane unit                           Estimate  Measured
=================================== ========= ==========
walk engine and pair stack          6,500     17,283
multiplier pool                     7,900     11,052
triangle tester                     5,000     17,886
transform engine                    4,500     31,952
query and result                    2,000     872
lane total                          26,200    85,110
=================================== ========= ==========

The planned lane size is therefore 80,000 cells at ``MULTIPLIERS`` 4, the
value chosen at first synthesis. ``MULTIPLIERS`` is set at first synthesis, within 4 to 8, to
the value whose lane comes nearest 26,000 cells, and the workload figure must
hold at that value.

The top cells are estimated as listed below. The 2,560 bank read registers are
counted once, in the bank wrappers, and the repeaters once, as a separate line.

=================================== ========
Top unit                            Cells
=================================== ========
crossbar                            7,000
bank wrappers with read registers   5,500
dispatch and merge                  2,000
port registers                      2,000
mesh load                           800
register block                      1,500
reset pipeline                      50
synthesized total                   18,850
repeaters added at placement        5,000
placed total                        23,850
=================================== ========

The strip then holds 4 x 26,200 + 23,850 = 128,650 placed cells and 22 macros.

8.7 Estimates
-------------

The sizes and delays of section 8 began as estimates. Section 7 gives the
floorplan as drawn, and each estimate is replaced by a measurement as listed
below.

================================= ============================================
Figure                            Replaced by
================================= ============================================
average cell area, cell counts    first synthesis of each level
lane width, strip outline         lane area at RTL freeze
top repeaters                     top placement
track budget                      congestion map of the top global route
fetch delays, port budget use     flat timing with extracted parasitics
SRAM timing                       none, the platform has a typical view alone
================================= ============================================

9 Reference model
=================

The reference model (``model/``) is a bit-exact Python description of
sections 2 and 3. It builds the environment hierarchy and the library image,
poses each query's link, walks every reachable pair and gives the result word
of each query. The mesh builder refuses zero-area triangles, more than 1024
triangles and a hierarchy deeper than 10 levels. ``python3 -m model.cases``
writes the test cases, and ``python3 -m model.selfcheck`` checks the model.
Fourteen more cases are written by ``python3 -m tests.edge_cases``: three at
the edges of the memories and of the triangle test (upper, end_cap and
near_miss), near_miss turned into the plane x = 3000 (side_miss), one in the
margin branch of the coplanar test (graze), one coplanar hit followed by 31
coplanar misses (lone_hit), pairs that a sign test with an exact normal
decides by a sum under 196608 (exact_dots), the smoke mesh with sibling node
pairs numbered one entry bit apart (siblings), a terraced mesh walked by
every lane at once (terrace), two meshes whose answers differ on every query
(reload_a and reload_b), 512 general triangle pairs for the tester rate
(general_pairs), 64 general pairs on two environment triangles in one bank,
tested by every lane at once (held_pairs), and a mesh in which every node box
overlaps every link box, whose walks fill each pair stack far beyond its
register cache when every lane walks it at once (deep_stack). The generator
checks every walked answer with exact arithmetic before it writes them.

Because a lane that holds both triangles of held_pairs fetches no more, each
lane starts a pair in every window whatever the other lanes fetch. The
testbench therefore checks that, over any whole number of windows in which
all four lanes test these pairs, TRI_TESTS rises by exactly four a window.

9.1 Case files
--------------

Each case in ``tests/cases/NAME`` holds the files listed below. Every file
begins with a line that names its generator.

=============== ==========================================================
File            Contents
=============== ==========================================================
config.hex      node entries, triangle entries, library entries, ENV_ROOT,
                LINK_PRESENT, query count
env_nodes.hex   node-pair entries from entry 0
env_tris.hex    triangle entries from entry 0
library.hex     library entries from entry 0
queries.hex     query words
expect.hex      result words, with the hit fields and the node-pair count
                0 for a collide answer
hits.hex        every pair that the model counts as a hit, as query index
                (31:16), environment triangle (14:5) and link triangle (4:0),
                in query order, ended by FFFFFFFF
=============== ==========================================================

A reported hit is accepted when it is listed in ``hits.hex`` for its query.

9.2 Self-check
--------------

Every free answer of every case is confirmed with exact integer arithmetic on
the same posed triangles, and so are 24,000 random and 25 constructed pairs.
No free answer disagrees. The check also fails, as it must, on a swapped
permutation row, a sign test without its margin, a walk that drops a push and
a corrupted expected result.

9.3 Workload prediction
-----------------------

The sustained workload is the committed workload case (its mesh, library and
query list in ``tests/cases/workload``), with every query offered back to back.
Its figure is the node-pair tests counted from the cycle in which the first
query is taken to the cycle in which the last result is delivered, divided by
those cycles.

The figure depends on the cycle in which the first query is taken. Once the
mesh is loaded, two orders keep moving while the unit waits: the crossbar's
arbitration turn, which repeats every 32 cycles, and each tester's window of
``ceil(36 / MULTIPLIERS)`` cycles (9 at 4). The queries meet another phase of
these orders from each start cycle, and the
colliding walks end on other hits, so the node-pair tests and the cycles
change while every answer stays the same. The design meets the workload only
if it meets it from every start cycle, so the figure of the workload is the
least over start cycles. At 4 multipliers both orders repeat every 288
cycles, the least common multiple of 32 and 9. ``make workload-sweep``
(``scripts/workload_sweep.py``) offers the case's queries from 576 successive
start cycles, checks that the second 288 repeat the first, and reports the
least. The testbench's workload run measures one of these start cycles. The
README's targets table gives the figure.

``python3 -m model.predict`` runs a cycle-approximate model of four lanes and
the crossbar on the workload case. The workload is the forearm of a
yaw-pitch-pitch arm checked every 3 degrees along a planner route through nine
task poses in an 810-triangle workcell (``model/cases.py``). The option
``--lane specified`` gives the lane of section 4, and ``--lane frozen`` the
lane RTL of section 10 as it stands at commit 91386fa, whose lane RTL is that
of 108a4dd. The figure is the node-pair tests of the run divided by its
cycles, as in the testbench's workload run.

The RTL figures below come from the testbench's workload run, at its one start
cycle, on the RTL of commit 91386fa, simulated with Verilator with monitors on
lane signals. The lane RTL was also built with ``MULTIPLIERS`` set to 5, 6 and
8. The model reproduces the RTL within 1.3% at every value, as listed below.

============= ============ ================= ==========
MULTIPLIERS   RTL 91386fa  Model, frozen     Difference
============= ============ ================= ==========
4             1.020        1.024             +0.4%
5             1.020        1.033             +1.3%
6             1.095        1.103             +0.7%
8             1.095        1.103             +0.7%
============= ============ ================= ==========

The mean cycles of one query at ``MULTIPLIERS`` 4 are compared below. The
first column is the model before this correction, which predicted 1.59 for
the walk as specified. A walk cycle is counted once, in the first class that
applies.

=================================== ============ =========== ===========
Per walked query                    Model before RTL 91386fa Model,
                                                             frozen
=================================== ============ =========== ===========
lane cycles a query                 252          468         466
transform                           163          444         450
walk, start to end                  245          242         230
issuing or popping                  104          123         122
stack empty, fetches outstanding    131          33          28
triangle pair on top, queue full    5            64          65
four slots a fetch not free         0            11          12
no credit                           6            6           5
swap to the next transform start    2            4           4
node-pair tests                     99.8         119.4       119.2
triangle pairs                      1.8          3.7         3.5
tester, general pair                11           31          31
tester, early exit                  7            11          11
=================================== ============ =========== ===========

The RTL is limited by its transform. It poses one vertex at a time and then
computes one plane at a time, and each triangle waits for its normal, 7 cycles
after its products, and for the posed writes of the previous triangle. A plane
therefore costs 10 cycles at ``MULTIPLIERS`` 4 and 9 at 6 or 8, and a
transform about 444 and 413 cycles. The walk of the previous query takes about
240 cycles, so the double buffer hides the walk behind the transform and not
the transform behind the walk. The model had pipelined the planes and
refitted at the pool rate (163 cycles).

The tester takes a general pair in 31 cycles at ``MULTIPLIERS`` 4 and 27 at 6
or 8, because each of its three phases waits for its own products, against 11
in the model. Triangle pairs then fill the queue, and a triangle pair on top
of the stack stops the walk for 64 cycles a query. A collide query also finds
its hit later, after 128 node-pair tests on average in place of 75, which
raises the figure because the extra tests are counted.

The walk itself was slower than the model by one cycle a fetch (9 cycles from
a request to the request of a child), credits usable two cycles later, a match
in which each bank offers to one lane and each lane accepts one bank, and the
reservation of four cache slots a fetch. The model also had a fault of its
own. It wrote the pushes of a return at once with a later ready time, so a
push not yet visible hid older pairs below it, and 131 cycles a query were
spent with nothing to pop (33 in the RTL). The model now writes each push in
its own cycle, sends a triangle pair to the queue when it is pushed and the
queue has room (section 4.2), and refits as the planes come out. Added one at
a time at ``MULTIPLIERS`` 4, the differences give the figures below.

========================================== ======
Model                                      Figure
========================================== ======
lane as specified, corrected model         2.21
with the frozen walk and crossbar timing   1.95
with the frozen tester                     1.67
with the frozen transform (frozen lane)    1.02
========================================== ======

The changes now being made were predicted on the frozen lane. C4 is the change
of the review table. The top sends each return's tag one cycle ahead of its
data, so the lane reads the posed link node in that cycle, and the box tests,
the pushes and the issue of the last overlapping child are made in the cycle
in which the environment data is in the input register. The lane also holds
the 8 environment entries that returned last. A popped node pair whose entry
is held or being fetched waits in a 2-entry local queue and is tested from the
held copy. The stack bound of section 4.3 then becomes 15*3 + 17*4 + 4 = 117
entries. C4 is modelled with ``--push-delay 0 --entry-cache 8
--merge-in-flight``. The tester at its product budget starts any pair every
``32 // MULTIPLIERS`` cycles (8, 6, 5 and 4), keeps two environment triangles
and fetches one pair ahead (``--tester budget``). With ``--tester window`` it
starts a pair every ``ceil(36 / MULTIPLIERS)`` cycles instead. The transform
hidden by the double buffer is the pipelined transform of section 4.4
(``--transform pipelined``), with its posed writes in cycles that the walk and
the tester leave free. The figures are listed below, from ``python3 -m
model.predict --lane frozen --multipliers 4 5 6 8`` with the options of each
row.

========================================== ===== ===== ===== =====
Changes                                    4     5     6     8
========================================== ===== ===== ===== =====
none (frozen lane)                         1.02  1.03  1.10  1.10
C4                                         0.97  0.97  1.05  1.05
tester at budget                           1.01  1.03  1.09  1.09
transform pipelined                        1.67  1.71  1.72  1.72
C4, transform                              2.20  2.23  2.26  2.26
tester, transform                          1.97  1.96  1.97  1.98
C4, tester, transform                      2.43  2.52  2.52  2.53
C4, window tester, transform               2.38  2.49  2.53  2.52
C4 held yield, window tester, transform    2.31  2.38  2.40  2.38
C4, tester, transform, node write port     2.50  2.60  2.62  2.64
as above, with 8 library credits           2.50  2.65  2.66  2.68
========================================== ===== ===== ===== =====

All three changes are needed, and together they reach 2.5 only at
``MULTIPLIERS`` 5 and above, by at most 1.2%. The transform is then still the
limit. Its 31 posed node writes wait for cycles in which the walk does not
read the posed node macro, and the walk reads it for almost every node-pair
test, so a pipelined transform takes 160 to 180 cycles against a walk of about
150. If a pair held in the entry cache gives its cycle to a waiting node write
(``--held-yield``), the transform is shorter but the walk loses those cycles,
and the figure falls to about 2.4. With ``--node-write-port`` the node writes
never wait, as they would with the two halves of the posed node entries in
separate macros. The library fetch of 56 words with 4 credits then sets the
transform at about 118 cycles at ``MULTIPLIERS`` 5, and 8 library credits
(``--library-credits 8``) bring it to about 107.

A margin of 4% (2.6) covers three times the model's largest error against the
RTL. The smallest ``MULTIPLIERS`` that reaches it is 5, with C4, the tester
at its budget, the pipelined transform, node writes that do not wait for the
walk and 8 library credits (2.65). Without the 8 library credits it is 6
(2.62). With the three changes alone no value from 4 to 8 reaches 2.6.
These figures are predictions, and they are to be checked against the RTL of
the changes as the frozen lane was checked above.

10 RTL freeze
=============

The RTL is frozen at the first full pass of both levels through routing. The
lane RTL is that of commit 108a4dd and the top RTL that of commit 7833100,
whose only change after 108a4dd is in the top's assertions (review row C7).
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in the review table before it is made.

The frozen RTL missed the workload figure of section 9.3 (1.02 node-pair
tests per cycle against 2.5), the tester rate of section 4.5 (31 cycles for a
general pair) and the top's timing at global route (run 13). The freeze
admitted changes C4 and C8 to C13 of the review table, each with its reason,
and the lane's assertions gained the reset history of C7 (row C11), so the
top's bench simulates the lane RTL. Change C14 is the lane's timing round,
and C15 completes C10 for the tester's drop_axis register, whose encoding
synthesis had changed (no logic change). C16 makes the lane's fetch
round-trip report saturate for a return of any age. The RTL is frozen again at the
commit that the README names. The changed RTL misses two goals, which stay
open: the workload figure of section 9.3 at 4 multipliers, which the README's
targets table gives, and a tester rate of 36 products a pair against the goal
of 32.
