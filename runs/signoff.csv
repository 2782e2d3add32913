name,figure,value
cbr_demap,bench_accept_pct,30.82
cbr_demap,cell_area_um2,15134.5
cbr_demap,core_area_um2,39848.9
cbr_demap,die_area_um2,40740
cbr_demap,excepted_endpoints,1132
cbr_demap,exceptions,85
cbr_demap,hold_slack_ns,0.008493
cbr_demap,max_delays_ns,0.5
cbr_demap,period_ns,0.88888
cbr_demap,power_mw,119.43
cbr_demap,setup_slack_ns,0.017228
cbr_demap,synth_cells,81302
cbr_demap,timed_endpoints,114691
cbr_demap,wire_length_um,547635
