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
third, with neither, diverged in the same way as the first, with the density
penalty growing without bound. The same scripts converged with the 75 um
abstract of run 03, so the cause lies in the wider strip or in the placed
lane's abstract, and it has not been found. The top-level region is 80%
fixed area (the lanes, the banks and the taps) for 3,768 um2 of movable
cells.

3 Outcome
=========

The top has no placement with the real lane. The script change of the
second and third runs was taken back, since neither helped. The outline
question (a lane three times its planned area) comes first, because the strip
must be derived again before the top is placed for sign-off.
