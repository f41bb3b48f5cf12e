name,figure,value
tianguan_ccc,bench_batch_latency,16
tianguan_ccc,bench_event_capacity_cycles,386
tianguan_ccc,bench_event_cycles,648
tianguan_ccc,bench_lanes,5
tianguan_ccc,bench_tracks_per_event,20
tianguan_ccc,bench_traffic_end_ns,8431
tianguan_ccc,bench_traffic_start_ns,3980.6
tianguan_ccc,cell_area_um2,18626.2
tianguan_ccc,core_area_um2,36050.5
tianguan_ccc,die_area_um2,75030.3
tianguan_ccc,excepted_endpoints,184
tianguan_ccc,exceptions,14
tianguan_ccc,hold_slack_ns,0.006961
tianguan_ccc,max_delays_ns,10.693
tianguan_ccc,period_ns,0.693
tianguan_ccc,power_mw,137.112
tianguan_ccc,record_deadline_excess,6
tianguan_ccc,setup_slack_ns,0.011118
tianguan_ccc,synth_cells,89208
tianguan_ccc,timed_endpoints,169050
tianguan_ccc,track_capacity_excess,0
tianguan_ccc,wire_length_um,1.18744e+06
