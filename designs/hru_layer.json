{
  "top": "hru_layer",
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
    "rtl/hru_layer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hru_tb",
    "files": [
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
      "rtl/hru.sv",
      "model/hru_ref_pkg.sv",
      "tb/hru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_layer0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hru_layer/config.mk",
    "sdc": [
      "flow/hru_layer/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
