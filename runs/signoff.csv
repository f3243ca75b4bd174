name,figure,value
combiner_lane,bench_power_from_ns,4542.78
combiner_lane,bench_power_to_ns,5226.21
combiner_lane,bench_subcarriers_per_cycle,4
combiner_lane,cell_area_um2,13218.3
combiner_lane,core_area_um2,31490.4
combiner_lane,die_area_um2,32300
combiner_lane,excepted_endpoints,0
combiner_lane,exceptions,4
combiner_lane,hold_slack_ns,0.007895
combiner_lane,period_ns,0.941
combiner_lane,power_mw,49.7253
combiner_lane,setup_slack_ns,0.013279
combiner_lane,synth_cells,82907
combiner_lane,timed_endpoints,42880
combiner_lane,wire_length_um,589869
pusch_combiner,bench_power_from_ns,4542.78
pusch_combiner,bench_power_to_ns,5226.21
pusch_combiner,bench_subcarriers_per_cycle,4
pusch_combiner,cell_area_um2,8796.46
pusch_combiner,core_area_um2,232769
pusch_combiner,die_area_um2,235200
pusch_combiner,excepted_endpoints,4822
pusch_combiner,exceptions,30
pusch_combiner,hold_slack_ns,0.00374
pusch_combiner,max_delays_ns,11.958
pusch_combiner,period_ns,0.941
pusch_combiner,power_mw,264.172
pusch_combiner,setup_slack_ns,0.006308
pusch_combiner,synth_cells,44760
pusch_combiner,timed_endpoints,70173
pusch_combiner,wire_length_um,702937
