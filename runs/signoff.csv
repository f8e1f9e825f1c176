name,figure,value
porphyry,bench_cycles,17177
porphyry,bench_full_load_cycles,302
porphyry,bench_full_load_from_ns,4352.5
porphyry,bench_full_load_to_ns,4654.5
porphyry,bench_lane_bins_per_cycle,1
porphyry,bench_workload_from_ns,2090.5
porphyry,bench_workload_to_ns,17012.5
porphyry,cell_area_um2,6498.41
porphyry,core_area_um2,23781.3
porphyry,die_area_um2,24461.6
porphyry,excepted_endpoints,8
porphyry,exceptions,8
porphyry,hold_slack_ns,0.013347
porphyry,max_delays_ns,13
porphyry,period_ns,1
porphyry,power_mw,38.6671
porphyry,setup_slack_ns,0.030449
porphyry,synth_cells,42305
porphyry,timed_endpoints,29582
porphyry,wire_length_um,350540
