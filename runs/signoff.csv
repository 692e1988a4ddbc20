name,figure,value
raim_port,bench_cycles,7239
raim_port,bench_line_drain_cycles,16
raim_port,cell_area_um2,5688.85
raim_port,core_area_um2,8370.09
raim_port,die_area_um2,8793.72
raim_port,excepted_endpoints,3120
raim_port,exceptions,25
raim_port,hold_slack_ns,0.005676
raim_port,max_delays_ns,1
raim_port,period_ns,1
raim_port,power_mw,6.6138
raim_port,setup_slack_ns,0.050808
raim_port,synth_cells,30138
raim_port,timed_endpoints,53816
raim_port,wire_length_um,189412
