.. ==================================================================
.. 10_top_routed.rst  Top clock pins, repair, routing and sign-off
.. ==================================================================

======================================================
Run 10: top to GDS, with its clock pins and its repair
======================================================

1 Runs
======

The top was built from a clean top build folder with the routed lane's
views of run 06 (``make top-cts``, then ``make top-route THREADS=8`` and
``make top-final``), on the RTL of commit 7833100 and the flow of commit
4c75ace. The strip is still 1,006.1 by 194.4 um. Slack up to global route is
the flow's own at SS with propagated clocks; the sign-off figures are in
section 6.

2 Rows and supply grid
======================

In run 07 the south row's VSS rail lay half outside the die and 838 cells
were off the grid. The floorplan now removes the south and north rows, so
that the rows stop one row short of the die's edges; the lanes still span
the whole height. A first try with a core inset by one row failed, because
initialize_floorplan refuses a macro outside the core:

.. code-block:: text

   [ERROR IFP-0002] u_lane0 (131.544um, 194.400um) does not fit in the core
   area: (0.000um, 0.270um) - (1006.128um, 194.130um)

The repair stage now checks both nets once every cell is placed, and both
pass (``All shapes on net VDD are connected``, the same for VSS). The same
check at the supply-grid stage fails, because the cells are not placed
there yet, so it is not made there.

3 Clock pins
============

The tree stage builds the tree as in run 07 and saves it. A new stage
(``clock_pins``) then treats the lane and SRAM clock pins:

* Each lane's clock pin had been driven from a buffer in the open area
  beside the lane, and the wire gave 319 ps of slew at the pin at SS. Each
  lane now has a BUFx16f in the channel beside its pin. Its clock then came
  78 to 90 ps before the mean register latency (counting the lane's
  insertion delay of 215.5 ps from its SS view), so BUFx4 delay buffers are
  put in front of it, one at a time, while the lane is more than 10 ps early:
  3, 3, 1 and 3 buffers, leaving the lanes at -9.8, +1.0, +14.8 and -4.0 ps.
* In run 07 each SRAM hung on a register leaf net, and the wire from the
  leaf buffer to the SRAM pin added up to 157 ps at FF; four SRAMs were 74 to
  173 ps late, and most of the 2,689 hold misses after the tree were SRAM
  inputs. Each SRAM now has a BUFx8 beside its clock pin, driven from the
  register-tree net whose measured arrival, after up to eight tries, comes
  nearest 30 ps before the mean register latency (the SRAM inputs need 50 ps
  of hold, and their read paths are the longer ones). The SRAMs end at
  -58.9 to +21.1 ps from the mean.

The resizer's insert_buffer stopped on the second SRAM (``EST-0104
inconsistent parasitics state``), so the SRAM and delay buffers are made in
the database.

