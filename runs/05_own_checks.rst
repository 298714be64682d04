.. ==================================================================
.. 05_own_checks.rst  First runs of the project's own checks
.. ==================================================================

=============================
Run 05: the project's checks
=============================

1 Runs
======

The project's own checks were run on the databases of the lane's first
placement (run 02) and the top's placement (run 03), and on the RTL of
commit bc149f1. Each was also run once on a broken input, outside the
repository, and failed as it must.

2 Results
=========

The results are listed below.

=========================== =============================== ======================= ========
Check                       Input                           Figure                  Result
=========================== =============================== ======================= ========
floorplan and scan targets  lane, global placement          4 chains of 2,163 or    pass
(check_floorplan.tcl)                                       2,164 flops, 52.9% at
                                                            the start
floorplan and scan targets  top, setup repair               20 chains, 4 own of     pass
                                                            1,324 flops
four-state reset            RTL, X and three random starts  0 unknown control       pass
(reset_sim.sh)                                              outputs in 2,880
                                                            samples a run
scan shift                  lane, global placement          4 of 4 chains           pass
(scan_shift.tcl)
scan shift                  top with lane, setup repair     20 of 20 chains         pass
SLVT share                  both synthesized netlists       lane 22.8%, top 20.2%   pass
channels                    top, setup repair               port column 10.37 um,   fail
                                                            central region to
                                                            lane 2 10.15 um
=========================== =============================== ======================= ========

The broken inputs were: a lane database with a rotated, off-track macro, a
row under a macro, a moved pin, a broken chain and an unswapped flop (seven
figures failed); a copy of the RTL without the reset of ``result_valid``
(401 unknown samples a run); a flop whose scan enable was moved to a
functional net (129 of 129 bits wrong on its chain); and an IR report of
0.8% plus 2.4% (3.2%, over 3%).

3 Open
======

The channel widths miss by 0.37 and 0.15 um, because the floorplan places
the lanes on the site grid. They are taken up with the outline at RTL
freeze. Flat timing, the budget report and the IR share need the routed
databases and the sign-off's parasitics, and have not run. The four-state
reset simulation elaborates the RTL with Yosys first, because Icarus does not
read every construct of the RTL, so it propagates unknowns more
pessimistically than a plain RTL simulation.
