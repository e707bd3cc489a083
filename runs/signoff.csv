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
ckb_lane_clear,bench_cycles,15797
ckb_lane_clear,bench_fetch_bits_per_cycle,1024
ckb_lane_clear,bench_lanes,8
ckb_lane_clear,bench_spill_bits_per_cycle,1024
ckb_lane_clear,cell_area_um2,2892.57
ckb_lane_clear,core_area_um2,4303.43
ckb_lane_clear,die_area_um2,9601.8
ckb_lane_clear,excepted_endpoints,0
ckb_lane_clear,exceptions,4
ckb_lane_clear,hold_slack_ns,0.005402
ckb_lane_clear,period_ns,1
ckb_lane_clear,power_mw,35.0596
ckb_lane_clear,setup_slack_ns,0.114381
ckb_lane_clear,synth_cells,14006
ckb_lane_clear,timed_endpoints,16078
ckb_lane_clear,wire_length_um,133260
ckb_lane_eco,bench_cycles,11281
ckb_lane_eco,bench_fetch_bits_per_cycle,1024
ckb_lane_eco,bench_lanes,8
ckb_lane_eco,bench_spill_bits_per_cycle,1024
ckb_lane_eco,cell_area_um2,2933.66
ckb_lane_eco,core_area_um2,4303.43
ckb_lane_eco,die_area_um2,9601.8
ckb_lane_eco,excepted_endpoints,0
ckb_lane_eco,exceptions,4
ckb_lane_eco,hold_slack_ns,0.008048
ckb_lane_eco,period_ns,1
ckb_lane_eco,power_mw,35.3697
ckb_lane_eco,setup_slack_ns,0.113729
ckb_lane_eco,synth_cells,13917
ckb_lane_eco,timed_endpoints,16062
ckb_lane_eco,wire_length_um,130918
ckb_lane_fast,bench_cycles,15797
ckb_lane_fast,bench_fetch_bits_per_cycle,1024
ckb_lane_fast,bench_lanes,8
ckb_lane_fast,bench_spill_bits_per_cycle,1024
ckb_lane_fast,cell_area_um2,2876.65
ckb_lane_fast,core_area_um2,4303.43
ckb_lane_fast,die_area_um2,9601.8
ckb_lane_fast,excepted_endpoints,0
ckb_lane_fast,exceptions,4
ckb_lane_fast,hold_slack_ns,0.005665
ckb_lane_fast,period_ns,0.909
ckb_lane_fast,power_mw,38.5153
ckb_lane_fast,setup_slack_ns,0.067283
ckb_lane_fast,synth_cells,14023
ckb_lane_fast,timed_endpoints,16078
ckb_lane_fast,wire_length_um,129690
ckb_top,bench_cycles,1645
ckb_top,bench_fetch_bits_per_cycle,1024
ckb_top,bench_lanes,8
ckb_top,bench_spill_bits_per_cycle,1024
ckb_top,cell_area_um2,11140.2
ckb_top,core_area_um2,20771.3
ckb_top,die_area_um2,107327
ckb_top,excepted_endpoints,8
ckb_top,exceptions,6
ckb_top,fetch_bits_per_lane_cycle,128
ckb_top,hold_slack_ns,0.007828
ckb_top,max_delays_ns,1
ckb_top,period_ns,1
ckb_top,power_mw,318.492
ckb_top,setup_slack_ns,0.091666
ckb_top,spill_bits_per_lane_cycle,128
ckb_top,synth_cells,37501
ckb_top,timed_endpoints,77572
ckb_top,wire_length_um,748719
ckb_top_clear,bench_cycles,15797
ckb_top_clear,bench_fetch_bits_per_cycle,1024
ckb_top_clear,bench_lanes,8
ckb_top_clear,bench_spill_bits_per_cycle,1024
ckb_top_clear,cell_area_um2,12018.9
ckb_top_clear,core_area_um2,20771.3
ckb_top_clear,die_area_um2,107327
ckb_top_clear,excepted_endpoints,8
ckb_top_clear,exceptions,6
ckb_top_clear,fetch_bits_per_lane_cycle,128
ckb_top_clear,hold_slack_ns,0.008645
ckb_top_clear,max_delays_ns,1
ckb_top_clear,period_ns,1
ckb_top_clear,power_mw,294.494
ckb_top_clear,setup_slack_ns,0.059918
ckb_top_clear,spill_bits_per_lane_cycle,128
ckb_top_clear,spine_density,0.57863
ckb_top_clear,synth_cells,42290
ckb_top_clear,timed_endpoints,79796
ckb_top_clear,wire_length_um,842700
ckb_top_eco,bench_cycles,1645
ckb_top_eco,bench_fetch_bits_per_cycle,1024
ckb_top_eco,bench_lanes,8
ckb_top_eco,bench_spill_bits_per_cycle,1024
ckb_top_eco,cell_area_um2,11151
ckb_top_eco,core_area_um2,20771.3
ckb_top_eco,die_area_um2,107327
ckb_top_eco,excepted_endpoints,8
ckb_top_eco,exceptions,6
ckb_top_eco,fetch_bits_per_lane_cycle,128
ckb_top_eco,hold_slack_ns,0.007945
ckb_top_eco,max_delays_ns,1
ckb_top_eco,period_ns,1
ckb_top_eco,power_mw,319.497
ckb_top_eco,setup_slack_ns,0.088168
ckb_top_eco,spill_bits_per_lane_cycle,128
ckb_top_eco,spine_density,0.536849
ckb_top_eco,synth_cells,37501
ckb_top_eco,timed_endpoints,77572
ckb_top_eco,wire_length_um,749188
ckb_top_fast,bench_cycles,15797
ckb_top_fast,bench_fetch_bits_per_cycle,1024
ckb_top_fast,bench_lanes,8
ckb_top_fast,bench_spill_bits_per_cycle,1024
ckb_top_fast,cell_area_um2,12369.2
ckb_top_fast,core_area_um2,20771.3
ckb_top_fast,die_area_um2,107327
ckb_top_fast,excepted_endpoints,8
ckb_top_fast,exceptions,6
ckb_top_fast,fetch_bits_per_lane_cycle,128
ckb_top_fast,hold_slack_ns,0.008111
ckb_top_fast,max_delays_ns,0.909
ckb_top_fast,period_ns,0.909
ckb_top_fast,power_mw,323.887
ckb_top_fast,setup_slack_ns,0.016986
ckb_top_fast,spill_bits_per_lane_cycle,128
ckb_top_fast,spine_density,0.595496
ckb_top_fast,synth_cells,42302
ckb_top_fast,timed_endpoints,79796
ckb_top_fast,wire_length_um,841148
ckb_top_lanes6,bench_cycles,16959
ckb_top_lanes6,bench_fetch_bits_per_cycle,768
ckb_top_lanes6,bench_lanes,6
ckb_top_lanes6,bench_spill_bits_per_cycle,770
ckb_top_lanes6,cell_area_um2,14218.2
ckb_top_lanes6,cell_density,0.551078
ckb_top_lanes6,core_area_um2,25800.8
ckb_top_lanes6,die_area_um2,90503.3
ckb_top_lanes6,excepted_endpoints,8
ckb_top_lanes6,exceptions,6
ckb_top_lanes6,fetch_bits_per_cycle,768
ckb_top_lanes6,fetch_bits_per_lane_cycle,128
ckb_top_lanes6,hold_slack_ns,0.003383
ckb_top_lanes6,lanes_built,6
ckb_top_lanes6,max_delays_ns,1
ckb_top_lanes6,period_ns,1
ckb_top_lanes6,power_mw,229.487
ckb_top_lanes6,setup_slack_ns,0.002592
ckb_top_lanes6,spill_bits_per_cycle,770
ckb_top_lanes6,spill_bits_per_lane_cycle,128.333
ckb_top_lanes6,synth_cells,55674
ckb_top_lanes6,timed_endpoints,83920
ckb_top_lanes6,wire_length_um,1.56458e+06
