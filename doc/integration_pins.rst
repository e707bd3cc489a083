.. integration_pins.rst   Pin table of the top level
   Written by scripts/integration_pins.py from flow/top/ckb_top.pins.
   Regenerate it with make integration-pins rather than editing it.

===== ========= ============= ============================================================== =====
Edge  Order     Beside        Pin or bus                                                     Layer
===== ========= ============= ============================================================== =====
north 1-512     lane column 0 sp_spill_data[0:255] and sp_ret_data[0:255], alternating       M7
north 513-1024  lane column 1 sp_spill_data[256:511] and sp_ret_data[256:511], alternating   M7
north 1025-1027 middle        sp_spill_valid, sp_spill_ready, sp_spill_last                  M7
north 1028-1038 middle        sp_spill_tag[0:10]                                             M7
north 1039-1040 middle        sp_done_valid, sp_done_ready                                   M7
north 1041-1051 middle        sp_done_tag[0:10]                                              M7
north 1052-1053 middle        sp_done_status[0:1]                                            M7
north 1054-1056 middle        sp_fetch_valid, sp_fetch_ready, sp_fetch_release               M7
north 1057-1067 middle        sp_fetch_tag[0:10]                                             M7
north 1068-1071 middle        sp_ret_valid, sp_ret_ready, sp_ret_last, sp_ret_error          M7
north 1072-1082 middle        sp_ret_tag[0:10]                                               M7
north 1083-1594 lane column 2 sp_spill_data[512:767] and sp_ret_data[512:767], alternating   M7
north 1595-2106 lane column 3 sp_spill_data[768:1023] and sp_ret_data[768:1023], alternating M7
south 1-16      lane column 0 scan_in[0:7] and scan_out[0:7], alternating                    M7
south 17-32     lane column 1 scan_in[8:15] and scan_out[8:15], alternating                  M7
south 33-35     middle west   axi_aresetn, axi_awvalid, axi_awready                          M7
south 36-47     middle west   axi_awaddr[0:11]                                               M7
south 48-49     middle west   axi_wvalid, axi_wready                                         M7
south 50-81     middle west   axi_wdata[0:31]                                                M7
south 82-85     middle west   axi_wstrb[0:3]                                                 M7
south 86-87     middle west   axi_bvalid, axi_bready                                         M7
south 88-89     middle west   axi_bresp[0:1]                                                 M7
south 90-91     middle west   axi_arvalid, axi_arready                                       M7
south 92-103    middle west   axi_araddr[0:11]                                               M7
south 104-105   middle west   axi_rvalid, axi_rready                                         M7
south 106-137   middle west   axi_rdata[0:31]                                                M7
south 138-139   middle west   axi_rresp[0:1]                                                 M7
south 140-144   middle        scan_en, rst_n, clk, ctrl_phase, test_mode                     M7
south 145-152   middle east   scan_in[32:35] and scan_out[32:35], alternating                M7
south 153-168   lane column 2 scan_in[16:23] and scan_out[16:23], alternating                M7
south 169-184   lane column 3 scan_in[24:31] and scan_out[24:31], alternating                M7
===== ========= ============= ============================================================== =====
