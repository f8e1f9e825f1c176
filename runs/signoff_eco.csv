name,figure,value
porphyry_eco,bench_cycles,17177
porphyry_eco,bench_full_load_cycles,302
porphyry_eco,bench_full_load_from_ns,4352.5
porphyry_eco,bench_full_load_to_ns,4654.5
porphyry_eco,bench_lane_bins_per_cycle,1
porphyry_eco,bench_workload_from_ns,2090.5
porphyry_eco,bench_workload_to_ns,17012.5
porphyry_eco,cell_area_um2,6521.5
porphyry_eco,core_area_um2,23781.3
porphyry_eco,die_area_um2,24461.6
porphyry_eco,excepted_endpoints,8
porphyry_eco,exceptions,8
porphyry_eco,hold_slack_ns,0.006514
porphyry_eco,max_delays_ns,13
porphyry_eco,period_ns,1
porphyry_eco,power_mw,38.7176
porphyry_eco,setup_slack_ns,0.004255
porphyry_eco,synth_cells,44363
porphyry_eco,timed_endpoints,29666
porphyry_eco,wire_length_um,354995
