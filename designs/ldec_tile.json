{
  "top": "ldec_tile",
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
    "rtl/tile/ldec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "bench": {
    "top": "ldec_tile_tb",
    "files": [
      "tb/ldec_model_pkg.sv",
      "tb/ldec_bench_pkg.sv",
      "tb/ldec_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=decode +seed=2",
      "+test=clusters",
      "+test=long",
      "+test=protocol",
      "+test=registers",
      "+test=latency",
      "+test=random",
      "+test=random +seed=3",
      "+test=dense",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ldec_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/ldec_tile/settings.tcl",
    "sdc": [
      "constraints/ldec_tile_func.sdc"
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