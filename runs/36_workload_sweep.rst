.. ==================================================================
.. 36_workload_sweep.rst  The sustained workload over start cycles
.. ==================================================================

=====================================================
Run 36: the sustained workload from every start cycle
=====================================================

Run 36 is not a layout run. It measures the sustained workload of the
specification (section 9.3) on the RTL of both levels as frozen (lane
bce0bda, top 7dc2ef8), with ``scripts/workload_sweep.py`` at 8 jobs, as
``make workload-sweep THREADS=8`` runs it. The script builds the top's
testbench with Verilator, with the memory models of ``sim/``, and runs
its workload run with ``+start_gap=0`` to ``575``: the same load, then
the same 310 queries offered back to back, the first taken from 576
successive cycles. The run took 5 min 9 s (2 min 45 s of it the build).

1 Why the figure moves
======================

Once the mesh is loaded, two orders keep moving while the unit waits:
the crossbar's arbitration turn (``cdu_match``, 32 cycles) and each
tester's window (9 cycles at 4 multipliers). The queries meet another
phase of them from each start cycle, and the colliding walks end on
other hits, so the node-pair tests and the cycles both change. Every
run ends in BENCH PASS, with every answer checked against the committed
expected results: 310 results, of which 114 collide, from every start
cycle. Both orders repeat every 288 cycles, and the script requires the
second 288 runs to repeat the first exactly, which they do, so the 288
phases are every phase that a start cycle can meet.

2 Figures
=========

Start cycles are counted from E, the first cycle with ``rst_n`` high
after the bench's reset, as the bench prints them.

========================================== ==================================
Figure                                     Run 36
========================================== ==================================
least over the 288 phases                  2.398 (37,499 tests in 15,640
                                           cycles, first query in E + 2158)
greatest                                   2.467 (E + 2233)
mean over one period                       2.436
node-pair tests, cycles                    36,769 to 38,009, 15,013 to 15,660
start gap 0, the sign-off's workload run   2.432 (E + 2114), as the sign-off's
                                           own run reads with its memory
                                           models; 106 phases lie below it
goal                                       at least 2.5: missed
========================================== ==================================

The least, 2.398, is the workload figure: the design meets the workload
only if it meets it from every start cycle. It stands in the README's
targets table and in the pending row of the goal. ``runs/36_workload_sweep.txt``
holds the script's report with the five least and three greatest phases.
``make check-targets`` now judges the goal on the sweep's least figure
and prints the sign-off's single figure beside it; on run 35's build it
reads 2.398, a miss, and 2.432 for the sign-off run.

3 Checks of the checks
======================

* With ``--period 96`` (a multiple of 32 but not of 9) the script fails:
  "the runs do not repeat with period 96 at 96 start gaps, first at gap
  0: 37779 tests in 15531 cycles, against 37422 in 15372" (exit 1).
* ``scripts/check_targets.py`` with a sweep summary that does not exist
  reports the workload as not measured and fails (exit 1).

4 What stays open
=================

The workload goal is missed by 4.1% at the least phase (2.398 against
2.5), and by 1.3% even at the greatest (2.467). The RTL is unchanged by
this run. The sign-off's goal check reads the one start cycle of its
workload run (2.432), so the pending row gives the least figure and says
that the sign-off measures one phase.
