name,figure,value
zsd_part,bench_cycles_per_event,48
zsd_part,cell_area_um2,609156
zsd_part,core_area_um2,1.11928e+06
zsd_part,die_area_um2,1.1484e+06
zsd_part,excepted_endpoints,0
zsd_part,exceptions,4
zsd_part,hold_slack_ns,0.037074
zsd_part,period_ns,8.333
zsd_part,power_mw,23.5089
zsd_part,setup_slack_ns,0.139496
zsd_part,synth_cells,19926
zsd_part,timed_endpoints,40092
zsd_part,wire_length_um,1.68957e+06
zsd_top,bench_cycles_per_event,48
zsd_top,cell_area_um2,211327
zsd_top,core_area_um2,6.46295e+06
zsd_top,die_area_um2,6.54453e+06
zsd_top,excepted_endpoints,480
zsd_top,exceptions,12
zsd_top,hold_slack_ns,0.007106
zsd_top,max_delays_ns,8.333
zsd_top,period_ns,8.333
zsd_top,power_mw,114.956
zsd_top,setup_slack_ns,0.221687
zsd_top,synth_cells,6863
zsd_top,timed_endpoints,17291
zsd_top,wire_length_um,2.27669e+06
