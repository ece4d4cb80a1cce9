{
  "top": "ldec_top",
  "files": [
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_cell.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/tile/ldec_tile_pkg.sv",
    "build/eco/src/rtl/tile/node_bank.sv",
    "build/eco/src/rtl/tile/bank_xbar.sv",
    "build/eco/src/rtl/tile/growth_lane.sv",
    "build/eco/src/rtl/tile/root_table.sv",
    "build/eco/src/rtl/tile/edge_log.sv",
    "build/eco/src/rtl/tile/peel_unit.sv",
    "build/eco/src/rtl/tile/tile_ingest.sv",
    "build/eco/src/rtl/tile/tile_seq.sv",
    "build/eco/src/rtl/tile/tile_regs.sv",
    "build/eco/src/rtl/tile/ldec_tile.sv",
    "build/eco/src/rtl/top/rx_capture.sv",
    "build/eco/src/rtl/top/lane_align.sv",
    "build/eco/src/rtl/top/lane_deskew.sv",
    "build/eco/src/rtl/top/frame_check.sv",
    "build/eco/src/rtl/top/tile_router.sv",
    "build/eco/src/rtl/top/spine_stage.sv",
    "build/eco/src/rtl/top/result_collect.sv",
    "build/eco/src/rtl/top/axi_regs.sv",
    "build/eco/src/rtl/top/tile_reg_bridge.sv",
    "build/eco/src/rtl/top/rx_phy.sv",
    "build/eco/src/rtl/top/ldec_top.sv"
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
