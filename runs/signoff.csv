name,figure,value
porphyry,bench_cycles,17177
porphyry,bench_lane_bins_per_cycle,1
porphyry,cell_area_um2,6545.17
porphyry,core_area_um2,23781.3
porphyry,die_area_um2,24461.6
porphyry,excepted_endpoints,8
porphyry,exceptions,8
porphyry,hold_slack_ns,0.011491
porphyry,max_delays_ns,13
porphyry,period_ns,1
porphyry,power_mw,26.4573
porphyry,setup_slack_ns,0.028229
porphyry,synth_cells,43409
porphyry,timed_endpoints,29582
porphyry,wire_length_um,353065
