{
  "top": "cdu_lane",
  "files": [
    "rtl/cdu_clock_gate.sv",
    "rtl/cdu_sram_64x256.sv",
    "rtl/cdu_sram_256x32.sv",
    "rtl/cdu_rotate_pick.sv",
    "rtl/cdu_entry_cache.sv",
    "rtl/cdu_pair_stack.sv",
    "rtl/cdu_walk.sv",
    "rtl/cdu_mul_pool.sv",
    "rtl/cdu_tri_round.sv",
    "rtl/cdu_tri_tester.sv",
    "rtl/cdu_transform.sv",
    "rtl/cdu_query_result.sv",
    "rtl/cdu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fenugreek_cdu_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/cdu_sram_256x256.sv",
      "rtl/cdu_reset_pipe.sv",
      "rtl/cdu_station.sv",
      "rtl/cdu_match.sv",
      "rtl/cdu_bank.sv",
      "rtl/cdu_return.sv",
      "rtl/cdu_dispatch.sv",
      "rtl/cdu_result_merge.sv",
      "rtl/cdu_mesh_load.sv",
      "rtl/cdu_reg_block.sv",
      "rtl/fenugreek_cdu.sv",
      "tb/fenugreek_cdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=round_trip",
      "+test=reset",
      "+test=backpressure",
      "+test=registers",
      "+test=dense",
      "+test=two_banks",
      "+test=hit_flush",
      "+test=range",
      "+test=coplanar",
      "+test=reset_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walk.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdu_lane/config.mk",
    "sdc": [
      "constraints/cdu_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
