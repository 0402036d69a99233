name,figure,value
hjp,bench_hop_cycles,4
hjp,bench_lines_per_cycle,0.824
hjp,cell_area_um2,9855.51
hjp,core_area_um2,31057.8
hjp,die_area_um2,32620.6
hjp,excepted_endpoints,10140
hjp,exceptions,30
hjp,hold_slack_ns,0.005137
hjp,max_delays_ns,0.943
hjp,period_ns,0.943
hjp,power_mw,91.9325
hjp,setup_slack_ns,0.010397
hjp,synth_cells,53603
hjp,timed_endpoints,95132
hjp,wire_length_um,620494
