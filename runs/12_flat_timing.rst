.. ==================================================================
.. 12_flat_timing.rst  Flat timing across both levels, budget report
.. ==================================================================

======================================================
Run 12: flat timing across both levels, budget report
======================================================

1 Runs
======

``scripts/flat_timing.sh`` and ``scripts/budget_report.tcl`` ran on the
routed netlists of both levels and on the SPEF files that the sign-off
extracted: the top's of run 11, and the lane's, written again from the
routed lane of runs 06 and 08 by a lane sign-off run that was then stopped
by the memory guard in its lvs step (the flat runs need only its layout and
parasitics). RTL of commits 108a4dd (lane) and 7833100 (top), scripts of
this run's commit. Each mode and corner is a session of its own in ``sta``,
with the top's netlist and SPEF and each lane's SPEF read by instance path
(``read_spef -path u_laneN``). Each session took about 4 minutes and
6.3 GB.

2 Loads without parasitics
==========================

In run 11 every flat session stopped before timing:

.. code-block:: text

   no parasitics on the net of scan_en
   no parasitics on the load u_lane0/hold19215/A
   ...
   flat: 5372 loaded nets or loads have no parasitics

Every such net crosses a lane edge. A probe read the same files in both
orders. With the lanes' SPEF read first, as the script did, the top's SPEF
then replaced the crossing nets' parasitics, so that the part inside the
lane was lost: ``report_parasitic_annotation`` listed 2,676 partially
annotated drivers, and the net ``lane_reset_n[0]`` into lane 0 carried
0.73 fF of wire. With the top's SPEF read first, each lane's SPEF joins its
part at the lane pin: no driver with a load is left without parasitics, and
the same net carries 1.374 fF, the sum of the top's 1.098 fF and the lane's
0.276 fF in the two files. ``flat_link.tcl`` now reads the top's SPEF first.
The check that stopped run 11 is unchanged, and run 11 is the bad input on
which it was seen to fail.

3 Flat timing
=============

========= ====== ========= ============ ========== ============= ==================
Mode      Corner Check     Worst (ps)   TNS (ns)   Violations    Across a lane edge
========= ====== ========= ============ ========== ============= ==================
func      SS     setup     -751.4       -496.9     2,193         1,437
func      SS     hold      -315.6       -55.1      995           77
func      FF     hold      -291.8       -136.8     2,278         253
shift     SS     setup     +6,235.6     0          0             0
shift     SS     hold      -176.0       -7.1       150           77
shift     FF     hold      -181.1       -22.0      393           253
========= ====== ========= ============ ========== ============= ==================

The worst setup path is the one of run 11, ``u_bank_tri2.read_data[29]``
into lane 3, now ended at the lane's register
``u_walk/response_data[29]``: 751.4 ps against the 690.4 ps that the top's
sign-off read on the lane's view, so the lane's budget hid 61 ps of it. The
worst hold paths are the scan inputs of the bank registers
(``u_bank_node2.read_data[179]`` to ``u_bank_tri2.read_data[22]/SI``), as in
run 11, and in shift mode ``scan_in[16]`` to ``u_reset.port_reset_n``.

4 What the budgets hid
======================

For each lane port bit, the script compares its flat slack with the slack
that the lane's own timing gave it against its budget. A bit whose flat
slack is lower is over its budget:

========= ====== ========= ============ ============== ================
Mode      Corner Check     Bits timed   Over budget    Of them failing
========= ====== ========= ============ ============== ================
func      SS     setup     2,596        1,567          1,360
func      SS     hold      2,596        81             24
func      FF     hold      2,596        121            88
shift     SS     hold      464          81             24
shift     FF     hold      464          120            88
========= ====== ========= ============ ============== ================

2,104 bits carry no timed path in func mode (the 208 unused bits of each
of ``lib_rsp_data0`` and ``lib_rsp_data1``, 45 of ``query_data``, 43 of
``env_rsp_data`` and 14 of ``result_data`` in each lane), and 4,236 in
shift mode. The hold bits over budget are mostly the request outputs of
lanes 1 to 3 into the stations (``env_req_addr``, ``lib_req_addr``, down to
-181 ps at FF) and lane 2's ``result_data`` (50 bits at FF). The listings of every violation and every port bit
are written to the build folder (``build/flat_timing``).

5 Budget report
===============

``budget_report.tcl`` takes, for each lane port in each of the four
placements, the worst setup arrival inside the lane (from its registers to
the pin, or from the pin to its registers) and outside it, in func mode at
SS, against the lane's budget (251.4 ps inside and 656.6 ps outside, from
the lane's constraints). 58 of the 104 port groups fail:

* Outside the lane, 48 groups are over. The far lanes' response inputs are
  the worst: ``env_rsp_data`` takes 1,261.0 to 1,461.9 ps outside,
  ``query_data`` 1,075.9 to 1,180.8 ps, ``env_rsp_tag`` and
  ``env_rsp_valid`` 971.4 to 1,231.4 ps, against 656.6 ps.
* Inside the lane, 16 groups are over, by 0.4 to 37.2 ps: ``query_ready``
  of lanes 1 to 3 (up to 288.6 ps), ``query_data`` of lanes 2 and 3,
  ``result_valid`` of lanes 1 and 2, and the statistics outputs
  ``stat_node_test``, ``stat_fetch_rt`` and ``stat_fetch_rt_valid`` (up to
  285.6 ps). The lane's sign-off judged these pins against the same budget
  on the lane alone and passed them.

.. code-block:: text

   port                   dir  lane        inside    budget   outside    budget  verdict
   env_rsp_data           inp  u_lane3      237.7     251.4    1461.9     656.6  FAIL
   query_data             inp  u_lane3      257.8     251.4    1180.8     656.6  FAIL
   query_ready            out  u_lane3      288.6     251.4     892.9     656.6  FAIL
   stat_node_test         out  u_lane1      285.6     251.4      53.6     656.6  FAIL
   lib_req_addr           out  u_lane1      214.6     251.4      -3.9     656.6  PASS
   budget_report: 58 port groups over budget, 0 untimed

6 Not done
==========

No flat run was made on a design that meets its own timing, so the flat
figures measure the routed top of run 10 as it stands. The lane's whole
sign-off was not run again to its end here; its record stays run 08.
