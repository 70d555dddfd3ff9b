name,figure,value
ssb_search,bench_pss_cycles,14237
ssb_search,cell_area_um2,822883
ssb_search,core_area_um2,3.69707e+06
ssb_search,die_area_um2,3.77907e+06
ssb_search,excepted_endpoints,2136
ssb_search,exceptions,21
ssb_search,hold_slack_ns,0.050634
ssb_search,max_delays_ns,10
ssb_search,period_ns,13.333
ssb_search,power_mw,115.781
ssb_search,setup_slack_ns,0.082661
ssb_search,synth_cells,70046
ssb_search,timed_endpoints,53339
ssb_search,wire_length_um,3.48931e+06
