.. ==================================================================
.. 39_repeatable_lane.rst  Two builds of the lane from empty build
..                         folders, and the route that leaves no
..                         marker
.. ==================================================================

=====================================================================
Run 39: the lane built twice from empty build folders
=====================================================================

Run 39 looks for the first stage whose result differs between two
builds of one commit, mends it, and builds the lane twice from empty
build folders on this machine (build A in the main checkout, build B
in a clean clone of the same commit), with the thread counts that the
Makefile pins (4 a stage, 12 for the detailed route). It then tries to
take up the markers that the detailed route's bound leaves, in the new
rounds of the route stage.

1 The first stage that differed
===============================

Two builds of commit 2c57888 from empty build folders, started
together, gave byte-identical results through synthesis, the floorplan
stages and the scan swap. Their global placements put every cell in
the same place, but the two databases differed in the member order of
the two port-register fences (the DEF's ``GROUPS`` section).
``flow/cdu_lane/port_fences.tcl`` sorted the fences' registers with a
plain ``lsort`` of their database handles, which are memory addresses
and differ from session to session. The legalizer of the next stage
takes a group's members in that order, and the two detailed placements
then differed in 260 lines of the DEF's placement (displacement
28,163.1 against 28,162.2 um, legalized wire length 546,845.4 against
546,846.5 um). Every later stage of the two builds could then differ,
which is how runs 34 and 38 came to read 959.4 and 959.5 mm at the
reroute stage and to end the detailed route clean and with one short.

Commit 13b0f07 sorts the fences' members by name. The flow's other
sorts order by coordinates or names, with ties kept in the database's
order, and no other sort of database handles was found in either
level's flow.

2 Two builds from empty build folders
=====================================

Both builds ran the stages of commit 13b0f07 through the reroute stage
and the first session of the route stage of commit 9c8b2db (the inputs
of those stages are unchanged up to commit f8a7c37), build A from 22:41
and build B from 22:41 on the
same machine. Every stage's result is byte-identical
(``runs/39_lane_digests.txt``), the top's synthesis too:

=============================== ======================================
Stage                           Both builds
=============================== ======================================
synthesis                       111,423 cells
detailed placement              110,287 cells, setup +1.90 ps, hold
                                +11.19 ps (placement parasitics)
clock tree                      118,457 cells after 5,290 hold
                                buffers, setup -89.1 ps, hold +8.9 ps
global-route stage              955.8 mm, setup +10.06 ps, hold +10.04
                                ps
reroute stage                   960.5 mm, -16.7 ps before its repair,
                                +0.38 ps and hold +6.49 ps after it
detailed route, first session   30 passes (its bound), 3 markers,
                                757.0 mm, 1,439,585 vias, 1 h 25 min
                                (A) and 1 h 24 min (B)
=============================== ======================================

The figures are the flow's own at SS with propagated clocks. This
layout is not run 38's: the fences' member order moved the legalized
placement, and every stage after it.

The three markers lie beside the node SRAM's pin column at x 41 um, y
168 to 170 um: two spacing faults on M3 to VDD (nets ``net20167`` and
``u_transform/_001432_``) and a short on M4 between ``net92`` (a tie
net of the triangle SRAM) and VSS. Before commit 9c8b2db they would
have gone to the stream as run 38's short did.

3 Rounds after the bound
========================

The route stage now routes again the nets of the markers that its
bound leaves, in up to three rounds, each in a session of its own
(``flow/common/route_markers.tcl``), and fails on any marker after the
third. The first round of build A was stopped by the machine's memory
(48 GB): build B's first session and build A's first round ran at once
(about 34 and 28 GB), and the kernel ended build A's round. Build A's
layout is byte-identical to build B's up to that point, and build B
goes on alone.

Build B's first round (commit 9c8b2db), in a new session, stopped 2
min into its first pass with DRT-1231: three scan-enable pins of
``u_transform`` flops (``vertex[11][20]``, ``vertex[5][46]`` and
``triangle_index[31][9]``), on nets that the round had not touched, had
no access point in the routed lane. Commit 8f4671a runs a round again
while the router stops so, with the nets of the pins that it names
routed again too (``flow/common/route_round.sh``); the three pins of
the stopped attempt were listed by hand as the script lists them, and
the round was run again. It routed the three marker nets and the three
scan-enable leaf nets again, went from 142 violations after its first
pass to 3 after its sixth, and still had 3 after its sixteenth, where it
was stopped: rerouting the nets alone does not move them.

The three markers lie beside the M3 and M4 pads of a VDD and a VSS via
stack (x 41.00 to 41.28 um), with ``u_transform/_076765_`` (NAND2x1, a load of
``u_transform/_001432_``) placed under the VDD stack. Commit f8a7c37
makes each round move the cells under each marker's box, widened by 0.3
um, out of it before the nets are routed again: a placement blockage
over the box, the legalizer with every cell farther than 3 um locked,
and the blockage removed. The route stage's input signature was brought
to each new commit by hand before the round was run again, since the
first session's path is unchanged by them.

With commit f8a7c37, build B's first round moved 208 cells (1.7 um on
average, 7.9 um at most, Manhattan) and routed 332 nets again. Its
first pass ended with 18,931 violations, against 142 in the round
without moves, and its second with 5,877; the cause of that count was
not looked for. The
round was still running when the session ended, so the lane's route
stage has not been seen to end with no marker, and the lane of run 39
has no routed database, GDS, views or sign-off.

4 What failed or went unchecked
===============================

* The lane's route stage has not ended on run 39's lane; whether its
  rounds leave no marker there is not known, and the step that moves
  cells was seen to work only on the flow's small example block.
* No eco, finish, stream or views stage, no sign-off and none of the
  own checks ran on run 39's lane, and no top was laid out on it. The
  rows of ``signoff/pending`` are those of run 38's layout, less the
  three rows of its short, and may not fit the layout that the committed
  files build.
* The top's stages after synthesis were not built twice, so their
  repeatability is not shown; their scripts were read for sorts of
  database handles, and none was found.
* No whole ``make signoff`` of a clean checkout ran on the committed
  files, and the hand-off views were not rebuilt.
* Build A's first round was ended by the kernel for memory, because
  build B's first session started when build A's first session ended,
  while build A's round needed as much memory again. Two route sessions
  of the lane do not fit this machine's 48 GB together.
* The repeat of a round after DRT-1231 was made by hand once, with the
  pins listed as ``route_round.sh`` lists them; the script's own repeat
  was seen only on a test command.
