name,figure,value
hjp,bench_hop_cycles,4
hjp,bench_lines_per_cycle,0.8006
hjp,bench_lines_per_cycle_557ns,0.824
hjp,bench_lines_per_cycle_600ns,0.789
hjp,bench_power_end_ns,34473.1
hjp,cell_area_um2,9923.28
hjp,core_area_um2,31057.8
hjp,die_area_um2,32620.6
hjp,excepted_endpoints,10144
hjp,exceptions,29
hjp,hold_slack_ns,0.005312
hjp,max_delays_ns,0.943
hjp,period_ns,0.943
hjp,power_mw,94.8149
hjp,setup_slack_ns,0.013301
hjp,synth_cells,53570
hjp,timed_endpoints,105373
hjp,wire_length_um,601465
