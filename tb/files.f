rtl/ckb_pkg.sv
rtl/ckb_clock_gate.sv
rtl/ckb_reset_sync.sv
rtl/ckb_clock_divider.sv
rtl/ckb_clock_mux.sv
rtl/ckb_clock_reset.sv
rtl/ckb_sram_256x64.sv
rtl/ckb_sram_256x32.sv
rtl/ckb_encoder.sv
rtl/ckb_packer.sv
rtl/ckb_bank_ctrl.sv
rtl/ckb_alloc_table.sv
rtl/ckb_unpacker.sv
rtl/ckb_decoder.sv
rtl/ckb_lane_ctrl.sv
rtl/ckb_lane.sv
rtl/ckb_spill_rotator.sv
rtl/ckb_spill_ingress.sv
rtl/ckb_tile_allocator.sv
rtl/ckb_return_rotator.sv
rtl/ckb_return_aligner.sv
rtl/ckb_ctrl_regs.sv
rtl/ckb_top.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/AO22x2_ASAP7_75t_L.sv
sim/BUFx4f_ASAP7_75t_L.sv
sim/INVx2_ASAP7_75t_L.sv
sim/fakeram_256x64.sv
sim/fakeram7_256x32.sv
tb/ckb_tb.sv
