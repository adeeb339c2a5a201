name,figure,value
rfc,bench_fetch_rows_per_cycle,2
rfc,cell_area_um2,12495.8
rfc,core_area_um2,32507.5
rfc,die_area_um2,34116.2
rfc,excepted_endpoints,11460
rfc,exceptions,18
rfc,hold_slack_ns,0.005841
rfc,max_delays_ns,1
rfc,period_ns,1
rfc,power_mw,161.686
rfc,setup_slack_ns,0.025743
rfc,synth_cells,57759
rfc,timed_endpoints,72890
rfc,wire_length_um,554166
