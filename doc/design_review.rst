.. ==================================================================
.. design_review.rst  Review findings and architecture changes
.. ==================================================================

===========================
Fenugreek-CDU design review
===========================

1 Findings
==========

The first architecture of the unit was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the design itself. Only faults shown with a failing case were
kept. Findings R1 to R13 come from that review. Findings S1 to S4 come from a
second review of the architecture against the requirements, and their
resolution is part of the specification. Section numbers refer to the design
specification (DS) and the interface specification (IS).

A run named below is a run of the top-level testbench. The model self-check is
``python3 -m model.selfcheck``, and the sign-off, timing, congestion and cell
count entries are runs of the flow. The findings are listed below.

=== ======================================== ======== ======================================== ==========================
ID  Failing case                             Severity Fix, or reason for none                  Covered by
=== ======================================== ======== ======================================== ==========================
R1  Separate arbiters at each bank grant one serious  One match gives at most one grant per    two_banks run, with a
    lane at two banks in the same cycle. The          lane and per bank each cycle, registered check that every issued
    lane has one return bus, so one read is           at the bank in fetch cycle 2 (DS 5.1).   tag returns once
    lost with its tag, and the lane hangs
    once all its tags have leaked.
R2  With 4 station entries, 4 credits and    serious  8 station entries and 8 credits per      model self-check (workload
    head-of-line issue, a queue model gives           lane, and any waiting entry can be       prediction), workload run
    2.36 to 2.61 node fetches per cycle, at           matched. The model then gives 3.2 to
    or under the 2.5 target before any walk           3.6.
    losses.
R3  The walk and the triangle tester read    moderate Posed nodes and posed triangles are held workload run
    the walked half of one posed macro and            in separate macros, each with both
    need 1.2 accesses per cycle on its                halves of the double buffer (DS 3.1).
    single port.
R4  One library bus serves the whole unit    serious  One match and one return bus per library model self-check (mean
    and a link takes 63 entries, so 2.5               bank, an implicit link tree over 32      walk length), workload run
    needs at least 158 node tests per query.          triangles with no node entries, and each
    The transform also needs 1,248 products           vertex posed once (DS 3.4, 4.4).
    (208 cycles at 6 multipliers) behind the
    tester.
R5  Node and triangle fetches share 8 tags   serious  The box-test stage never stalls. Four    dense run with watchdog
    and the box test can stall with data in           stack slots are reserved per node fetch,
    hand. A full triangle queue then holds            leaf pairs spill to the stack, the link
    every tag and the tester cannot fetch,            entry is read on arrival, and one tag
    which deadlocks the lane. Stalled                 and one credit are kept for the tester
    returns also need about 2,000 flip-flops          (DS 4.2).
    of landing buffer.
R6  After a hit, returns of the finished     serious  16 tags, freed only on return. Tags      hit_flush run
    query still arrive. With 3-bit tags a             outstanding at a hit are marked for
    stale return can be taken as the next             discard, and the triangle queue and the
    query's root, and a colliding query is            tester are flushed (DS 4.2).
    answered free.
R7  With identity rotation and translation   serious  Workcell within 16384 and link vertices  range run, model
    30,000, a link vertex poses to x =                within 8192 of the origin, 18-bit        self-check
    33,000 and wraps to -32,536. The refit            posing, and an out-of-range pose
    box misses a wall at x = 31,000 and the           answered collide with a status bit. The
    unit answers free. The bit-exact model            model checks its free answers in exact
    shares the error, so no test sees it.             arithmetic (DS 2.2, 2.8).
R8  Coplanar triangles collapse both         moderate An exact 2D branch for coplanar pairs,   coplanar run
    intervals to one point. Disjoint                  and zero-area triangles refused by the
    coplanar pairs are reported as hits, and          mesh builder (DS 2.7, 3.3).
    a contained coplanar triangle can be
    answered free.
