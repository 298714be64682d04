.. ==================================================================
.. 02_lane_placement.rst  Lane placement at 938 ps
.. ==================================================================

==============================
Run 02: lane placement
==============================

1 Runs
======

The lane was taken through floorplan, pins, macros, grid, scan swap, global
placement with its four chains stitched by location, and detailed placement
with repair (``make lane-place THREADS=6``), twice. The first run used the RTL
of commit bc149f1 and the second that of commit 108a4dd. Slack is at SS with
5% derates and 30 ps setup uncertainty, with ideal clocks.

2 First run
===========

The first run missed by 91 ps. The report listed these paths, all inside
the lane's units:

.. code-block:: text

   u_tester/issue_chunk[0] -> u_tester/pool_t_a[66]      -91.4 ps   27 levels
   u_pool/pool_p[3]        -> u_tester/dot_sum[2][34]    -66.9 ps   28 levels
   u_transform/corner[*]   -> vertex select               -71.0 ps
   u_walk/u_stack/top_index -> u_walk/tag_link            -50 ps     20 levels

The tester selected its operand terms and subtracted them in one cycle, and
it added the pool's output through a bypass multiplexer into a three-input
36-bit sum. The transform looked up a triangle's vertex indices and selected
its vertices in one cycle.

3 Fix
=====

The tester now registers the selected terms and subtracts in the next cycle,
and its dot sums start from the product registers one cycle after the last
product returns. The transform looks up the next triangle's indices while
the current plane is computed. A tester pair takes up to three cycles more
(24 cycles for a general pair at 6 multipliers, was 21), and the workload
figure moved from 1.018 to 1.02. The walk's pop loop was not changed.

4 Result
========

The figures of both runs are listed below.

====================== ============ ============
Figure                 First run    Second run
====================== ============ ============
WNS at SS              -91.4 ps     +0.28 ps
TNS                    -42.19 ns    0.00 ns
hold slack at SS       7.3 ps       9.8 ps
cells after repair     85,776       81,722
utilization, placed    58%          57%
SLVT share             17.8%        15.6%
lane core              131.1 x      131.5 x
                       194.4 um     194.4 um
====================== ============ ============

The worst path of the second run is still the tester's dot sum
(``u_tester/product[6][5]`` to ``u_tester/dot_sum[2][33]``, 878 ps against
878 ps required). The starting utilization is 52.9% (9,697 um2 of cells and
3,463 um2 of macros). The chains hold 2,234 or 2,235 flip-flops each.

Not run here: the clock tree, routing and the views. A trial of those stages
on an earlier netlist reached global route with no overflow but did not
converge in detailed routing (30,453 violations after the first pass, mostly
on M2), so the lane has no GDS yet.
