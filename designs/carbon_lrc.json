{
  "top": "carbon_lrc",
  "files": [
    "rtl/carbon_lrc_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clamp_and.sv",
    "rtl/clamp_or.sv",
    "rtl/sack_merge.sv",
    "rtl/flow_lookup.sv",
    "rtl/retx_classify.sv",
    "rtl/part_ingress.sv",
    "rtl/part_egress.sv",
    "rtl/flow_partition.sv",
    "rtl/desc_ingress.sv",
    "rtl/power_ctrl.sv",
    "rtl/partition_clamp.sv",
    "rtl/event_merge.sv",
    "rtl/service_counters.sv",
    "rtl/event_fifo.sv",
    "rtl/apb_regs.sv",
    "rtl/carbon_lrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "tb/lrc_ref_model.sv",
      "tb/lrc_traffic.sv",
      "tb/carbon_lrc_tb.sv"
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
      "+test=idle",
      "+test=random +seed=3 +pclk_ns=10.03 +pclk_phase_ns=7.131",
      "+test=resets +seed=2 +pclk_ns=9.97 +pclk_phase_ns=1.913",
      "+test=power +seed=2 +pclk_ns=9.97 +rise_ns=95.3 +fall_ns=431.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lrc_ref_model.sv",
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
      "constraints/carbon_lrc_func.sdc"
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
