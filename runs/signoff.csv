name,figure,value
ckb_lane,bench_cycles,1645
ckb_lane,bench_fetch_bits_per_cycle,1024
ckb_lane,bench_lanes,8
ckb_lane,bench_spill_bits_per_cycle,1024
ckb_lane,cell_area_um2,2903.56
ckb_lane,core_area_um2,4303.43
ckb_lane,die_area_um2,9601.8
ckb_lane,excepted_endpoints,0
ckb_lane,exceptions,4
ckb_lane,hold_slack_ns,0.008122
ckb_lane,period_ns,1
ckb_lane,power_mw,37.4675
ckb_lane,setup_slack_ns,0.119468
ckb_lane,synth_cells,13917
ckb_lane,timed_endpoints,16062
ckb_lane,wire_length_um,130204
