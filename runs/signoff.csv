name,figure,value
hjp,bench_hop_cycles,4
hjp,bench_lines_per_cycle,0.824
hjp,cell_area_um2,9305.25
hjp,core_area_um2,31057.8
hjp,die_area_um2,32620.6
hjp,excepted_endpoints,9788
hjp,exceptions,26
hjp,hold_slack_ns,-0.007524
hjp,max_delays_ns,0.943
hjp,period_ns,0.943
hjp,power_mw,85.9521
hjp,setup_slack_ns,-0.669308
hjp,synth_cells,53105
hjp,timed_endpoints,88330
hjp,wire_length_um,602003
