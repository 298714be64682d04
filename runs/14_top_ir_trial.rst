.. ==================================================================
.. 14_top_ir_trial.rst  Top supply grid, static IR trial
.. ==================================================================

=================================
Run 14: top supply grid, IR trial
=================================

1 Cause
=======

The sign-off of run 11 found a static drop of 8.03% on VSS against the
top's 2%. Its worst points are the four lanes: the solver takes each lane's
44.7 mW in at one point at the lane's centre, and the report lists
``u_lane0`` to ``u_lane3`` at y = 97.2 um with 56.0 to 56.2 mV. The SRAMs
follow with 15.3 mV, and the worst standard cell of the top drops 14.8 mV
on VSS (2.12%) and 14.4 mV on VDD (2.05%).

2 Trial
=======

A trial outside the flow solved VSS on the placed top of run 13 (the
database after the repair stage) with the sign-off's layer resistances,
its sources on the M9 pins, each lane at 44.7 mW and each 256x256 SRAM at
10 mW, and the standard cells at the timer's power with an input activity
of 0.1. The grid was then built again with denser M8 or M9 straps, all
other settings as in the flow:

======================= ========== ================ ========== ==========
Grid                    Lane point Worst top cell   SRAM       Total
                        (mV)       (mV)             (mV)       (% drop)
======================= ========== ================ ========== ==========
M8 and M9 at 21.6 um    56.2       17.3             15.4       8.03
M9 at 10.8 um           54.9       16.9             14.6       7.84
M8 and M9 at 10.8 um    32.1       6.3              7.8        4.59
======================= ========== ================ ========== ==========

The first row repeats the sign-off's 8.03% to the hundredth. The drop
lies in the M5 straps between the M8 straps, not in M9: halving the M8
pitch brings the top's cells to 0.91% and the SRAMs to 1.1%, while
halving the M9 pitch alone changes little. The lanes' points stay at 4.6%,
since the whole lane current still enters at one point.

3 Not done
==========

The denser M8 grid is not in the flow. It doubles the M5 to M8 via stacks,
which take M6 and M7 tracks over the lanes and the banks, so it must be
judged at global route in the next pass. The drop at the lanes' single
points is the solver's model of a hardened block and not a figure of the
lane's own grid (0.33% alone, run 08).
