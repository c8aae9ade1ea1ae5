{
  "top": "vsu",
  "files": [
    "rtl/vsu_pkg.sv",
    "rtl/vsu_log_table.sv",
    "rtl/vsu_sync.sv",
    "rtl/vsu_reset_sync.sv",
    "rtl/vsu_clock_gate.sv",
    "rtl/vsu_ram_64x256.sv",
    "rtl/vsu_ram_256x128.sv",
    "rtl/vsu_ram_256x32.sv",
    "rtl/vsu_regs.sv",
    "rtl/vsu_depth_in.sv",
    "rtl/vsu_splat_in.sv",
    "rtl/vsu_bucket_store.sv",
    "rtl/vsu_walker.sv",
    "rtl/vsu.sv",
    "rtl/vsu_exp_table.sv",
    "rtl/vsu_regfile_32x46.sv",
    "rtl/vsu_multiply.sv",
    "rtl/vsu_axis.sv",
    "rtl/vsu_lane.sv",
    "rtl/vsu_trans_store.sv",
    "rtl/vsu_out.sv",
    "rtl/vsu_pair_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsu_tb",
    "files": [
      "tb/vsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=overflow_empty",
      "+test=saturate",
      "+test=light_tiles",
      "+test=config_depth",
      "+test=random +seed=7",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_midcycle",
      "+test=depth_compare",
      "+test=spacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vsu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
