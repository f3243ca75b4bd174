name,figure,value
combiner_lane,bench_power_from_ns,4542.78
combiner_lane,bench_power_to_ns,5226.21
combiner_lane,bench_subcarriers_per_cycle,4
combiner_lane,cell_area_um2,15307
combiner_lane,core_area_um2,31490.4
combiner_lane,die_area_um2,32300
combiner_lane,excepted_endpoints,0
combiner_lane,exceptions,4
combiner_lane,hold_slack_ns,0.007993
combiner_lane,period_ns,0.941
combiner_lane,power_mw,54.5032
combiner_lane,setup_slack_ns,0.005081
combiner_lane,synth_cells,94570
combiner_lane,timed_endpoints,48168
combiner_lane,wire_length_um,823973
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
