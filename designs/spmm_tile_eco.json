{
  "top": "spmm_tile",
  "files": [
    "build/spmm_tile_eco/src/rtl/spmm_pkg.sv",
    "build/spmm_tile_eco/src/rtl/acc_bank.sv",
    "build/spmm_tile_eco/src/rtl/act_queue.sv",
    "build/spmm_tile_eco/src/rtl/block_walker.sv",
    "build/spmm_tile_eco/src/rtl/cfg_bridge_cfg.sv",
    "build/spmm_tile_eco/src/rtl/cfg_bridge_core.sv",
    "build/spmm_tile_eco/src/rtl/clock_gate.sv",
    "build/spmm_tile_eco/src/rtl/crossbar.sv",
    "build/spmm_tile_eco/src/rtl/crossbar_dest.sv",
    "build/spmm_tile_eco/src/rtl/crossbar_skid.sv",
    "build/spmm_tile_eco/src/rtl/directory.sv",
    "build/spmm_tile_eco/src/rtl/dispatch.sv",
    "build/spmm_tile_eco/src/rtl/drain_ctrl.sv",
    "build/spmm_tile_eco/src/rtl/drain_merge.sv",
    "build/spmm_tile_eco/src/rtl/fabric_in.sv",
    "build/spmm_tile_eco/src/rtl/header_store.sv",
    "build/spmm_tile_eco/src/rtl/lane_expand.sv",
    "build/spmm_tile_eco/src/rtl/mac_lanes.sv",
    "build/spmm_tile_eco/src/rtl/part_regs.sv",
    "build/spmm_tile_eco/src/rtl/prod_out.sv",
    "build/spmm_tile_eco/src/rtl/reset_sync.sv",
    "build/spmm_tile_eco/src/rtl/rf_64x64.sv",
    "build/spmm_tile_eco/src/rtl/spmm_part.sv",
    "build/spmm_tile_eco/src/rtl/spmm_tile.sv",
    "build/spmm_tile_eco/src/rtl/sram_2048x39.sv",
    "build/spmm_tile_eco/src/rtl/sram_256x128.sv",
    "build/spmm_tile_eco/src/rtl/sram_256x64.sv",
    "build/spmm_tile_eco/src/rtl/sync_2ff.sv",
    "build/spmm_tile_eco/src/rtl/tile_regs.sv",
    "build/spmm_tile_eco/src/rtl/value_align.sv",
    "build/spmm_tile_eco/src/rtl/value_store.sv"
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
      "build/spmm_tile_eco/src/tb/spmm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/spmm_tile_eco/src/tests/cases"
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
  "model": "build/spmm_tile_eco/src/model/spmm_model.py",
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
