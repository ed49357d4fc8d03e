name,figure,value
uoc2,bench_hit_lines_per_cycle,2
uoc2,bench_lookup_to_rename_cycles,8
uoc2,bench_mixed_lines_per_cycle,2
uoc2,bench_queue_rows,5
uoc2,bench_rename_upc,6.6961
uoc2,cell_area_um2,12305.8
uoc2,core_area_um2,58632.7
uoc2,core_aspect_ratio,1.6
uoc2,die_area_um2,60801.5
uoc2,excepted_endpoints,0
uoc2,exceptions,2
uoc2,hold_slack_ns,0.005786
uoc2,period_ns,0.95238
uoc2,power_mw,180.532
uoc2,rename_rate_ratio,2.00883
uoc2,setup_slack_ns,0.028027
uoc2,synth_cells,66581
uoc2,timed_endpoints,61300
uoc2,wire_length_um,1.60832e+06
uoc2_b0,bench_hit_lines_per_cycle,2
uoc2_b0,bench_lookup_to_rename_cycles,8
uoc2_b0,bench_mixed_lines_per_cycle,2
uoc2_b0,bench_queue_rows,5
uoc2_b0,bench_rename_upc,6.9942
uoc2_b0,cell_area_um2,12305.8
uoc2_b0,core_area_um2,58632.7
uoc2_b0,core_aspect_ratio,1.6
uoc2_b0,die_area_um2,60801.5
uoc2_b0,excepted_endpoints,0
uoc2_b0,exceptions,2
uoc2_b0,hold_slack_ns,0.000267
uoc2_b0,period_ns,0.95238
uoc2_b0,power_mw,180.595
uoc2_b0,rename_rate_ratio,2.09826
uoc2_b0,setup_slack_ns,0.004074
uoc2_b0,synth_cells,66730
uoc2_b0,timed_endpoints,61336
uoc2_b0,wire_length_um,1.61641e+06
