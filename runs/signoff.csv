name,figure,value
raim_port,bench_cycles,7401
raim_port,bench_line_drain_cycles,16
raim_port,cell_area_um2,5868.86
raim_port,core_area_um2,8370.09
raim_port,die_area_um2,8793.72
raim_port,excepted_endpoints,3096
raim_port,exceptions,25
raim_port,hold_slack_ns,0.007834
raim_port,max_delays_ns,1
raim_port,period_ns,1
raim_port,power_mw,6.49875
raim_port,setup_slack_ns,0.023113
raim_port,synth_cells,30083
raim_port,timed_endpoints,53784
raim_port,wire_length_um,195566
raim_top,bench_cycles,7401
raim_top,bench_line_drain_cycles,16
raim_top,cell_area_um2,7066.37
raim_top,core_area_um2,104624
raim_top,die_area_um2,106380
raim_top,excepted_endpoints,2640
raim_top,exceptions,20
raim_top,hold_slack_ns,-0.586302
raim_top,max_delays_ns,1
raim_top,period_ns,1
raim_top,power_mw,124.687
raim_top,setup_slack_ns,-0.60157
raim_top,synth_cells,35578
raim_top,timed_endpoints,65564
raim_top,wire_length_um,921469
