name,figure,value
rfc,bench_compressor_pairs_per_cycle,1
rfc,bench_fetch_rows_per_cycle,2
rfc,cell_area_um2,13317.8
rfc,core_area_um2,32507.5
rfc,die_area_um2,34116.2
rfc,excepted_endpoints,5794
rfc,exceptions,18
rfc,hold_slack_ns,0.007117
rfc,max_delays_ns,1
rfc,period_ns,1
rfc,power_mw,105.011
rfc,setup_slack_ns,0.131891
rfc,synth_cells,64643
rfc,timed_endpoints,80229
rfc,wire_length_um,616957
rfc_1066,bench_compressor_pairs_per_cycle,1
rfc_1066,bench_fetch_rows_per_cycle,2
rfc_1066,cell_area_um2,13317.8
rfc_1066,core_area_um2,32507.5
rfc_1066,die_area_um2,34116.2
rfc_1066,excepted_endpoints,5794
rfc_1066,exceptions,18
rfc_1066,hold_slack_ns,0.007117
rfc_1066,max_delays_ns,0.9375
rfc_1066,period_ns,0.9375
rfc_1066,power_mw,109.601
rfc_1066,setup_slack_ns,0.069391
rfc_1066,synth_cells,64643
rfc_1066,timed_endpoints,80229
rfc_1066,wire_length_um,616957
