name,figure,value
ainslie_l2,bench_capture_window_end_ns,13847
ainslie_l2,bench_capture_window_start_ns,13779
ainslie_l2,bench_cycles,7300
ainslie_l2,bench_hit_latency_cycles,4
ainslie_l2,bench_hit_stream_cycles,256
ainslie_l2,bench_hit_stream_lookups,256
ainslie_l2,bench_mbist_cycles,2649
ainslie_l2,bench_mbist_window_end_ns,2350
ainslie_l2,bench_mbist_window_start_ns,1655
ainslie_l2,bench_miss_window_end_ns,7973
ainslie_l2,bench_miss_window_start_ns,1732
ainslie_l2,bench_shift_window_end_ns,13779
ainslie_l2,bench_shift_window_start_ns,10579
ainslie_l2,bench_tag_write_stream_cycles,195
ainslie_l2,bench_tag_write_stream_lookups,131
ainslie_l2,bench_tag_write_stream_tag_writes,64
ainslie_l2,cell_area_um2,8536.15
ainslie_l2,core_area_um2,27443.6
ainslie_l2,die_area_um2,28932.6
ainslie_l2,excepted_endpoints,2352
ainslie_l2,exceptions,40
ainslie_l2,hit_lookups_per_cycle,1
ainslie_l2,hold_slack_ns,0.007035
ainslie_l2,max_delays_ns,7.176
ainslie_l2,period_ns,1.176
ainslie_l2,power_mw,73.3811
ainslie_l2,setup_slack_ns,0.069483
ainslie_l2,synth_cells,50589
ainslie_l2,timed_endpoints,76468
ainslie_l2,wire_length_um,551057
ainslie_l2_hold,bench_capture_window_end_ns,13799
ainslie_l2_hold,bench_capture_window_start_ns,13731
ainslie_l2_hold,bench_cycles,7300
ainslie_l2_hold,bench_hit_latency_cycles,4
ainslie_l2_hold,bench_hit_stream_cycles,256
ainslie_l2_hold,bench_hit_stream_lookups,256
ainslie_l2_hold,bench_mbist_cycles,2649
ainslie_l2_hold,bench_mbist_window_end_ns,2350
ainslie_l2_hold,bench_mbist_window_start_ns,1655
ainslie_l2_hold,bench_miss_window_end_ns,7973
ainslie_l2_hold,bench_miss_window_start_ns,1732
ainslie_l2_hold,bench_shift_window_end_ns,13731
ainslie_l2_hold,bench_shift_window_start_ns,10531
ainslie_l2_hold,bench_tag_write_stream_cycles,195
ainslie_l2_hold,bench_tag_write_stream_lookups,131
ainslie_l2_hold,bench_tag_write_stream_tag_writes,64
ainslie_l2_hold,cell_area_um2,8489.25
ainslie_l2_hold,core_area_um2,27443.6
ainslie_l2_hold,die_area_um2,28932.6
ainslie_l2_hold,excepted_endpoints,2368
ainslie_l2_hold,exceptions,36
ainslie_l2_hold,hit_lookups_per_cycle,1
ainslie_l2_hold,hold_slack_ns,0.007464
ainslie_l2_hold,max_delays_ns,7.176
ainslie_l2_hold,period_ns,1.176
ainslie_l2_hold,power_mw,73.2191
ainslie_l2_hold,setup_slack_ns,0.056754
ainslie_l2_hold,synth_cells,50155
ainslie_l2_hold,timed_endpoints,75890
ainslie_l2_hold,wire_length_um,538282
ainslie_l2_stall,bench_capture_window_end_ns,13847
ainslie_l2_stall,bench_capture_window_start_ns,13779
ainslie_l2_stall,bench_cycles,7300
ainslie_l2_stall,bench_hit_latency_cycles,4
ainslie_l2_stall,bench_hit_stream_cycles,256
ainslie_l2_stall,bench_hit_stream_lookups,256
ainslie_l2_stall,bench_mbist_cycles,2649
ainslie_l2_stall,bench_mbist_window_end_ns,2350
ainslie_l2_stall,bench_mbist_window_start_ns,1655
ainslie_l2_stall,bench_miss_window_end_ns,7973
ainslie_l2_stall,bench_miss_window_start_ns,1732
ainslie_l2_stall,bench_shift_window_end_ns,13779
ainslie_l2_stall,bench_shift_window_start_ns,10579
ainslie_l2_stall,bench_tag_write_stream_cycles,195
ainslie_l2_stall,bench_tag_write_stream_lookups,131
ainslie_l2_stall,bench_tag_write_stream_tag_writes,64
ainslie_l2_stall,cell_area_um2,8548.22
ainslie_l2_stall,core_area_um2,27443.6
ainslie_l2_stall,die_area_um2,28932.6
ainslie_l2_stall,excepted_endpoints,2368
ainslie_l2_stall,exceptions,36
ainslie_l2_stall,hit_lookups_per_cycle,1
ainslie_l2_stall,hold_slack_ns,0.003514
ainslie_l2_stall,max_delays_ns,7.176
ainslie_l2_stall,period_ns,1.176
ainslie_l2_stall,power_mw,73.3565
ainslie_l2_stall,setup_slack_ns,0.063209
ainslie_l2_stall,synth_cells,50074
ainslie_l2_stall,timed_endpoints,76381
ainslie_l2_stall,wire_length_um,544940
