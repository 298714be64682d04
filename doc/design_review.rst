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
the test or run that covers it. C4 and C8 to C16 are the changes that the RTL freeze of the
specification, section 10, admits, each with the report, run or failing test that is its reason.

=== ============================================ ============================================ ==========================
ID  Change                                       Reason                                       Covered by
=== ============================================ ============================================ ==========================
C1  The triangle test is the canonical form of   Every decision becomes the sign of a short   model self-check,
    Guigue and Devillers with conservative sign  dot product, which can be rounded towards    workload, coplanar and
    tests on 17-bit rounded normals. It costs up collide and checked against exact            dense runs
    to 36 products against 30 for the interval-  arithmetic. The interval test compares
    overlap test, so a general pair takes 6      interval ends, which needs divisions or much
    cycles at 6 multipliers and an early exit 2  wider products to stay conservative.
    or 3 (DS 2.4, 2.6, 4.5).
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
C4  Admitted by the freeze. The top sends each   The workload run measured 1.02 node-pair     workload run figure (2.458
    environment return's tag one cycle ahead of  tests per cycle at commit 91386fa against    at 4 multipliers);
    its data (env_rsp_next_valid,                2.5. The corrected model (DS 9.3) finds the  model.predict --lane
    env_rsp_next_tag, from the banks' access     444-cycle transform and the 31-cycle         frozen
    registers). The walk tests, pushes and       triangle pair as the limits, and C4 alone
    issues the next child in the cycle of the    worth 0.97 to 1.05. Severity serious.
    data, a 6-entry cache of returned entries
    with a 4-entry local queue serves repeated
    entries, and the pair stack keeps its top 64
    entries in registers (DS 4.2, 4.3). Stack
    bound 129 entries with returns in order
    (N1).
C5  The register block captures the read data in The top's first placement missed 938 ps by   registers run; top
    its own register, and the reg_rdata pin      70 ps from the read multiplexer into the     placement
    register loads from it a cycle later, with   reg_rdata and reg_ack pin registers, about
    reg_ack (IS 5).                              180 um apart (run 03). Severity moderate.
C6  The return buses carry only bits 212:0 of an A trial global route of the top overflowed   top global route
    environment entry and 47:0 of a library      by about 100,000 across the bank cluster,
    entry (DS 8.2).                              3,236 nets against 2,430 tracks (run 03).
                                                 Severity serious.
C7  The top's return checks start three cycles   Gate-level simulation starts from random     gatesim of the lane and
    after a reset has been seen (assertions      states. Before the first reset, and for      the top
    only, no logic changes).                     three cycles after a short one, the checks
                                                 compared returns with a random grant
                                                 history, and every run of the lane's gatesim
                                                 failed (the reset run after a first fix).
                                                 Severity minor.
C8  The triangle tester runs a general pair in   The requirements give one triangle pair      dense run (FIGURE
    windows of ceil(36 / MULTIPLIERS) cycles,    every 5 cycles with 6 multipliers, and 8 to  triangle_pair_cycles and
    with up to three pairs sharing the pool, and 4 with 4 to 8. The RTL tester took 31 cycles multipliers)
    holds the two environment triangles it       for a general pair at 4 multipliers (model
    fetched last (DS 4.5).                       measurement, DS 9.3). A general pair costs
                                                 36 products (C1), so the built tester
                                                 reaches ceil(36/M) cycles, 36 to 42 times M,
                                                 and the goal of 32 stays open. Severity
                                                 serious.
C9  The dispatch decides from registered lane    The worst path of the top at global route    backpressure run
    readiness and offers a lane a query only if  (run 13) is the enable of the clock gate
    its query_ready was high two cycles before   u_dispatch.u_held_gate from lane 3's
    and it was offered nothing since. The result query_ready, about 500 um away, at -390 ps.
    merge follows the same rule. No decision at  Severity serious.
    the centre depends in the same cycle on a
    lane output (IS 2.1, 3.1).
C10 Each RTL register maps to one netlist        The sign-off rtl check of runs 08 and 11:    sign-off rtl check of the
    register. The tester registers coordinates   277 lane registers in u_tester from the      next netlists (not yet
    at 16 bits and extends the sign after the    duplicated sign-extension bits of the pool   run)
    register, and the stations keep their        operands, and 311 at the top from
    arrival-order bits in one packed vector per  u_station*.env_older and lib_older, have no
    request kind (env_order, lib_order).         netlist register of their own. Severity
                                                 moderate.
C11 The lane's assertions start three cycles     The top simulated the lane's netlist because lane and top benches on
    after a reset has been seen, as the top's do the lane RTL's checks fire before the first  the lane RTL
    since C7 (assertions only), and the top's    reset in a run from a random state (DS 10).
    bench simulates the lane RTL.                Severity minor.
C12 The transform poses and computes planes as   The transform took 444 cycles a query        workload run figure
    continuous product streams with up to 8      against a walk of 242 (model measurement of
    triangles in flight, and a transformed query commit 91386fa, DS 9.3), so the walk waited
    waits in a register of its own, so the next  on it. Severity serious.
    query is taken and posed while the previous
    walk runs (DS 4.4).
C13 The lane is reduced to fit the frozen        The first flow synthesis of C4 and C8 to C12 lane floorplan check;
    outline. The tester registers 16-bit         gave 131,841 lane cells, a starting          workload, dense and
    coordinates and only the 17-bit operand      utilization of 75.9% in the frozen lane      reset_load runs
    differences, the transform keeps each        outline of 110.808 by 231.12 um, and global
    selected triangle's normal and reads its     placement stopped with GPL-0301. A flow
    corners again from the vertex store, the     synthesis of the reduced lane gave 111,527
    stack's register cache is written in four    cells and 66.5%. Severity serious.
    banks taken by the low bits of the slot, the
    entry cache holds 6 entries in place of 8
    and the local queue 4 in place of 2 (DS 4.2
    to 4.5).
C14 Timing round of the lane, in two parts. The  The first global placement of the changed    lane global placement
    tag state is read with the registered early  lane (run 17) misses 938 ps by 650.6 ps at   slack (runs 17 and 19);
    tag, returns land in one test-data register, SS on 2,981 endpoints: 1,527 ps from         every bench run;
    and the transform's node-write grant no      u_walk.response_tag through the entry cache  assertions push_with_pop,
    longer depends on the walk's decision. The   lookup and the walk's decision to the stack  pop_and_take,
    four box results are registered and the walk cache, 440 ps over on the tag state, 275 ps  cached_top_stale,
    decides its pushes, pop, lookups and fetch a over from u_walk.stage_source into the       present_stale
    cycle later, so a child fetch leaves 7       transform. Review finding N3 had estimated
    cycles after its parent's request in place   125 ps. After both parts the lane misses by
    of 6. The stack keeps its top entry in a     241.2 ps at global placement (run 19), for a
    register with the entry below read ahead,    workload run figure of 2.432 against 2.458,
    and a tester fetch takes a slot of its own   at that run's one start cycle (DS 9.3 takes
    (DS 4.2 to 4.4). Stack bound 129 entries     the least over start cycles, which the
    with returns in order.                       README's targets table gives). Severity
                                                 serious.
C15 The tester's drop_axis register is kept in   The sign-off rtl check of run 21: the next   sign-off rtl check of the
    binary encoding (an fsm_encoding attribute), states of 137 lane registers differ from     next lane netlist (not yet
    so that synthesis does not recode it. No     the RTL (u_tester.drop_axis[0], pool_t_a,    run)
    logic changes.                               pool_t_b). Synthesis had recoded drop_axis
                                                 one-hot and kept the RTL's names on two of
                                                 its three bits, so drop_axis[0] held
                                                 'value is 0' where the RTL holds 'value is
                                                 1', and the 136 pool operand registers that
                                                 read it followed. Severity moderate.
C16 The walk keeps a flag for each tag, set when A round trip of 128 cycles or more, which    late_fetch, inside the
    the tag's age reaches 64 cycles and cleared  DS 8.5 allows at the lane's ports, was        round_trip run
    at its next issue, so that stat_fetch_rt     reported modulo 128 by the seven-bit cycle
    reads 63 for a return of any age (IS 5, 8).  stamp (136 cycles as 8, 272 as 16), so
                                                 FETCH_RT_MAX could show a busy crossbar as
                                                 nearly idle. Severity moderate.
=== ============================================ ============================================ ==========================

3 Review of the changes
=======================

Changes C4 and C8 to C13 were reviewed in the same way as the first plan,
given only the requirements, the specification and the change. The
review worked the walk's loop with returns out of order, the entry cache
after a reset and a mesh load, the stack bound, the dispatch and merge
under back-pressure from every lane, the reset length and the tester's
schedule through the specification. Its findings are listed below. A case
that it worked without a fault is not listed.

=== ======================================== ======== ======================================== ==========================
ID  Failing case                             Severity Fix, or reason for none                  Covered by
=== ======================================== ======== ======================================== ==========================
N1  A mesh whose boxes all overlap, 10       moderate Open. Replace the derivation, and make   not yet covered: a lane
    levels deep, with returns delayed by 0            progress independent of the bound: above case with a fully
    to 20 cycles out of order across banks,           215 entries no fetch and no local-queue  overlapping mesh and
    fills the stack to 147 to 159 entries             entry while a test is pending, which     random return delays
    (177 with any return order), against the          holds the stack at or below 316 of its
    bound of 117 in DS 4.3, because each              320.
    return leaves three siblings under the
    next return's pushes. The bound that the
    no-deadlock argument rests on is
    therefore unproven.
N2  DS 4.2 lets a transform node write take  serious  Open. Trials in the RTL at 4             workload run figure; RTL
    the posed node macro ahead of a held              multipliers: held pairs ahead of node    trials of the bench at 4
    pair. The model gives 2.31 to 2.40 at 4           writes 2.328, because the transform is   and 6 multipliers
    to 8 multipliers for that rule, and the           as long as the walk and its starved
    workload run measures 2.310 at 4, so 2.5          refit writes stall the planes. A 6-entry
    is out of reach as specified. The                 local queue with an 8-entry cache 2.496,
    predictions above 2.5 in DS 9.3 rest on           and with node writes that displace a
    a tester at 32 products a pair and a              held pair only when 4 boxes wait 2.526,
    second node-write port, which the                 for 3.1% more lane area and a larger
    requirements' macro list does not allow.          lookup on the path of N3. 6 multipliers
                                                      2.531 to 2.606, for 4.7 to 7.0% more
                                                      area. Not built, because the lane misses
                                                      timing on that path (C14) and fills its
                                                      outline.
N3  The data cycle runs from the posed node  moderate Confirmed and larger: 650.6 ps over at   lane setup at SS (runs 17,
    macro through the box compares, the               the first placement (run 17). The        19 and 21)
    choice of the last overlapping child,             decision was moved a cycle later (C14),
    the fetch or queue decision and the               and after sizing the lane misses by 32.0
    request register, about 1,033 ps at SS            ps at global route (run 19). Routed, the
    with RVT cells against 908 ps by the              lane misses by 141.9 ps on the stack's
    figures of DS 8.3.                                top select behind two detoured nets (run
                                                      21). Open.
N4  rst_n falls at the pin in cycle R while  moderate Fixed. query_ready, load_ready and       directed reset probe at
    load_valid or query_valid is high.                reg_ack are cleared from the pin and are every offset of a load,
    load_ready and query_ready were still             low from R + 1 (IS 6, DS 8.5).           query and register stream;
    high in R + 1, so a beat or a query was                                                    the bench's reset run
    taken in R + 1 and then dropped, while                                                     checks the ports from R +
    the logic behind the port was already in                                                   2
    reset.
N5  A return arrives without its early tag   minor    Reachable only if the top breaks the     lane and top assertions
    in the cycle in which another return's            rule for env_rsp_next_valid, which the   env_next_ahead
    early tag arrives. Both need the node             top and the lane assert. The rule is to
    macro, the early one wins, and the late           be stated in DS 4.2 as a condition of
    pair is not tested while its reservation          correct answers.
    is released.
N6  Two replacement rules that correctness   minor    The RTL keeps both rules. The two        reset_load, dense and
    needs are not in the specification: a             sentences are to be added to DS 4.2 and  workload runs
    pair popped in the cycle of an entry-             4.5.
    cache fill must see the cache after the
    fill, and the tester must keep a held
    triangle that a committed pair still
    needs.
N7  The tester gives every pair a whole      moderate Open. The figure is read for general     dense run
    window of ceil(36 / M) cycles, so a               pairs, as DS 4.5 defines it, and stays   (triangle_pair_cycles)
    stream of early-exit pairs (18 products)          at 36 products times M, against the goal
    runs at the rate of general pairs. The            of 32.
    requirement of one pair every 5 cycles
    at 6 multipliers would fit an average
    mix of general and early-exit pairs.
N8  Interface section 1 said every input is  minor    Interface section 1 corrected. The       none (text)
    seen one cycle after its pin, but                 specification's wording in 4.2, 4.3 and
    result_ready is used in its own cycle.            9.3 is open.
    DS 9.3 and 4.2 disagree on when a
    triangle pair goes to the queue, and DS
    4.3 does not say that the free slots are
    counted in the 64-entry register cache.
=== ======================================== ======== ======================================== ==========================


4 Surviving top-level mutants
=============================

The sign-off's mutation check on the top level (RTL of commit 7dc2ef8)
catches 27 of 30 mutants drawn over all modules and 18 of 20 in control
logic, against bars of 26 and 14. The mutants that survived it, in that
draw or in the one before, are listed below with the sign-off's number of
each. Each was applied by hand to a copy of the RTL, limited to the
instance that the sign-off names, and run through every bench run.

=== ======================================== ============================================ ====================
No. Mutant                                   Reason no port shows it, or its test         Covered by
=== ======================================== ============================================ ====================
4   ``u_lane2.u_transform.return_valid[0]``  The draw mutates only the compare with tag   no port shows it
    stuck at 1 in the vertex-ready compare   11, the ready flag of vertex 11. Offset 11
    (cdu_transform.sv, line 185)             is odd and so lies in library bank 1, while
                                             bank 0 returns only the even tags that the
                                             station asks of it (cdu_station.sv, lines
                                             203 and 227). Bank 0 could return tag 11
                                             only from its power-up read tag, before its
                                             first read, and the fetch runs ahead of the
                                             posing. Monitors saw tag 11 in no cycle of
                                             any run.
8   ``u_lane0.reset_n`` stuck at 1 for       The transform's own request is cleared by    no port shows it
    ``lib_req_valid`` (cdu_lane.sv, line     the reset, so the request differs only in
    297)                                     cycle R + 5 of a reset at the pin. Its only
                                             reader, ``u_station0``, is in reset from R +
                                             2 until after the reset ends, which is at
                                             least R + 16 (IS 6), and ``lib_pending`` is
                                             cleared in the same cycle.
9   ``u_merge.skid_data[21]`` stuck at 0     Caught by the skid-buffer check of the       backpressure run
    (cdu_result_merge.sv, line 83)           backpressure run, which reports a hit on
                                             environment triangle 18 where the model
                                             gives 22. The first draw was made before
                                             that check was written, and the second draw
                                             counts it caught.
15  ``u_dispatch.chosen_lane[0]`` inverted   The mutant moves only the lane where the     the choice is free
    (cdu_dispatch.sv, line 98)               next rotation starts. Every offer still goes
                                             to a lane that can take it, and
                                             ``query_ready`` depends on how many lanes
                                             can, not which. What changes is which lane
                                             serves a query, and with it the order of
                                             results and, under bank contention, the
                                             node-pair count and the reported hit, which
                                             IS 2 and 3 leave free.
90  ``u_lane1.u_transform.u_round.rst_n``    The only reader of ``sum_ready`` is          no port shows it
    stuck at 1 for ``sum_ready``             ``sum_valid``, which the reset clears in
    (cdu_transform.sv, line 334, control     every cycle, and the idle state machine
    logic)                                   clears ``sum_ready`` from the second reset
                                             cycle on.
107 ``fetch_offset == 6'd23`` stuck at 0 in  The transform then also fetches library      no port shows it
    ``u_lane2.u_transform``                  words 24 to 31 of the link, which DS 3.4
    (cdu_transform.sv, line 94, control      leaves unused. Their tags have bit 5 clear
    logic)                                   and lie above the last vertex, so no store
                                             takes them, and the only effect is eight
                                             more library requests a query, which the
                                             double buffer hides behind the walk. The
                                             interface fixes no transform latency.
=== ======================================== ============================================ ====================
