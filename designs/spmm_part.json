{
  "top": "spmm_part",
  "files": [
    "rtl/spmm_pkg.sv",
    "rtl/acc_bank.sv",
    "rtl/act_queue.sv",
    "rtl/block_walker.sv",
    "rtl/clock_gate.sv",
    "rtl/drain_ctrl.sv",
    "rtl/header_store.sv",
    "rtl/lane_expand.sv",
    "rtl/mac_lanes.sv",
    "rtl/part_regs.sv",
    "rtl/prod_out.sv",
    "rtl/rf_64x64.sv",
    "rtl/spmm_part.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/value_align.sv",
    "rtl/value_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spmm_tile_tb",
    "instance": "dut.u_part_0",
    "files": [
      "rtl/cfg_bridge_cfg.sv",
      "rtl/cfg_bridge_core.sv",
      "rtl/crossbar.sv",
      "rtl/crossbar_dest.sv",
      "rtl/crossbar_skid.sv",
      "rtl/directory.sv",
      "rtl/dispatch.sv",
      "rtl/drain_merge.sv",
      "rtl/fabric_in.sv",
      "rtl/reset_sync.sv",
      "rtl/spmm_tile.sv",
      "rtl/sram_2048x39.sv",
      "rtl/sync_2ff.sv",
      "rtl/tile_regs.sv",
      "sim/macros/fakeram7_2048x39.v",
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
      "+test=regmap"
    ]
  },
  "spec": "doc/integration.rst",
  "model": "model/spmm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spmm_part.sdc"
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
