{
  "top": "flow_partition",
  "files": [
    "rtl/carbon_lrc_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/part_ingress.sv",
    "rtl/flow_lookup.sv",
    "rtl/sack_merge.sv",
    "rtl/retx_classify.sv",
    "rtl/part_egress.sv",
    "rtl/flow_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "carbon_lrc_tb",
    "files": [
      "rtl/regfile_64x64.sv",
      "rtl/clock_gate.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clamp_and.sv",
      "rtl/clamp_or.sv",
      "rtl/desc_ingress.sv",
      "rtl/power_ctrl.sv",
      "rtl/partition_clamp.sv",
      "rtl/event_merge.sv",
      "rtl/service_counters.sv",
      "rtl/event_fifo.sv",
      "rtl/apb_regs.sv",
      "rtl/carbon_lrc.sv",
      "tb/lrc_ref_model.sv",
      "tb/lrc_traffic.sv",
      "tb/carbon_lrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
      "constraints/flow_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
