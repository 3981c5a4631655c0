name,figure,value
rossland_esr,bench_events_per_kcycle,997
rossland_esr,cell_area_um2,816793
rossland_esr,core_area_um2,6.2111e+06
rossland_esr,die_area_um2,6.32007e+06
rossland_esr,excepted_endpoints,2342
rossland_esr,exceptions,32
rossland_esr,hold_slack_ns,0.046058
rossland_esr,max_delays_ns,10
rossland_esr,period_ns,12.5
rossland_esr,power_mw,111.003
rossland_esr,setup_slack_ns,0.170743
rossland_esr,synth_cells,47627
rossland_esr,timed_endpoints,71145
rossland_esr,wire_length_um,4.20691e+06
