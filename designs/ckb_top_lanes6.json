{
  "top": "ckb_top",
  "files": [
    "build/lanes6/rtl/ckb_pkg.sv",
    "build/lanes6/rtl/ckb_clock_gate.sv",
    "build/lanes6/rtl/ckb_sram_256x64.sv",
    "build/lanes6/rtl/ckb_sram_256x32.sv",
    "build/lanes6/rtl/ckb_encoder.sv",
    "build/lanes6/rtl/ckb_packer.sv",
    "build/lanes6/rtl/ckb_bank_ctrl.sv",
    "build/lanes6/rtl/ckb_alloc_table.sv",
    "build/lanes6/rtl/ckb_unpacker.sv",
    "build/lanes6/rtl/ckb_decoder.sv",
    "build/lanes6/rtl/ckb_lane_ctrl.sv",
    "build/lanes6/rtl/ckb_lane.sv",
    "build/lanes6/rtl/ckb_reset_sync.sv",
    "build/lanes6/rtl/ckb_clock_divider.sv",
    "build/lanes6/rtl/ckb_clock_mux.sv",
    "build/lanes6/rtl/ckb_clock_reset.sv",
    "build/lanes6/rtl/ckb_spill_rotator.sv",
    "build/lanes6/rtl/ckb_spill_ingress.sv",
    "build/lanes6/rtl/ckb_tile_allocator.sv",
    "build/lanes6/rtl/ckb_return_rotator.sv",
    "build/lanes6/rtl/ckb_return_aligner.sv",
    "build/lanes6/rtl/ckb_ctrl_regs.sv",
    "build/lanes6/rtl/ckb_top.sv"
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
    ],
    "defines": {
      "CKB_TB_LANES": "6"
    }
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
    "config": "flow/lanes6/top.mk",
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
