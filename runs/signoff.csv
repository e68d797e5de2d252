name,figure,value
sovite_txbf,bench_delay_set_cycles,100
sovite_txbf,bench_element_msps,9.7924
sovite_txbf,bench_mbist_cycles,10260
sovite_txbf,bench_trigger_latency_cycles,15
sovite_txbf,cell_area_um2,859372
sovite_txbf,core_area_um2,2.81393e+06
sovite_txbf,die_area_um2,5.86844e+06
sovite_txbf,excepted_endpoints,112
sovite_txbf,exceptions,11
sovite_txbf,hold_slack_ns,0.104396
sovite_txbf,max_delays_ns,8
sovite_txbf,period_ns,8.51
sovite_txbf,power_mw,82.6526
sovite_txbf,setup_slack_ns,1.13919
sovite_txbf,synth_cells,40250
sovite_txbf,timed_endpoints,51744
sovite_txbf,wire_length_um,2.82779e+06
