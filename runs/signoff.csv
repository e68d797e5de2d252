name,figure,value
sovite_txbf,bench_delay_set_cycles,100
sovite_txbf,bench_element_msps,9.7924
sovite_txbf,bench_mbist_cycles,10260
sovite_txbf,bench_trigger_latency_cycles,15
sovite_txbf,cell_area_um2,886813
sovite_txbf,core_area_um2,2.81393e+06
sovite_txbf,die_area_um2,5.86844e+06
sovite_txbf,excepted_endpoints,116
sovite_txbf,exceptions,11
sovite_txbf,hold_slack_ns,0.098799
sovite_txbf,max_delays_ns,8
sovite_txbf,period_ns,8.51
sovite_txbf,power_mw,49.7753
sovite_txbf,setup_slack_ns,1.02192
sovite_txbf,synth_cells,40334
sovite_txbf,timed_endpoints,52200
sovite_txbf,wire_length_um,2.92905e+06
sovite_txbf16,bench_delay_set_cycles,116
sovite_txbf16,bench_element_msps,7.3443
sovite_txbf16,bench_mbist_cycles,10260
sovite_txbf16,bench_trigger_latency_cycles,15
sovite_txbf16,cell_area_um2,992722
sovite_txbf16,core_area_um2,3.01481e+06
sovite_txbf16,die_area_um2,6.15762e+06
sovite_txbf16,excepted_endpoints,116
sovite_txbf16,exceptions,11
sovite_txbf16,hold_slack_ns,0.082972
sovite_txbf16,max_delays_ns,8
sovite_txbf16,period_ns,8.51
sovite_txbf16,power_mw,62.9456
sovite_txbf16,setup_slack_ns,1.22391
sovite_txbf16,synth_cells,45506
sovite_txbf16,timed_endpoints,58466
sovite_txbf16,wire_length_um,3.2605e+06
sovite_txbf16_140,bench_delay_set_cycles,116
sovite_txbf16_140,bench_element_msps,8.7535
sovite_txbf16_140,bench_mbist_cycles,10260
sovite_txbf16_140,bench_trigger_latency_cycles,15
sovite_txbf16_140,cell_area_um2,995775
sovite_txbf16_140,core_area_um2,3.01481e+06
sovite_txbf16_140,die_area_um2,6.15762e+06
sovite_txbf16_140,excepted_endpoints,116
sovite_txbf16_140,exceptions,11
sovite_txbf16_140,hold_slack_ns,0.097036
sovite_txbf16_140,max_delays_ns,6.5
sovite_txbf16_140,period_ns,7.14
sovite_txbf16_140,power_mw,73.2736
sovite_txbf16_140,setup_slack_ns,0.451431
sovite_txbf16_140,synth_cells,45646
sovite_txbf16_140,timed_endpoints,58465
sovite_txbf16_140,wire_length_um,3.21039e+06
sovite_txbf16_rev1,bench_delay_set_cycles,116
sovite_txbf16_rev1,bench_element_msps,7.3443
sovite_txbf16_rev1,bench_mbist_cycles,10260
sovite_txbf16_rev1,bench_trigger_latency_cycles,15
sovite_txbf16_rev1,cell_area_um2,998686
sovite_txbf16_rev1,core_area_um2,3.01481e+06
sovite_txbf16_rev1,die_area_um2,6.15762e+06
sovite_txbf16_rev1,excepted_endpoints,112
sovite_txbf16_rev1,exceptions,11
sovite_txbf16_rev1,hold_slack_ns,0.09571
sovite_txbf16_rev1,max_delays_ns,8
sovite_txbf16_rev1,period_ns,8.51
sovite_txbf16_rev1,power_mw,62.8195
sovite_txbf16_rev1,setup_slack_ns,1.50786
sovite_txbf16_rev1,synth_cells,45664
sovite_txbf16_rev1,timed_endpoints,58564
sovite_txbf16_rev1,wire_length_um,3.25582e+06