R9  A 16-cycle reset at beat 1,500 of a      serious  Beats are taken only after a write to    reset_load and reset runs
    2,560-beat load resets the write pointer          LOAD_CMD. A reset ends the load and
    while the DMA goes on. The rest of the            clears ENV_VALID, which gates query
    stream overwrites node entries with               acceptance (IS 4, 6).
    triangle and library data, and queries
    walk garbage.
R10 In func mode the scan pins are held to   moderate scan_in and scan_out carry no function   top func and shift
    375 ps, and the route to the chains of            in func mode, where scan_en is 0. They   sign-off, flat timing in
    lane 3 (about 685 um) misses by 45 to 93          get false paths there with that reason   both modes
    ps.                                               and are timed in shift mode.
R11 Taking every bank output to a return     serious  Distributed AND-OR return select, so a   top global-route
    select for each lane needs about 2,730            column boundary carries the four lane    congestion map
    east-west tracks across the cluster,              buses. A per-layer track budget sets the
    where M6 alone offers about 2,285 usable          strip height (DS 7.2, 8.2).
    tracks at 195 um.
R12 With the register block about 200 um     serious  A register next to every top pin, a      top func sign-off with its
    from the west pins and the clock                  register handshake over several cycles,  port skew figure
    balanced to the lanes, reg_ack and                and port registers clocked within the
    reg_rdata miss their 515 ps budget by 48          port skew of the sign-off.
    ps or more, and the result and ready
    outputs miss 375 ps.
R13 The top estimate counts the 2,560 bank   moderate Read registers are counted once, in the  cell counts at first
    read registers twice and leaves out               bank wrappers, and repeaters on a line   synthesis and after
    about 5,000 repeaters.                            of their own (DS 8.6).                   placement
S1  A workcell-wide triangle A(-16384, 0),   serious  Coordinate differences are 17 bits and   range and coplanar runs,
    B(16384, 0), C(0, 16000) has a small              the multipliers 17x17 (DS 2.1, 2.3).     each with the wide case
    link triangle lying flat inside it near
    (0, 5000). The difference 32768 wraps in
    16 bits, the containment sign flips, and
    the pair is answered free.
S2  Library returns can come back reordered  serious  Each library return carries its entry    workload and two_banks
    under contention. Without a tag the lane          offset on lib_rsp_tag0 or lib_rsp_tag1   runs, with four lanes
    places them in arrival order and poses            (DS 4.4, 5.1).                           posing at once
    the link from the wrong words.
S3  A deep environment tree fills the pair   serious  None needed. The mesh builder makes a    dense run with watchdog
    stack and hangs the lane.                         complete tree over at most 1024
                                                      triangles, so the tree is at most 10
                                                      levels deep and the stack never holds
                                                      more than 109 entries (DS 4.3).
S4  Reloading the mesh while a query runs    serious  A write to LOAD_CMD is refused, and      registers and reset_load
    answers free for a pose that collides in          load_ready is low, while ENV_VALID is    runs
    both the old and the new mesh, because            set or an accepted query is unanswered
    the query sees part of each.                      (IS 4, 7). This replaces the rule that a
                                                      query may see either version of each
                                                      entry.
=== ======================================== ======== ======================================== ==========================

2 Changes to the architecture
=============================

Later changes alter the reviewed design. They are listed below with the reason for each and
the test or run that covers it. C4 and C8 to C11 are the changes that the RTL freeze of the
specification, section 10, admits, each with the report, run or failing test that is its reason.

=== ============================================ ============================================ ==========================
ID  Change                                       Reason                                       Covered by
=== ============================================ ============================================ ==========================
C1  The triangle test is the canonical form of   Every decision becomes the sign of a short   model self-check,
    Guigue and Devillers with conservative sign  dot product, which can be rounded towards    workload, coplanar and
    tests on 17-bit rounded normals. It costs up collide and checked against exact            dense runs
    to 36 products against 30 for the            arithmetic. The interval test compares
    interval-overlap test, so a general pair     interval ends, which needs divisions or much
    takes 6 cycles at 6 multipliers and an early wider products to stay conservative.
    exit 2 or 3 (DS 2.4, 2.6, 4.5).
