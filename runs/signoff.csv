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
