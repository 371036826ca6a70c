{
  "top": "habu_sdu",
  "files": [
    "rtl/habu_sdu_1k/sdu_sram_1024x64.sv",
    "build/stepping_b/src/rtl/sdu_sram_256x32.sv",
    "build/stepping_b/src/rtl/sdu_clock_gate.sv",
    "build/stepping_b/src/rtl/sdu_held_select.sv",
    "build/stepping_b/src/rtl/sdu_reset_sync.sv",
    "build/stepping_b/src/rtl/sdu_stepping_tie.sv",
    "build/stepping_b/src/rtl/sdu_ill_gate.sv",
    "build/stepping_b/src/rtl/sdu_smp_pipe.sv",
    "build/stepping_b/src/rtl/sdu_axil.sv",
    "build/stepping_b/src/rtl/sdu_regs.sv",
    "build/stepping_b/src/rtl/sdu_input.sv",
    "build/stepping_b/src/rtl/sdu_exp2.sv",
    "build/stepping_b/src/rtl/sdu_jacobian.sv",
    "build/stepping_b/src/rtl/sdu_lane.sv",
    "build/stepping_b/src/rtl/sdu_solver.sv",
    "rtl/habu_sdu_1k/sdu_bankrd_1k.sv",
    "build/stepping_b/src/rtl/sdu_output.sv",
    "rtl/habu_sdu_1k/habu_sdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "habu_sdu_tb",
    "files": [
      "build/stepping_b/src/tb/habu_sdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=gaps",
      "+test=axi",
      "+test=ill",
      "+test=edge",
      "+test=clamp",
      "+test=reset",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=stalls +seed=2",
      "+test=gaps +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/habu_sdu_1k/config.mk",
    "sdc": [
      "constraints/habu_sdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mrays_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
