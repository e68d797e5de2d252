name,figure,value
sovite_txbf,bench_delay_set_cycles,100
sovite_txbf,bench_element_msps,9.7924
sovite_txbf,bench_mbist_cycles,10260
sovite_txbf,bench_trigger_latency_cycles,15
sovite_txbf,cell_area_um2,866664
sovite_txbf,core_area_um2,2.81393e+06
sovite_txbf,die_area_um2,5.86844e+06
sovite_txbf,excepted_endpoints,112
sovite_txbf,exceptions,11
sovite_txbf,hold_slack_ns,0.102012
sovite_txbf,max_delays_ns,8
sovite_txbf,period_ns,8.51
sovite_txbf,power_mw,83.4372
sovite_txbf,setup_slack_ns,1.19142
sovite_txbf,synth_cells,40236
sovite_txbf,timed_endpoints,51741
sovite_txbf,wire_length_um,2.92878e+06
