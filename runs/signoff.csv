name,figure,value
rxss_chain,bench_deskew_tolerance,39
rxss_chain,bench_report_cycles,47
rxss_chain,bench_sustained_gsps,14.08
rxss_chain,cell_area_um2,6242.19
rxss_chain,core_area_um2,9926.06
rxss_chain,die_area_um2,10361.1
rxss_chain,excepted_endpoints,276
rxss_chain,exceptions,21
rxss_chain,hold_slack_ns,0.008387
rxss_chain,max_delays_ns,0.8
rxss_chain,period_ns,1
rxss_chain,power_mw,27.5145
rxss_chain,setup_slack_ns,0.067028
rxss_chain,synth_cells,32589
rxss_chain,timed_endpoints,42741
rxss_chain,wire_length_um,113161
rxss_top,bench_deskew_tolerance,39
rxss_top,bench_report_cycles,47
rxss_top,bench_sustained_gsps,14.08
rxss_top,cell_area_um2,6549.99
rxss_top,core_area_um2,138270
rxss_top,die_area_um2,139128
rxss_top,excepted_endpoints,523
rxss_top,exceptions,19
rxss_top,hold_slack_ns,0.009854
rxss_top,max_delays_ns,1
rxss_top,period_ns,1
rxss_top,power_mw,290.626
rxss_top,setup_slack_ns,0.006425
rxss_top,synth_cells,42807
rxss_top,timed_endpoints,29834
rxss_top,wire_length_um,474929
