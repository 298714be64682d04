.. ==================================================================
.. 13_top_clock.rst  Top clock tree, trials at global route
.. ==================================================================

==============================================
Run 13: top clock tree, judged at global route
==============================================

1 Cause
=======

Run 11 left the top 690 ps short of setup, with 746 ps of setup skew at
the final stage. Two probes of run 10's databases gave the cause:

* The clock path to a bank register (``u_bank_tri2.read_tag[2]``) at
  placement runs through 14 delay buffers (``delaybuf_67_clk`` to
  ``delaybuf_80_clk``, 257 ps) ahead of the register tree's root. The
  tree builder had put the lanes and the 14 clock gates on one macro tree
  and balanced it against the register tree, which it delayed to match
  the lanes' 215.5 ps of insertion (``CTS-0036 inserted 81 delay
  buffers``). The clock stage then delayed the lanes again to meet the
  late registers.
* At the sign-off of run 11 the registers' clock arrivals spread from 610
  to 1,230 ps (5th to 95th percentile 790 to 1,092 ps). The routed leaf
  nets of the gated bank trees were up to three times their placed length
  (``clknet_2_0__leaf_u_bank_tri2.read_clk``: pins within 106 by 38 um,
  534 um of wire, 114 um of it on M3).

2 Trials
========

Each trial started from run 10's placed database and ran the clock, repair
and global-route stages with the changed scripts, outside the flow. Slack
is the flow's own at SS after the hold repair (placement parasitics) and
after global route:

===== ============================================== ========== ========== ======= ========== ========= ======== ======
Trial Change (each adds to the one above)            WNS (ps)   TNS (ns)   Hold    GRT WNS    GRT TNS   GRT hold Skew
                                                     placement  placement  (ps)    (ps)       (ns)      (ps)     (ps)
===== ============================================== ========== ========== ======= ========== ========= ======== ======
run10 flow of commit 4c75ace                         -339.9     -19.2      -80.2   -546.2     -316.3    -232.8   623
1     no wire-length bound, scan_en in repair_design -348.7     -21.6      -80.8   -516.3     -379.8    -198.2   618
2     clock nets on M6 and M7, estimated on M6       -346.6     -8.8       -60.8   -504.1     -268.9    -217.3   623
3     lanes off the tree, fed from the tree's root   -354.4     -4.6       -0.1    -435.3     -204.8    -228.6   592
4     lanes fed from the clock port's net            -390.1     -6.4       -23.0   -390.3     -241.1    -205.0   596
===== ============================================== ========== ========== ======= ========== ========= ======== ======

With the lanes off the tree (trial 3) the tree builder inserted 13 delay
buffers instead of 81, and the mean register latency at placement fell from 893.5 ps
(run 10) to 596.4 ps. Fed from the tree's root, 500 um from the clock port on the west
edge, lanes 2 and 3 came 42 and 70 ps after the registers with no delay
buffer. Fed from the port's net (trial 4), lanes 0 and 1 take 9 and 7
delay buffers and end within 7 ps of the registers; lanes 2 and 3 still
come 34 and 78 ps late. Trial 4 has the best slack at global route and
went into the flow (commit 82671af).

Trials 1 and 2 also ran repair_design on the global-route parasitics. It
had not ended its first iteration after 25 minutes (the log printed only
``RSZ-0104`` for the unused SRAM data bits) and was stopped, so the flow
still repairs only before global route.

The worst path of trial 4 is the clock-gate enable of
``u_dispatch.u_held_gate``, launched by lane 3's ``query_ready`` about
500 um away (-390 ps). The setup skew that remains is between the registers of
the request station of lane 1 (910 ps at global route) and lane 1's clock
pin (338 ps, before the lane's own insertion delay).

3 Flow run
==========

The flow of commit 82671af, from the floorplan to global route
(``make build/fenugreek_cdu/5_1_grt.odb THREADS=8``):

It repeated trial 4 to the last figure. The tree builder inserted 13 delay
buffers, the clock port's net took 11 repeaters to the lanes, the repair
after the tree inserted 673 buffers on 92 nets (the scan enable's tree
among them) and 5,956 hold buffers (8,581 in run 10), and the global route
ended without overflow in 17 minutes:

============================== ========== ========== ========== ============
Point in the stage             WNS (ps)   TNS (ns)   Hold (ps)  Area (um2)
============================== ========== ========== ========== ============
placed and repaired, ideal     -33.6      -0.74      -7.6       136,495
after the tree and clock pins  -438.0     -31.3      -277.6     -
after setup repair             -390.1     -6.1       -288.5     -
after hold repair              -390.1     -6.4       -23.0      -
after global route             -390.3     -241.1     -205.0     137,255
============================== ========== ========== ========== ============

======= ========== ========= =========
Layer   Resource   Demand    Usage
======= ========== ========= =========
M2      1,962,431  395,793   20.2%
M3      2,332,000  385,132   16.5%
M4      1,791,977  268,894   15.0%
M5      1,975,452  324,377   16.4%
M6      5,345,691  1,235,512 23.1%
M7      5,340,703  283,445   5.3%
======= ========== ========= =========

The picture shows the placed strip at global route, with the cell density
over the central region.

.. image:: 13_top_global_route.png
   :width: 700

4 Not done
==========

Detailed routing was not started: the top misses setup by hundreds of ps
on the lane-to-centre paths, which the budget report of run 12 shows
outside the lanes, and no clock change reaches those. The routed figures of
runs 10 and 11 stand until the next route.
