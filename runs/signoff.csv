name,figure,value
gavial_dcls,bench_fault_latency_cycles,4
gavial_dcls,bench_issue_latency_cycles,6
gavial_dcls,bench_issue_mips,800
gavial_dcls,cell_area_um2,9550.21
gavial_dcls,core_area_um2,20428.3
gavial_dcls,die_area_um2,21068.1
gavial_dcls,excepted_endpoints,26938
gavial_dcls,exceptions,22
gavial_dcls,hold_slack_ns,0.018676
gavial_dcls,max_delays_ns,11.25
gavial_dcls,period_ns,1.25
gavial_dcls,power_mw,35.784
gavial_dcls,setup_slack_ns,0.094653
gavial_dcls,synth_cells,49850
gavial_dcls,timed_endpoints,99094
gavial_dcls,wire_length_um,544015
gavial_dcls_eco1,bench_fault_latency_cycles,4
gavial_dcls_eco1,bench_issue_latency_cycles,6
gavial_dcls_eco1,bench_issue_mips,800
gavial_dcls_eco1,cell_area_um2,9566.81
gavial_dcls_eco1,core_area_um2,20428.3
gavial_dcls_eco1,die_area_um2,21068.1
gavial_dcls_eco1,excepted_endpoints,27046
gavial_dcls_eco1,exceptions,22
gavial_dcls_eco1,hold_slack_ns,0.012413
gavial_dcls_eco1,max_delays_ns,11.25
gavial_dcls_eco1,period_ns,1.25
gavial_dcls_eco1,power_mw,35.7983
gavial_dcls_eco1,setup_slack_ns,0.094403
gavial_dcls_eco1,synth_cells,49969
gavial_dcls_eco1,timed_endpoints,99238
gavial_dcls_eco1,wire_length_um,546612
gavial_dcls_lp,bench_fault_latency_cycles,4
gavial_dcls_lp,bench_issue_latency_cycles,6
gavial_dcls_lp,bench_issue_mips,800
gavial_dcls_lp,cell_area_um2,9029.44
gavial_dcls_lp,core_area_um2,20428.3
gavial_dcls_lp,die_area_um2,21068.1
gavial_dcls_lp,excepted_endpoints,26578
gavial_dcls_lp,exceptions,21
gavial_dcls_lp,hold_slack_ns,0.016223
gavial_dcls_lp,max_delays_ns,11.25
gavial_dcls_lp,period_ns,1.25
gavial_dcls_lp,power_mw,32.7821
gavial_dcls_lp,setup_slack_ns,0.060088
gavial_dcls_lp,synth_cells,48809
gavial_dcls_lp,timed_endpoints,113053
gavial_dcls_lp,wire_length_um,535613
