name,figure,value
rfc,bench_compressor_pairs_per_cycle,0.81
rfc,bench_fetch_rows_per_cycle,2
rfc,cell_area_um2,11996.2
rfc,core_area_um2,32507.5
rfc,die_area_um2,34116.2
rfc,excepted_endpoints,11328
rfc,exceptions,18
rfc,hold_slack_ns,0.007168
rfc,max_delays_ns,1
rfc,period_ns,1
rfc,power_mw,162.163
rfc,setup_slack_ns,0.018461
rfc,synth_cells,57759
rfc,timed_endpoints,72890
rfc,wire_length_um,556908
