{
  "top": "pimc",
  "files": [
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sram_256x256.sv",
    "rtl/pimc_sram_2048x39.sv",
    "rtl/pimc_sram_256x32.sv",
    "rtl/pimc_sram_256x128.sv",
    "rtl/pimc_solve_booth.sv",
    "rtl/pimc_solve_csa.sv",
    "rtl/pimc_solve_cmac.sv",
    "rtl/pimc_recip.sv",
    "rtl/pimc_solve_pack.sv",
    "rtl/pimc_ldl.sv",
    "rtl/pimc_backsub.sv",
    "rtl/pimc_solve_ctrl.sv",
    "rtl/pimc_apply.sv",
    "rtl/pimc_ingress.sv",
    "rtl/pimc_accum.sv",
    "rtl/pimc_desc.sv",
    "rtl/pimc_slot_ctrl.sv",
    "rtl/pimc_ring_port.sv",
    "rtl/pimc_ring_node.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x128.v",
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=descriptors",
      "+test=gated_symbol0",
      "+test=late_symbol12",
      "+test=overrun",
      "+test=load_limits",
      "+test=order",
      "+test=reset_in_symbol0",
      "+test=solve_end",
      "+test=reset_in_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pimc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}