The mean register latency at SS is 893.5 ps. The register tree, 9 to 10
buffers deep over 640 um, spreads the ungated registers from -57 to +131 ps
around the mean, and the gated groups' means lie between -60 and +37 ps
(a probe of this run's clock-pin database). The registers of the register
port, at the west end of the strip, are the latest, which gives the input
hold misses below.

4 Repair after the tree
=======================

A new stage (``cts_repair``) repairs design rules, the worst 20% of the
setup endpoints, and hold at both corners with a 10 ps margin. Its first
version ran setup repair without a bound; buffer removal took the buffers
off the configuration wires to lane 3 and made the worst slack 87 ps worse
(-362 to -449 ps), and the run was stopped after 1,160 iterations. Buffer
removal is now off, and repair_design also buffers nets longer than 120 um,
which added 3,827 buffers on 2,235 nets and itself made the worst slack
worse (-362 to -419 ps).

============================== ========== ========== ========== ============
Point in the stage             WNS (ps)   TNS (ns)   Hold (ps)  Area (um2)
============================== ========== ========== ========== ============
placed and repaired, ideal     -33.6      -0.74      -7.6       136,495
after the tree and clock pins  -362.1     -51.5      -235.7     136,714
after repair_design            -419.4     -56.2      -234.7     137,638
after setup repair             -339.9     -18.7      -284.8     -
after hold repair              -339.9     -19.2      -80.2      138,272
after global route             -546.2     -316.3     -232.8     138,272
============================== ========== ========== ========== ============

Hold repair inserted 8,581 buffers, 5,972 of them in chains of two or more.
The hold that it left (-80 ps) is on the register port's inputs, whose
registers are the latest of the tree. The worst setup path is still the
clock-gate enable of ``u_dispatch.u_held_gate``, launched by lane 3's
``query_ready`` about 500 um away (-340 ps); next come the station-to-bank
grant paths (-138 ps).

5 Global route
==============

The global route took 17 min 50 s on one core and ended without overflow,
after 18 extra iterations against the 6 of run 07:

======= ========== ========= =========
Layer   Resource   Demand    Usage
======= ========== ========= =========
M2      1,962,430  487,148   24.8%
M3      2,332,000  423,075   18.1%
M4      1,791,977  284,008   15.9%
M5      1,975,452  356,688   18.1%
M6      5,345,691  1,152,897 21.6%
M7      5,340,703  307,172   5.8%
======= ========== ========= =========

Slack fell from -340 to -546 ps and TNS from -19.2 to -316.3 ns with the
global-route parasitics, and hold from -80 to -233 ps. The tree's setup
skew grew from 429 to 623 ps. Its cause was not found within this run.

A trial on the clock-pin database, not in the flow, balanced the tree by
delay buffers: one in front of an early clock gate or leaf buffer for each
22 ps that its registers lay before the 90th percentile of latency (327
buffers). It raised the 5th percentile of register latency from 835 to
925 ps and left the 95th at 999 ps, and it moved setup from -362 to -313 ps
and TNS from -51.5 to -45.3 ns at placement, with the lanes and SRAMs left
at the old mean.

6 Detailed route and final stage
================================

Detailed routing on M2 to M7 took 2 h 59 min on 8 threads (peak 29.3 GB).
Its violations fell from 33,672 after the first iteration to 3,493 after
the fourth and 250 after the seventeenth, and it ended after the twentieth
with 179. They lie mostly in the south band under the middle SRAM column
(x = 505 to 520 um, y under 8 um) and on M5 between the south query pins
and the VDD straps. The final stage placed fill, wrote the database, DEF
and netlist, found both supply nets connected, and extracted:

.. code-block:: text

   fenugreek_cdu: final, extracted
   worst slack max -690.4
   tns max -488563.7
   worst slack min -315.6
    746.39 setup skew

The GDS, with the routed lane's GDS merged, was written by ``stream.py``
(254 MB). The picture shows the routed top; the lanes are drawn as blocks.

.. image:: 10_top_routed.png
   :width: 700

7 Bank-cluster boundaries
=========================

``scripts/boundary_tracks.py`` on the final DEF counts the routed nets
across each column boundary of the bank cluster (specification, section 8.2,
track budget: 2,285 usable M6 tracks, 2,686 in all). Its first version
counted nothing on the routed DEF, because its pattern took the opening
bracket of a DEF point for a via name; it was fixed and run again:

.. code-block:: text

   BOUNDARY 1 x   428.32 um  M2 481  M4 620  M6 518  total 1619  M6 518 of 2285 (23%), all 1619 of 2686  ok
   BOUNDARY 2 x   486.86 um  M2 553  M4 689  M6 475  total 1717  M6 475 of 2285 (21%), all 1717 of 2686  ok
   BOUNDARY 3 x   540.42 um  M2 326  M4 340  M6 682  total 1348  M6 682 of 2285 (30%), all 1348 of 2686  ok
   BOUNDARY 4 x   589.02 um  M2 323  M4 477  M6 416  total 1216  M6 416 of 2285 (18%), all 1216 of 2686  ok

With budgets of 1,000 and 1,200 the same DEF fails at boundary 4 (OVER), and
the placed DEF fails as unrouted. The M2 and M4 counts at boundaries 1 and 2
exceed the budget's band shares (120 and 281 tracks), which the budget does
not hold per layer; the totals stay within it.

8 Not done
==========

No ECO was made on the routed top: its misses are hundreds of ps, where an
ECO mends tens. The register tree, the scan-enable tree and the supply feed
are the next changes (run 11).
