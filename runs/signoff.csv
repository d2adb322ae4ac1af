name,figure,value
zsd_part,bench_cycles_per_event,48
zsd_part,cell_area_um2,607468
zsd_part,core_area_um2,1.11928e+06
zsd_part,die_area_um2,1.1484e+06
zsd_part,excepted_endpoints,0
zsd_part,exceptions,4
zsd_part,hold_slack_ns,0.055133
zsd_part,period_ns,8.333
zsd_part,power_mw,23.795
zsd_part,setup_slack_ns,0.0081
zsd_part,synth_cells,20055
zsd_part,timed_endpoints,40092
zsd_part,wire_length_um,1.65695e+06
zsd_top,bench_cycles_per_event,48
zsd_top,cell_area_um2,218637
zsd_top,core_area_um2,6.37707e+06
zsd_top,die_area_um2,6.47568e+06
zsd_top,excepted_endpoints,480
zsd_top,exceptions,12
zsd_top,hold_slack_ns,-0.479482
zsd_top,max_delays_ns,8.333
zsd_top,period_ns,8.333
zsd_top,power_mw,118.875
zsd_top,setup_slack_ns,0.155592
zsd_top,synth_cells,6710
zsd_top,timed_endpoints,16977
zsd_top,wire_length_um,2.38926e+06
