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
sovite_txbf16,bench_delay_set_cycles,116
sovite_txbf16,bench_element_msps,7.3443
sovite_txbf16,bench_mbist_cycles,10260
sovite_txbf16,bench_trigger_latency_cycles,15
sovite_txbf16,cell_area_um2,972967
sovite_txbf16,core_area_um2,3.01481e+06
sovite_txbf16,die_area_um2,6.15762e+06
sovite_txbf16,excepted_endpoints,112
sovite_txbf16,exceptions,11
sovite_txbf16,hold_slack_ns,0.112746
sovite_txbf16,max_delays_ns,8
sovite_txbf16,period_ns,8.51
sovite_txbf16,power_mw,99.1811
sovite_txbf16,setup_slack_ns,1.33104
sovite_txbf16,synth_cells,45510
sovite_txbf16,timed_endpoints,57938
sovite_txbf16,wire_length_um,3.14639e+06
