.. ==================================================================
.. 09_own_checks_routed_lane.rst  Own checks on the routed lane
.. ==================================================================

=========================================
Run 09: the project's checks, routed lane
=========================================

The project's own checks were run on the routed lane of run 06 and the
sign-off report of run 08. The top has no routed database, so its parts
of these checks could not run and fail as they must. The results are
listed below.

=============================== ============================== ================ ======
Check                           Input                          Figure           Result
=============================== ============================== ================ ======
scan shift                      lane final netlist             4 chains of      pass
(``make scan-shift-cdu_lane``)                                 2,234 or 2,235
                                                               flops, 8,937 of
                                                               8,937 on chains
SLVT share, lane                lane final netlist             15.1%            pass
lane utilization, floorplan     lane scan-swap database        52.9%            pass
IR drop, lane                   run 08 report                  0.33%            pass
fetch round trip                run 08 report                  5 cycles         pass
node-pair tests per cycle       run 08 report                  1.02             fail
SLVT share, top                 top final netlist              not measured     fail
channels                        top final database             not measured     fail
IR drop, top and sum            top sign-off report            not measured     fail
flat timing, budget report      both levels' final netlists    not run          fail
=============================== ============================== ================ ======

Chain 3 inverts, and its check compares the inverted pattern. The scan
shift of the four lanes' chains through the top, the flat timing in func
and shift modes at SS and FF and the budget report in the four placements
wait for the routed top. Each script was seen to fail on a bad input
outside the repository: a missing or foreign parasitics file, a corner
that does not exist, a chain input tied low (a chain of 14 flops and 2,220
flops on no chain), an IR drop of 1.4% and a netlist made all SLVT.
