.. ==================================================================
.. 04_top_placement_real_lane.rst  Top placement with the placed lane
.. ==================================================================

=========================================
Run 04: top placement with the real lane
=========================================

1 Runs
======

The top was placed again on the RTL of commit 108a4dd with the abstract and
timing views of the placed lane (``make lane-abstract``, then ``make
top-place TOP_VIEWS=build/cdu_lane/abstract``). The lane is 131.5 um wide, so
the floorplan script derived a strip of 1,006.1 by 194.4 um:

.. code-block:: text

   fenugreek_cdu: a lane of 131.544 um makes the strip 1006.128 um wide, over the slot's 780 um

Global placement did not converge in three runs, each stopped by hand.

=================================== =========== ============= ================
Global placement                    Iterations  Overflow      Wirelength
=================================== =========== ============= ================
timing- and routability-driven      11,560      0.71          16.5 x 10^6
routability-driven                  4,110       0.89          1.13 x 10^6
plain                               2,450       0.71          12.0 x 10^6
=================================== =========== ============= ================

2 Diagnosis
===========

In the first run the overflow fell to 0.19 by iteration 1,548, then the
mid-placement repair inserted buffers and the wirelength rose tenfold while
the overflow went back to 0.7. In the second the routability loop could not
reach its target (GPL-0089) and the overflow cycled between 0.5 and 0.9. The
third, with neither, diverged in the same way as the first.

The placer counts the soft blockages over the channels as fixed area (it
reported 39,598 um2 free, against about 50,100 um2 by geometry). The lanes
span the strip's height, so the channels between lanes 0 and 1 and between
lanes 2 and 3 became closed pockets with no free area. The fetch pins of
lanes 0 and 3 open into them, and those of lane 1 into a blocked channel with
the register-block fence behind it. The 1,841 tie cells at the lanes'
trimmed return inputs, and the buffers of the timing-driven repair on nets to
lane pins, sat in those pockets, so the overflow could not fall, the density
penalty grew without bound and the other cells were scattered. With the
channels opened, the register-block fence diverged on its own (GPL-0307).

3 Fix and result
================

The channel blockages and the register-block region were removed from the
macro stage, each with its reason in the script, and the top was placed with
the committed timing- and routability-driven settings. Global placement
stops on its divergence check and reverts to its best snapshot (iteration
2,080, overflow 0.191). The figures are listed below, at SS with ideal
clocks.

=============================== ========== ========== =========
Stage                           WNS (ps)   TNS (ns)   Hold (ps)
=============================== ========== ========== =========
global placement                -104.9     -0.164     -7.8
repair_design                   -27.6      -0.250     -7.7
setup repair                    +11.0      0.000      -7.7
=============================== ========== ========== =========

The placement is legal (``check_placement``) with 135,065 um2 of cells and
macros (69% of the core). The paths that bind cross the cluster between
stations (``u_station3.env_bank[1]`` to ``u_station0.env_valid[6]``, +11.0
ps) and run through the register block's 32-bit counters (+13.2 ps).

.. image:: 04_top_placed_real_lane.png
   :width: 600

A trial global route of four overflow passes left 79,404 of overflow, 69,378
of it on M6, almost all over the lanes: the lane abstract blocks M1 to M5
over the whole lane, so M6 is the only east-west layer left there for the
return and query buses. The bank cluster itself had about 875. With
global-route parasitics WNS was -134.3 ps.

4 Open
======

Global placement ends on a reverted snapshot rather than a normal finish.
Without the fence, the register block's 391 flip-flops sit in the channel
between lanes 0 and 1 (median x 146 um), which takes room that repeaters
need and departs from the specification's placement of the register block
west of the banks. The trial route warned of ground wiring outside the die
(GRT-0041) from the grid script. Scan-shift timing and hold at FF were not
run.
