name,figure,value
rfc,bench_compressor_pairs_per_cycle,1
rfc,bench_fetch_rows_per_cycle,2
rfc,cell_area_um2,12532.7
rfc,core_area_um2,32507.5
rfc,die_area_um2,34116.2
rfc,excepted_endpoints,5846
rfc,exceptions,18
rfc,hold_slack_ns,0.005623
rfc,max_delays_ns,1
rfc,period_ns,1
rfc,power_mw,101.17
rfc,setup_slack_ns,0.050877
rfc,synth_cells,58934
rfc,timed_endpoints,75554
rfc,wire_length_um,586712
