{
  "top": "spmm_tile",
  "files": [
    "rtl/spmm_pkg.sv",
    "rtl/acc_bank.sv",
    "rtl/act_queue.sv",
    "rtl/block_walker.sv",
    "rtl/cfg_bridge_cfg.sv",
    "rtl/cfg_bridge_core.sv",
    "rtl/clock_gate.sv",
    "rtl/crossbar.sv",
    "rtl/crossbar_dest.sv",
    "rtl/crossbar_skid.sv",
    "rtl/directory.sv",
    "rtl/dispatch.sv",
    "rtl/drain_ctrl.sv",
    "rtl/drain_merge.sv",
    "rtl/fabric_in.sv",
    "rtl/header_store.sv",
    "rtl/lane_expand.sv",
    "rtl/mac_lanes.sv",
    "rtl/part_regs.sv",
    "rtl/prod_out.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_64x64.sv",
    "rtl/spmm_part.sv",
    "rtl/spmm_tile.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_regs.sv",
    "rtl/value_align.sv",
    "rtl/value_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "spmm_tile_tb",
    "files": [
      "tb/spmm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=rows8",
      "+test=rows5",
      "+test=random +seed=4",
      "+test=contention",
      "+test=regs +seed=6",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=drain +seed=9",
      "+test=regmap",
      "+test=queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spmm_model.py",
  "macros": [
    "spmm_part",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spmm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
