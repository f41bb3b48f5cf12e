name,figure,value
tianguan_ccc,bench_batch_latency,16
tianguan_ccc,bench_event_capacity_cycles,386
tianguan_ccc,bench_event_cycles,648
tianguan_ccc,bench_lanes,5
tianguan_ccc,bench_tracks_per_event,20
tianguan_ccc,bench_traffic_end_ns,8431
tianguan_ccc,bench_traffic_start_ns,3980.6
tianguan_ccc,cell_area_um2,17766.3
tianguan_ccc,core_area_um2,36050.5
tianguan_ccc,die_area_um2,75030.3
tianguan_ccc,excepted_endpoints,166
tianguan_ccc,exceptions,14
tianguan_ccc,hold_slack_ns,0.005269
tianguan_ccc,max_delays_ns,10.693
tianguan_ccc,period_ns,0.693
tianguan_ccc,power_mw,128.038
tianguan_ccc,record_deadline_excess,6
tianguan_ccc,setup_slack_ns,0.025918
tianguan_ccc,synth_cells,89004
tianguan_ccc,timed_endpoints,170129
tianguan_ccc,track_capacity_excess,0
tianguan_ccc,wire_length_um,1.20136e+06
tianguan_ccc_eco1,bench_batch_latency,16
tianguan_ccc_eco1,bench_event_capacity_cycles,386
tianguan_ccc_eco1,bench_event_cycles,648
tianguan_ccc_eco1,bench_lanes,5
tianguan_ccc_eco1,bench_tracks_per_event,20
tianguan_ccc_eco1,bench_traffic_end_ns,7331.2
tianguan_ccc_eco1,bench_traffic_start_ns,2880.8
tianguan_ccc_eco1,cell_area_um2,17804.4
tianguan_ccc_eco1,core_area_um2,36050.5
tianguan_ccc_eco1,die_area_um2,75030.3
tianguan_ccc_eco1,excepted_endpoints,172
tianguan_ccc_eco1,exceptions,16
tianguan_ccc_eco1,hold_slack_ns,0.005237
tianguan_ccc_eco1,max_delays_ns,10.693
tianguan_ccc_eco1,period_ns,0.693
tianguan_ccc_eco1,power_mw,128.076
tianguan_ccc_eco1,record_deadline_excess,6
tianguan_ccc_eco1,setup_slack_ns,0.025896
tianguan_ccc_eco1,synth_cells,88961
tianguan_ccc_eco1,timed_endpoints,170394
tianguan_ccc_eco1,track_capacity_excess,0
tianguan_ccc_eco1,wire_length_um,1.21371e+06
