{
  "top": "ldec_top",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/ldec_tile_pkg.sv",
    "rtl/tile/node_bank.sv",
    "rtl/tile/bank_xbar.sv",
    "rtl/tile/growth_lane.sv",
    "rtl/tile/root_table.sv",
    "rtl/tile/edge_log.sv",
    "rtl/tile/peel_unit.sv",
    "rtl/tile/tile_ingest.sv",
    "rtl/tile/tile_seq.sv",
    "rtl/tile/tile_regs.sv",
    "rtl/tile/ldec_tile.sv",
    "rtl/top/rx_capture.sv",
    "rtl/top/lane_align.sv",
    "rtl/top/lane_deskew.sv",
    "rtl/top/frame_check.sv",
    "rtl/top/tile_router.sv",
    "rtl/top/spine_stage.sv",
    "rtl/top/result_collect.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/tile_reg_bridge.sv",
    "rtl/top/rx_phy.sv",
    "rtl/top/ldec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low"
    }
  ],
  "macros": [
    "ldec_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "rx_phy"
  ],
  "bench": {
    "top": "ldec_top_tb",
    "files": [
      "tb/ldec_model_pkg.sv",
      "tb/ldec_bench_pkg.sv",
      "tb/ldec_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=decode +seed=2",
      "+test=latency",
      "+test=crc",
      "+test=link",
      "+test=link +seed=3",
      "+test=axi",
      "+test=resets",
      "+test=dense",
      "+test=patterns",
      "+test=tiles"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ldec_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_top/settings.tcl",
    "sdc": [
      "constraints/ldec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
