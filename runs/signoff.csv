name,figure,value
ssb_search,bench_pss_cycles,14237
ssb_search,cell_area_um2,818509
ssb_search,core_area_um2,3.69707e+06
ssb_search,die_area_um2,3.77907e+06
ssb_search,excepted_endpoints,2136
ssb_search,exceptions,21
ssb_search,hold_slack_ns,0.059655
ssb_search,max_delays_ns,10
ssb_search,period_ns,13.333
ssb_search,power_mw,115.327
ssb_search,setup_slack_ns,0.073753
ssb_search,synth_cells,70256
ssb_search,timed_endpoints,53329
ssb_search,wire_length_um,3.48299e+06
ssb_search_eco2,bench_pss_cycles,14237
ssb_search_eco2,cell_area_um2,824573
ssb_search_eco2,core_area_um2,3.69707e+06
ssb_search_eco2,die_area_um2,3.77907e+06
ssb_search_eco2,eco_cells,171
ssb_search_eco2,excepted_endpoints,2140
ssb_search_eco2,exceptions,21
ssb_search_eco2,hold_slack_ns,0.043403
ssb_search_eco2,max_delays_ns,10
ssb_search_eco2,period_ns,13.333
ssb_search_eco2,power_mw,115.852
ssb_search_eco2,setup_slack_ns,-1.10851
ssb_search_eco2,synth_cells,69964
ssb_search_eco2,timed_endpoints,53359
ssb_search_eco2,wire_length_um,3.53667e+06
ssb_search_eco1,bench_pss_cycles,14237
ssb_search_eco1,cell_area_um2,818763
ssb_search_eco1,core_area_um2,3.69707e+06
ssb_search_eco1,die_area_um2,3.77907e+06
ssb_search_eco1,eco_cells,118
ssb_search_eco1,excepted_endpoints,2136
ssb_search_eco1,exceptions,21
ssb_search_eco1,hold_slack_ns,0.059655
ssb_search_eco1,max_delays_ns,10
ssb_search_eco1,period_ns,13.333
ssb_search_eco1,power_mw,115.352
ssb_search_eco1,setup_slack_ns,0.073427
ssb_search_eco1,synth_cells,70255
ssb_search_eco1,timed_endpoints,53329
ssb_search_eco1,wire_length_um,3.48552e+06