C2  The plane of a posed link triangle is        Posing a link takes 408 products in place of model self-check, workload
    computed from its posed vertices (6          600. The normal follows from the rounded     and range runs
    products) in place of rotating a stored      posed vertices by the same rule as the
    plane (12 products). The library therefore   environment normals, so the error bound of
    stores vertex indices and no planes (DS 2.3, the sign test holds for it, which a rotated
    3.4).                                        and rounded plane would not meet.
C3  A FETCH_RT_MAX register and the lane status  The bound of 5 cycles is an exit criterion   round_trip and registers
    port stat_fetch_rt report the environment    measured by the testbench, and the cycles of runs
    fetch round trip (IS 5, 8).                  a lane request and its return cannot be seen
                                                 at the top ports.
C4  Admitted by the freeze. The top sends each   The reference model predicts 1.61            model.predict with the
    return's tag one cycle ahead of its data,    node-pair tests per cycle on the workload    change (2.55 at 6
    the walk tests, pushes and issues the next   (1.50 with the walk as built), against 2.5.  multipliers); workload
    child in the cycle of the data, and an       A child leaves the lane 9 cycles after its   run figure
    8-entry cache of returned entries with a     parent, and in 53% of lane cycles the stack
    2-entry local queue serves repeated entries  is empty while fetches are outstanding
    (DS 9.3). Stack bound 117 entries.           (DS 9.3). Severity serious.
C5  The register block captures the read data in The top's first placement missed 938 ps by   registers run; top
    its own register, and the reg_rdata pin      70 ps from the read multiplexer into the     placement
    register loads from it a cycle later, with   reg_rdata and reg_ack pin registers, about
    reg_ack (IS 5).                              180 um apart (run 03). Severity moderate.
C6  The return buses carry only bits 212:0 of an A trial global route of the top overflowed   top global route
    environment entry and 47:0 of a library      by about 100,000 across the bank cluster,
    entry (DS 8.2).                              3,236 nets against 2,430 tracks (run 03).
                                                 Severity serious.
C7  The top's return checks start three          Gate-level simulation starts from random     gatesim of the lane and
    cycles after a reset has been seen           states. Before the first reset, and for      the top
    (assertions only, no logic changes).         three cycles after a short one, the checks
                                                 compared returns with a random grant
                                                 history, and every run of the lane's
                                                 gatesim failed (the reset run after a first
                                                 fix). Severity minor.
C8  The triangle tester starts a general pair    The requirements give one triangle pair      tester run (FIGURE
    every 8 to 4 cycles with 4 to 8 multipliers, every 5 cycles with 6 multipliers, and 8 to  triangle_pair_cycles and
    so that the product of the pair interval and 4 with 4 to 8. The RTL tester takes about 24 multipliers)
    ``MULTIPLIERS`` is at most 32 (DS 4.5).      cycles for a general pair (closing note of
                                                 the first full pass). Severity serious.
C9  The dispatch decides from registered lane    The worst path of the top at global route    dispatch back-pressure
    readiness. No decision at the centre depends (run 13) is the enable of the clock gate     run
    in the same cycle on a lane output (IS 3).   u_dispatch.u_held_gate from lane 3's
                                                 query_ready, about 500 um away, at -390 ps.
                                                 Severity serious.
C10 Each RTL register maps to one netlist        The sign-off rtl check of runs 08 and 11:    sign-off rtl check of
    register. The tester keeps one copy of each  277 lane registers in u_tester from the      the next netlists
    operand's sign bit, and the stations keep    duplicated sign-extension bits of the pool
    one age flag per request kind that synthesis operands, and 311 at the top from
    cannot merge with another.                   u_station*.env_older and lib_older, have no
                                                 netlist register of their own. Severity
                                                 moderate.
C11 The lane's assertions start three cycles     The top simulated the lane's netlist because lane and top benches
    after a reset has been seen, as the top's    the lane RTL's checks fire before the first  on the lane RTL
    do since C7 (assertions only), and the top's reset in a run from a random state (DS 10).
    bench simulates the lane RTL.                Severity minor.
=== ============================================ ============================================ ==========================
