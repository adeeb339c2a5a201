name,figure,value
rfc,bench_compressor_pairs_per_cycle,1
rfc,bench_fetch_rows_per_cycle,2
rfc,cell_area_um2,12636.6
rfc,core_area_um2,32507.5
rfc,die_area_um2,34116.2
rfc,excepted_endpoints,5842
rfc,exceptions,18
rfc,hold_slack_ns,0.006736
rfc,max_delays_ns,1
rfc,period_ns,1
rfc,power_mw,163.498
rfc,setup_slack_ns,0.042044
rfc,synth_cells,58854
rfc,timed_endpoints,75502
rfc,wire_length_um,574642
