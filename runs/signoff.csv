name,figure,value
mvb,bench_beats_per_cycle,0.82
mvb,bench_bist_cycles,2600
mvb,bench_conflict_count,9301
mvb,bench_conflict_fetches_per_cycle,1.042
mvb,bench_fetch_latency_cycles,15
mvb,bench_fetches_per_cycle,2.399
mvb,bench_fill_release_idle_cycles,52
mvb,bench_fill_release_one_lane_cycles,64
mvb,bench_fill_release_two_lanes_cycles,65
mvb,bench_hub_reads,720
mvb,bench_hub_writes,600
mvb,bench_lane0_fetches_per_cycle,1
mvb,bench_lane1_fetches_per_cycle,1
mvb,bench_lane2_fetches_per_cycle,1
mvb,bench_lanes_fetches_per_cycle,3
mvb,bench_late_response_cycles,79
mvb,bench_most_owed_per_lane,17
mvb,bench_same_record_fetches_per_cycle,3
mvb,bench_write_release_idle_cycles,34
mvb,bench_write_release_idle_source2_cycles,34
mvb,bench_write_release_one_lane_cycles,53
mvb,bench_write_release_two_lanes_cycles,53
mvb,bench_zorder_fetches_per_cycle,3
mvb,cell_area_um2,15438.4
mvb,core_area_um2,52488
mvb,die_area_um2,55324.7
mvb,excepted_endpoints,328
mvb,exceptions,16
mvb,hold_slack_ns,0.007394
mvb,max_delays_ns,1
mvb,period_ns,1
mvb,power_mw,130.217
mvb,setup_slack_ns,0.00708
mvb,synth_cells,88843
mvb,timed_endpoints,81075
mvb,wire_length_um,798576
