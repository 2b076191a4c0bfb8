{
  "top": "carbon_lrc",
  "files": [
    "build/grade_950/src/rtl/carbon_lrc_pkg.sv",
    "build/grade_950/src/rtl/sram_256x64.sv",
    "build/grade_950/src/rtl/sram_256x128.sv",
    "build/grade_950/src/rtl/regfile_64x64.sv",
    "build/grade_950/src/rtl/clock_gate.sv",
    "build/grade_950/src/rtl/sync_2ff.sv",
    "build/grade_950/src/rtl/reset_sync.sv",
    "build/grade_950/src/rtl/clamp_and.sv",
    "build/grade_950/src/rtl/clamp_or.sv",
    "build/grade_950/src/rtl/sack_merge.sv",
    "build/grade_950/src/rtl/flow_lookup.sv",
    "build/grade_950/src/rtl/retx_classify.sv",
    "build/grade_950/src/rtl/part_ingress.sv",
    "build/grade_950/src/rtl/part_egress.sv",
    "build/grade_950/src/rtl/flow_partition.sv",
    "build/grade_950/src/rtl/desc_ingress.sv",
    "build/grade_950/src/rtl/power_ctrl.sv",
    "build/grade_950/src/rtl/partition_clamp.sv",
    "build/grade_950/src/rtl/event_merge.sv",
    "build/grade_950/src/rtl/service_counters.sv",
    "build/grade_950/src/rtl/event_fifo.sv",
    "build/grade_950/src/rtl/apb_regs.sv",
    "build/grade_950/src/rtl/carbon_lrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carbon_lrc_tb",
    "files": [
      "build/grade_950/src/tb/lrc_ref_model.sv",
      "build/grade_950/src/tb/lrc_traffic.sv",
      "build/grade_950/src/tb/carbon_lrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +pclk_ns=9.97",
      "+test=backpressure",
      "+test=power",
      "+test=resets",
      "+test=apb",
      "+test=idle +then=isolation,rail_fall,drain_stall",
      "+test=random +seed=3 +pclk_ns=10.03 +pclk_phase_ns=7.131",
      "+test=resets +seed=2 +pclk_ns=9.97 +pclk_phase_ns=1.913",
      "+test=power +seed=2 +pclk_ns=9.97 +rise_ns=95.3 +fall_ns=431.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/grade_950/src/tb/lrc_ref_model.sv",
  "macros": [
    {
      "name": "flow_partition",
      "model": null
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_950/carbon_lrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
