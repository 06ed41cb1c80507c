name,figure,value
vpf_slice,bench_page_cycles,8192
vpf_slice,bench_rebuild_cycles,8192
vpf_slice,cell_area_um2,4327.29
vpf_slice,core_area_um2,19568
vpf_slice,die_area_um2,19568
vpf_slice,excepted_endpoints,24
vpf_slice,exceptions,10
vpf_slice,hold_slack_ns,0.011154
vpf_slice,max_delays_ns,10.714
vpf_slice,period_ns,0.714
vpf_slice,power_mw,99.3352
vpf_slice,setup_slack_ns,0.013863
vpf_slice,synth_cells,22291
vpf_slice,timed_endpoints,30382
vpf_slice,wire_length_um,219829
vpf_top,bench_page_cycles,8192
vpf_top,bench_rd_latency_cycles,9
vpf_top,bench_rebuild_cycles,8192
vpf_top,bench_wr_latency_cycles,9
vpf_top,cell_area_um2,9705.79
vpf_top,core_area_um2,306758
vpf_top,die_area_um2,306758
vpf_top,die_aspect,2.99662
vpf_top,excepted_endpoints,3698
vpf_top,exceptions,30
vpf_top,hold_slack_ns,0.01036
vpf_top,max_delays_ns,10.714
vpf_top,period_ns,0.714
vpf_top,power_mw,823.9
vpf_top,setup_slack_ns,-0.003653
vpf_top,synth_cells,36365
vpf_top,timed_endpoints,74999
vpf_top,wire_length_um,1.02085e+06
