.. ==================================================================
.. 01_first_synthesis.rst  First synthesis of both levels
.. ==================================================================

==========================
Run 01: first synthesis
==========================

1 Run
=====

Both levels were synthesized with OpenROAD-flow-scripts (Yosys, ``CORNER =
WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, hierarchical) from the RTL of commit d4b41c2. The
lane was synthesized at ``MULTIPLIERS`` 4, 6 and 8 side by side, and the top
with ``cdu_lane`` as a black box.

2 Lane
======

The lane counts are listed below. ABC buffers are counted apart because the
floorplan removes them.

============ ======== ============ ============ ====== ======== =====
MULTIPLIERS  Cells    ABC buffers  Without      Flops  Area     SLVT
                                   buffers             um2
============ ======== ============ ============ ====== ======== =====
4            80,534   7,888        72,646       8,906  12,850   22.5%
6            85,110   8,148        76,962       9,238  13,377   24.4%
8            89,301   8,635        80,666       9,532  13,908   23.5%
============ ======== ============ ============ ====== ======== =====

The area includes 3,463 um2 of macros. The count by unit at ``MULTIPLIERS``
6 is listed below against the estimate of the specification, section 8.6.

=================== ======== ==========
Unit                Cells    Estimate
=================== ======== ==========
transform engine    31,952   4,500
triangle tester     17,886   5,000
pair stack          11,516   6,500 with
walk engine         5,767    the walk
multiplier pool     11,052   7,900
query and result    872      2,000
lane top level      1,189
=================== ======== ==========

``MULTIPLIERS`` is set to 4, the value nearest 26,000 lane cells. Every value
is about three times the estimate. The transform holds its 24 posed vertices
and 32 index words in flip-flops with wide read multiplexers, and the tester
holds its products in registers, which the estimate did not foresee. The
reference model predicts 1.59 node-pair tests per cycle at 4 against 1.61 at
6 (specification, section 9.3), so the choice costs little throughput. The
workload figure does not hold at any value.

3 Top
=====

The top has 25,072 standard cells, of which 2,412 are feed-through buffers
that the floorplan removes, 5,296 flip-flops and 14 clock gates, against the
estimate of 18,850 synthesized cells. Its SLVT share is 19%.

4 Outcome
=========

The lane's planned size in the specification (section 8.6) is corrected from
the measured count. The sign-off's size check passes on the lane's netlist
(``signoff run signoff/cdu_lane.toml --only size``, synth_cells 83,205 on the
RTL of commit 108a4dd).
