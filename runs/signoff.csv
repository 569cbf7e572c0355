name,figure,value
bbrx,bench_idle_end_ns,33580
bbrx,bench_idle_start_ns,6233
bbrx,bench_search_cycles,2013
bbrx,bench_search_end_ns,57774
bbrx,bench_search_passes,8
bbrx,bench_search_start_ns,45900
bbrx,cell_area_um2,644137
bbrx,core_area_um2,1.7739e+06
bbrx,die_area_um2,1.8312e+06
bbrx,excepted_endpoints,1170
bbrx,exceptions,23
bbrx,hold_slack_ns,0.037157
bbrx,max_delays_ns,47.518
bbrx,period_ns,7.518
bbrx,power_mw,11.5457
bbrx,search_pass_cycles,251.625
bbrx,setup_slack_ns,0.496928
bbrx,synth_cells,26653
bbrx,timed_endpoints,22629
bbrx,wire_length_um,1.62397e+06
bbrx-eco1,bench_idle_end_ns,33738
bbrx-eco1,bench_idle_start_ns,6393
bbrx-eco1,bench_search_cycles,2013
bbrx-eco1,bench_search_end_ns,57934
bbrx-eco1,bench_search_passes,8
bbrx-eco1,bench_search_start_ns,46060
bbrx-eco1,cell_area_um2,644569
bbrx-eco1,core_area_um2,1.7739e+06
bbrx-eco1,die_area_um2,1.8312e+06
bbrx-eco1,excepted_endpoints,1170
bbrx-eco1,exceptions,23
bbrx-eco1,hold_slack_ns,0.045326
bbrx-eco1,max_delays_ns,47.518
bbrx-eco1,period_ns,7.518
bbrx-eco1,power_mw,11.6196
bbrx-eco1,search_pass_cycles,251.625
bbrx-eco1,setup_slack_ns,0.497771
bbrx-eco1,synth_cells,26585
bbrx-eco1,timed_endpoints,22654
bbrx-eco1,wire_length_um,1.62735e+06
bbrx-eco2,bench_idle_end_ns,33738
bbrx-eco2,bench_idle_start_ns,6393
bbrx-eco2,bench_search_cycles,2013
bbrx-eco2,bench_search_end_ns,57934
bbrx-eco2,bench_search_passes,8
bbrx-eco2,bench_search_start_ns,46060
bbrx-eco2,cell_area_um2,612364
bbrx-eco2,core_area_um2,1.7739e+06
bbrx-eco2,die_area_um2,1.8312e+06
bbrx-eco2,excepted_endpoints,1170
bbrx-eco2,exceptions,23
bbrx-eco2,hold_slack_ns,0.049781
bbrx-eco2,max_delays_ns,47.518
bbrx-eco2,period_ns,7.518
bbrx-eco2,power_mw,7.66523
bbrx-eco2,search_pass_cycles,251.625
bbrx-eco2,setup_slack_ns,1.08547
bbrx-eco2,synth_cells,26875
bbrx-eco2,timed_endpoints,22714
bbrx-eco2,wire_length_um,1.61205e+06
bbrx-eco3,bench_idle_end_ns,33738
bbrx-eco3,bench_idle_start_ns,6393
bbrx-eco3,bench_search_cycles,2013
bbrx-eco3,bench_search_end_ns,57934
bbrx-eco3,bench_search_passes,8
bbrx-eco3,bench_search_start_ns,46060
bbrx-eco3,cell_area_um2,612364
bbrx-eco3,core_area_um2,1.7739e+06
bbrx-eco3,die_area_um2,1.8312e+06
bbrx-eco3,excepted_endpoints,1170
bbrx-eco3,exceptions,23
bbrx-eco3,hold_slack_ns,0.049781
bbrx-eco3,max_delays_ns,47.518
bbrx-eco3,period_ns,7.518
bbrx-eco3,power_mw,7.6724
bbrx-eco3,search_pass_cycles,251.625
bbrx-eco3,setup_slack_ns,1.0847
bbrx-eco3,synth_cells,26719
bbrx-eco3,timed_endpoints,22714
bbrx-eco3,wire_length_um,1.61232e+06
bbrx-lp,bench_idle_end_ns,33738
bbrx-lp,bench_idle_start_ns,6393
bbrx-lp,bench_search_cycles,2013
bbrx-lp,bench_search_end_ns,57934
bbrx-lp,bench_search_passes,8
bbrx-lp,bench_search_start_ns,46060
bbrx-lp,cell_area_um2,612364
bbrx-lp,core_area_um2,1.7739e+06
bbrx-lp,die_area_um2,1.8312e+06
bbrx-lp,excepted_endpoints,1170
bbrx-lp,exceptions,23
bbrx-lp,hold_slack_ns,0.049769
bbrx-lp,max_delays_ns,47.518
bbrx-lp,period_ns,7.518
bbrx-lp,power_mw,7.66448
bbrx-lp,search_pass_cycles,251.625
bbrx-lp,setup_slack_ns,1.08541
bbrx-lp,synth_cells,26585
bbrx-lp,timed_endpoints,22714
bbrx-lp,wire_length_um,1.61097e+06
bbrx-v16,bench_idle_end_ns,33738
bbrx-v16,bench_idle_start_ns,6393
bbrx-v16,bench_search_cycles,2013
bbrx-v16,bench_search_end_ns,57934
bbrx-v16,bench_search_passes,8
bbrx-v16,bench_search_start_ns,46060
bbrx-v16,cell_area_um2,618623
bbrx-v16,core_area_um2,1.7739e+06
bbrx-v16,die_area_um2,1.8312e+06
bbrx-v16,excepted_endpoints,1162
bbrx-v16,exceptions,23
bbrx-v16,hold_slack_ns,0.044527
bbrx-v16,max_delays_ns,47.518
bbrx-v16,period_ns,7.518
bbrx-v16,power_mw,7.74287
bbrx-v16,search_pass_cycles,251.625
bbrx-v16,setup_slack_ns,0.494528
bbrx-v16,synth_cells,27108
bbrx-v16,timed_endpoints,22704
bbrx-v16,wire_length_um,1.62419e+06
