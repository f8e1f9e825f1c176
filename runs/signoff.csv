name,figure,value
porphyry,bench_cycles,17177
porphyry,bench_lane_bins_per_cycle,1
porphyry,cell_area_um2,6530.34
porphyry,core_area_um2,23781.3
porphyry,die_area_um2,24461.6
porphyry,excepted_endpoints,8
porphyry,exceptions,8
porphyry,hold_slack_ns,0.005571
porphyry,max_delays_ns,13
porphyry,period_ns,1
porphyry,power_mw,28.7786
porphyry,setup_slack_ns,0.030248
porphyry,synth_cells,43409
porphyry,timed_endpoints,29582
porphyry,wire_length_um,353908
