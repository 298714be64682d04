.. ==================================================================
.. 15_lane_new_outline.rst  Lane trial in the frozen outline
.. ==================================================================

==================================
Run 15: lane in the frozen outline
==================================

The lane netlist of run 08 (RTL 108a4dd) was placed in the outline that the
specification, section 8.1, fixes at RTL freeze: 110.808 x 231.12 um, 2,012
sites by 856 rows. The floorplan reads 52.9% starting utilization (9,697 um²
of cells, flip-flops at their scan area, and 3,463 um² of macros). The run
stops at global route and judges two placements of the port registers. Both
ran on 4 threads.

1 Port registers fenced at their edges
======================================

``port_fences.tcl`` finds every register that a signal port drives or that
drives a port (through one inverter for the QN flops) and holds it in an
exclusive fence along the edge of its pin, sized for half density.

.. code-block:: text

   cdu_lane: fence port_east holds 413 registers in 3.02 x 228.96 um
   cdu_lane: fence port_south holds 315 registers in 105.62 x 3.24 um

The inside part of each port group, from ``scripts/lane_port_inside.tcl`` on
the database after the clock tree (propagated clocks, placement parasitics),
is listed below in ps. The budget is 938 less the 30 ps uncertainty and the
656.6 ps outside budget.

============== ==== ===== ====== ====== =======
Port group     Dir  Slack Inside Budget Verdict
============== ==== ===== ====== ====== =======
env_req_*      out  35.8  215.6  251.4  PASS
env_rsp_*      in   31.1  220.3  251.4  PASS
lib_req_*      out  17.0  234.4  251.4  PASS
lib_rsp_*      in   37.7  213.7  251.4  PASS
query_valid    in   39.7  211.7  251.4  PASS
query_data*    in   49.2  202.2  251.4  PASS
query_ready    out  15.5  235.9  251.4  PASS
result_valid   out  69.0  182.4  251.4  PASS
result_data*   out  59.4  192.0  251.4  PASS
result_ready   in   39.5  211.9  251.4  PASS
cfg_*          in   36.1  215.3  251.4  PASS
stat_*         out  2.4   249.0  251.4  PASS
============== ==== ===== ====== ====== =======

Most of an input's inside part is hold buffers (three BUFx2 in front of
``u_walk/response_data[92]``), because the budgets give inputs a minimum delay
of 0 and the response registers sit behind the walk's clock gate.

2 Results
=========

The two placements differ only in the environment response registers, which
the second leaves free. Slack is the flow's own at SS with propagated clocks.

===================================== =============== ====================
Figure                                All fenced      env_rsp_* not fenced
===================================== =============== ====================
WNS after detailed placement (ps)     +0.56           +1.36
WNS after the clock tree (ps)         -4.25           -9.90
Cells after the clock tree            89,078          90,228
Global-route wire length (um)         826,895         920,511
Global-route overflow                 0               1 (M4), stopped
WNS at global route, before repair    -239.0          -
WNS after repair at global route      -117.4          -
TNS after repair (ps)                 -303.2          -
===================================== =============== ====================

Left free, the response registers gather at the walk, their wires from the
east pins cross the lane, and the route gains 11% of wire and stops with
``GRT-0116`` on one M4 overflow. The fenced placement routes with no
overflow, so the fences stay in the flow.

Its worst path after repair is the walk's test loop from the posed node macro:

.. code-block:: text

   u_node_memory/u_macro/rd_out[78] (fakeram7_64x256)   239.8  580.8
   u_walk/_8770_/Y (INVx1_ASAP7_75t_SL)                 359.3  940.1
   ...
   u_walk/push_overlap[2]$_SDFF_PP0_/D                        1276.0
   slack (VIOLATED)                                           -117.4

The macro's output drives 52.7 fF of wire to the walk, which now sits between
the macro column on the west and the response fence on the east. The outline
is 23 um narrower and 37 um taller than in run 06, so the walk's inputs come
from farther apart. This loop is rebuilt by change C4 of the review table
(the posed node is read a cycle ahead with the early return tag), so it is
judged again on the changed RTL and not repaired on this netlist.
