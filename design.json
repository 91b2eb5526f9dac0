{
  "top": "hru",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/layer_fifo.sv",
    "rtl/layer_arbiter.sv",
    "rtl/layer_cfg.sv",
    "rtl/layer_link.sv",
    "rtl/layer_table.sv",
    "rtl/layer_banks.sv",
    "rtl/layer_walker.sv",
    "rtl/layer_dispatch.sv",
    "rtl/layer_resp.sv",
    "rtl/hru_layer.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/spine_fifo.sv",
    "rtl/spine_lowest.sv",
    "rtl/spine_counters.sv",
    "rtl/spine_link.sv",
    "rtl/spine_lane.sv",
    "rtl/spine_road.sv",
    "rtl/spine_merge.sv",
    "rtl/spine_apb.sv",
    "rtl/hru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "hru_tb",
    "files": [
      "model/hru_ref_pkg.sv",
      "tb/hru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=limits",
      "+test=stalls",
      "+test=closing",
      "+test=tags",
      "+test=scrub",
      "+test=apb",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hru_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "hru_layer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hru/config.mk",
    "sdc": [
      "flow/hru/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
