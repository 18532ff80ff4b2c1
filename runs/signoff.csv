name,figure,value
dogf,bench_best_frame_cycles,512
dogf,bench_frame_cycles,15585
dogf,bench_lanes,8
dogf,bench_object_latency_cycles,1323
dogf,bench_stall_cycles,15073
dogf,cell_area_um2,699822
dogf,core_area_um2,7.00582e+06
dogf,die_area_um2,7.12089e+06
dogf,excepted_endpoints,232
dogf,exceptions,22
dogf,frame_lane_cycles,4096
dogf,hold_slack_ns,0.081016
dogf,max_delays_ns,52.658
dogf,period_ns,12.658
dogf,power_mw,141.326
dogf,setup_slack_ns,0.08328
dogf,synth_cells,37798
dogf,timed_endpoints,39374
dogf,wire_length_um,4.47169e+06
