.. ==================================================================
.. 07_top_global_route.rst  Top clock tree and global route
.. ==================================================================

=========================================
Run 07: top clock tree and global route
=========================================

1 Runs
======

The top was placed again with the routed lane's views of run 06 (first
repair) and taken through the clock tree and global routing (``make
top-place top-cts``, then the global-route stage, ``THREADS=4``), on the
RTL of commit 7833100. The strip is still 1,006.1 by 194.4 um. Slack is the
flow's own at SS with propagated clocks after the tree. The picture shows
the placement density at global route, with the lanes as full blocks.

.. image:: 07_top_global_route.png
   :width: 700

2 Global-route overflow
=======================

The trial global route of run 04 overflowed by 79,404, and the first pass
of this run by 233,469, mostly on M6 over the lanes. The router's resource
report gave M6 3,820,720 tracks with the lanes present and 5,345,691 without
them. Probes found the cause in the router: over a macro whose obstruction
covers M5 it keeps 3 M6 tracks a gcell, against 8 over the SRAMs. Removing
the supply grid changed nothing, a lane abstract without its M5 obstruction
restored M6 to 8, and a top-level M5 obstruction over the same area blocked
M5 without derating M6. The lane abstract itself is correct.

For the global route the lanes now take a run-time copy of their master
without the M5 obstruction, the same M5 area is blocked by top obstructions
(outside the lane's south row of M5 query and result pins), and the real
master is restored before the database is written. M6 and M7 are no longer
derated. The results are listed below.

=========================== ============= ==================
Figure                      Run 04 trial  Run 07
=========================== ============= ==================
total overflow              79,404        0
M6 overflow                 69,378        0
global-route time           -             25 min, one core
=========================== ============= ==================

The M6 nets that cross each column boundary of the bank cluster number
1,128, 1,176, 1,535 and 931, against the 2,285 usable M6 tracks of the
track budget (specification, section 8.2), so the busiest boundary uses
67%. Over a lane, M6 carries at most 786 of its 3,037 tracks. The router's
CUGR option took 30 s but left 72,721 of overflow.

3 Clock tree
============

The placed lane's abstract put the whole unbuffered lane clock net on its
clock pin (3,861 fF at SS, 688 ps of clock-tree path), and a tree built on
it reached 17.4 ns of latency. The clock-tree stage now stops on a lane
clock pin above 20 fF. With the routed lane's views the lanes stay on the
tree builder's macro tree with their Liberty insertion delay (217.9 ps at
SS), and the SRAM clock pins are hung on register leaves chosen by latency
and distance.

The tree does not meet its targets. The mean register latency is 898.6 ps
at SS, the lanes come out 33 to 58 ps before it, six SRAMs within -7 to
+52 ps and the four in columns D and E 74 to 173 ps late. Setup skew is
458 ps after the tree. The clock gates receive their clock about 200 ps
before the registers that launch their enables, so the worst path is a
clock-gate enable (``u_dispatch.u_held_gate``, -302 ps). Setup and hold
repair both stalled in their first pass and were taken out of the stage.

4 Result
========

The figures are listed below.

================================ ========== ========== ========== ========
Stage                            WNS (ps)   TNS (ns)   Hold (ps)  Overflow
================================ ========== ========== ========== ========
placed and repaired, ideal       -14.4      -0.02      -7.7       -
after the tree, no repair        -324.0     -14.5      -242.8     -
global route, no repair          -508.0     -173.7     -447.9     0
================================ ========== ========== ========== ========

5 Not done
==========

Detailed routing was started on the global-route database and stopped by
hand after 8 minutes, at 20% of its first pass with 6,888 violations and
19 GB, because it could not finish in the time left. Fill, extraction,
the routed GDS, port skew and the port timing of the top were not reached.
``check_power_grid`` fails on VSS: the bottom-row VSS rail lies half
outside the die and is not connected, which leaves 838 instances off the
grid (the cause of the warning seen in run 04). The floorplan or the grid
must be changed for it, and neither change has been tried.
