{
  "top": "ckb_lane",
  "files": [
    "rtl/ckb_pkg.sv",
    "rtl/ckb_clock_gate.sv",
    "rtl/ckb_sram_256x64.sv",
    "rtl/ckb_sram_256x32.sv",
    "rtl/ckb_encoder.sv",
    "rtl/ckb_packer.sv",
    "rtl/ckb_bank_ctrl.sv",
    "rtl/ckb_alloc_table.sv",
    "rtl/ckb_unpacker.sv",
    "rtl/ckb_decoder.sv",
    "rtl/ckb_lane_ctrl.sv",
    "rtl/ckb_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/ckb_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/ckb_lane_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
