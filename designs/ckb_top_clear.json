{
  "top": "ckb_top",
  "files": [
    "rtl/ckb_pkg.sv",
    "rtl/ckb_clock_gate.sv",
    "rtl/ckb_sram_256x64.sv",
    "rtl/ckb_sram_256x32.sv",
    "rtl/ckb_encoder.sv",
    "rtl/ckb_packer.sv",
    "rtl/ckb_bank_ctrl.sv",
    "build/clear/rtl/ckb_alloc_table.sv",
    "rtl/ckb_unpacker.sv",
    "rtl/ckb_decoder.sv",
    "build/clear/rtl/ckb_lane_ctrl.sv",
    "build/clear/rtl/ckb_lane.sv",
    "rtl/ckb_reset_sync.sv",
    "rtl/ckb_clock_divider.sv",
    "rtl/ckb_clock_mux.sv",
    "rtl/ckb_clock_reset.sv",
    "rtl/ckb_spill_rotator.sv",
    "rtl/ckb_spill_ingress.sv",
    "build/clear/rtl/ckb_tile_allocator.sv",
    "rtl/ckb_return_rotator.sv",
    "build/clear/rtl/ckb_return_aligner.sv",
    "rtl/ckb_ctrl_regs.sv",
    "rtl/ckb_top.sv"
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
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ckb_tb",
    "files": [
      "build/clear/tb/ckb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=clear",
      "+test=errors",
      "+test=concurrent",
      "+test=release",
      "+test=release +seed=5",
      "+test=space",
      "+test=space +seed=6",
      "+test=resets",
      "+test=registers",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ckb_model.py",
  "macros": [
    "ckb_lane",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ckb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "spill_bits_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
