name,figure,value
raim_port,bench_cycles,7401
raim_port,bench_line_drain_cycles,16
raim_port,cell_area_um2,5961.89
raim_port,core_area_um2,8370.09
raim_port,die_area_um2,8793.72
raim_port,excepted_endpoints,3140
raim_port,exceptions,25
raim_port,hold_slack_ns,0.007313
raim_port,max_delays_ns,1
raim_port,period_ns,1
raim_port,power_mw,7.12858
raim_port,setup_slack_ns,0.016487
raim_port,synth_cells,30862
raim_port,timed_endpoints,55250
raim_port,wire_length_um,198143
raim_top,bench_cycles,7401
raim_top,bench_line_drain_cycles,16
raim_top,cell_area_um2,7499.84
raim_top,core_area_um2,104624
raim_top,die_area_um2,106380
raim_top,excepted_endpoints,2640
raim_top,exceptions,20
raim_top,hold_slack_ns,-0.589835
raim_top,max_delays_ns,1
raim_top,period_ns,1
raim_top,power_mw,127.467
raim_top,setup_slack_ns,-0.591457
raim_top,synth_cells,35446
raim_top,timed_endpoints,65792
raim_top,wire_length_um,963114
