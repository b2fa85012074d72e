name,figure,value
chroma_lane,bench_ctu_luma_cycles,512
chroma_lane,bench_cycles,13287
chroma_lane,bench_fetch_cycles_per_response,1
chroma_lane,bench_fetch_latency_cycles,6
chroma_lane,bench_mbist_cycles,2708
chroma_lane,cell_area_um2,9088.24
chroma_lane,core_area_um2,27411.3
chroma_lane,die_area_um2,28175.6
chroma_lane,excepted_endpoints,0
chroma_lane,exceptions,4
chroma_lane,hold_slack_ns,0.007997
chroma_lane,period_ns,0.84175
chroma_lane,power_mw,115.928
chroma_lane,setup_slack_ns,0.020855
chroma_lane,synth_cells,38603
chroma_lane,timed_endpoints,86021
chroma_lane,wire_length_um,405182
chroma_lane_eco,bench_ctu_luma_cycles,512
chroma_lane_eco,bench_cycles,13287
chroma_lane_eco,bench_fetch_cycles_per_response,1
chroma_lane_eco,bench_fetch_latency_cycles,6
chroma_lane_eco,bench_mbist_cycles,2708
chroma_lane_eco,cell_area_um2,9155.31
chroma_lane_eco,core_area_um2,27411.3
chroma_lane_eco,die_area_um2,28175.6
chroma_lane_eco,excepted_endpoints,0
chroma_lane_eco,exceptions,4
chroma_lane_eco,hold_slack_ns,0.00796
chroma_lane_eco,period_ns,0.84175
chroma_lane_eco,power_mw,115.93
chroma_lane_eco,setup_slack_ns,0.020844
chroma_lane_eco,synth_cells,38603
chroma_lane_eco,timed_endpoints,86021
chroma_lane_eco,wire_length_um,406117
chroma_lane_metal,bench_ctu_luma_cycles,512
chroma_lane_metal,bench_cycles,13351
chroma_lane_metal,bench_fetch_cycles_per_response,1
chroma_lane_metal,bench_fetch_latency_cycles,6
chroma_lane_metal,bench_mbist_cycles,2708
chroma_lane_metal,cell_area_um2,9155.31
chroma_lane_metal,core_area_um2,27411.3
chroma_lane_metal,die_area_um2,28175.6
chroma_lane_metal,excepted_endpoints,0
chroma_lane_metal,exceptions,4
chroma_lane_metal,hold_slack_ns,0.00796
chroma_lane_metal,period_ns,0.84175
chroma_lane_metal,power_mw,115.906
chroma_lane_metal,setup_slack_ns,0.020782
chroma_lane_metal,synth_cells,38640
chroma_lane_metal,timed_endpoints,86024
chroma_lane_metal,wire_length_um,406220
chroma_lane_scan,bench_ctu_luma_cycles,512
chroma_lane_scan,bench_cycles,13351
chroma_lane_scan,bench_fetch_cycles_per_response,1
chroma_lane_scan,bench_fetch_latency_cycles,6
chroma_lane_scan,bench_mbist_cycles,2708
chroma_lane_scan,cell_area_um2,9155.53
chroma_lane_scan,core_area_um2,27411.3
chroma_lane_scan,die_area_um2,28175.6
chroma_lane_scan,excepted_endpoints,0
chroma_lane_scan,exceptions,3
chroma_lane_scan,hold_slack_ns,0.00796
chroma_lane_scan,period_ns,0.84175
chroma_lane_scan,power_mw,115.906
chroma_lane_scan,setup_slack_ns,0.020782
chroma_lane_scan,synth_cells,38640
chroma_lane_scan,timed_endpoints,99840
chroma_lane_scan,wire_length_um,406221
chroma_stage,bench_ctu_luma_cycles,512
chroma_stage,bench_cycles,13287
chroma_stage,bench_fetch_cycles_per_response,1
chroma_stage,bench_fetch_latency_cycles,6
chroma_stage,bench_mbist_cycles,2708
chroma_stage,cell_area_um2,916.528
chroma_stage,core_area_um2,193256
chroma_stage,die_area_um2,194366
chroma_stage,excepted_endpoints,698
chroma_stage,exceptions,15
chroma_stage,hold_slack_ns,0.007626
chroma_stage,max_delays_ns,7.57575
chroma_stage,period_ns,0.84175
chroma_stage,power_mw,698.051
chroma_stage,setup_slack_ns,0.013279
chroma_stage,synth_cells,1282
chroma_stage,timed_endpoints,14939
chroma_stage,wire_length_um,149061
chroma_stage_eco,bench_ctu_luma_cycles,512
chroma_stage_eco,bench_cycles,13351
chroma_stage_eco,bench_fetch_cycles_per_response,1
chroma_stage_eco,bench_fetch_latency_cycles,6
chroma_stage_eco,bench_mbist_cycles,2708
chroma_stage_eco,cell_area_um2,977.429
chroma_stage_eco,core_area_um2,193256
chroma_stage_eco,die_area_um2,194366
chroma_stage_eco,excepted_endpoints,698
chroma_stage_eco,exceptions,15
chroma_stage_eco,hold_slack_ns,0.006881
chroma_stage_eco,max_delays_ns,7.57575
chroma_stage_eco,period_ns,0.84175
chroma_stage_eco,power_mw,698.086
chroma_stage_eco,setup_slack_ns,0.010165
chroma_stage_eco,synth_cells,1360
chroma_stage_eco,timed_endpoints,15023
chroma_stage_eco,wire_length_um,151326
chroma_stage_metal,bench_ctu_luma_cycles,512
chroma_stage_metal,bench_cycles,13351
chroma_stage_metal,bench_fetch_cycles_per_response,1
chroma_stage_metal,bench_fetch_latency_cycles,6
chroma_stage_metal,bench_mbist_cycles,2708
chroma_stage_metal,cell_area_um2,977.429
chroma_stage_metal,core_area_um2,193256
chroma_stage_metal,die_area_um2,194366
chroma_stage_metal,excepted_endpoints,698
chroma_stage_metal,exceptions,15
chroma_stage_metal,hold_slack_ns,0.006973
chroma_stage_metal,max_delays_ns,7.57575
chroma_stage_metal,period_ns,0.84175
chroma_stage_metal,power_mw,697.943
chroma_stage_metal,setup_slack_ns,0.010071
chroma_stage_metal,synth_cells,1357
chroma_stage_metal,timed_endpoints,15023
chroma_stage_metal,wire_length_um,151572
chroma_stage_scan,bench_ctu_luma_cycles,512
chroma_stage_scan,bench_cycles,13351
chroma_stage_scan,bench_fetch_cycles_per_response,1
chroma_stage_scan,bench_fetch_latency_cycles,6
chroma_stage_scan,bench_mbist_cycles,2708
chroma_stage_scan,cell_area_um2,977.647
chroma_stage_scan,core_area_um2,193256
chroma_stage_scan,die_area_um2,194366
chroma_stage_scan,excepted_endpoints,698
chroma_stage_scan,exceptions,14
chroma_stage_scan,hold_slack_ns,0.006843
chroma_stage_scan,max_delays_ns,7.57575
chroma_stage_scan,period_ns,0.84175
chroma_stage_scan,power_mw,697.944
chroma_stage_scan,setup_slack_ns,0.009798
chroma_stage_scan,synth_cells,1357
chroma_stage_scan,timed_endpoints,15371
chroma_stage_scan,wire_length_um,151591
