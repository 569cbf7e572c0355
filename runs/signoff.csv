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
