name,figure,value
vpf_slice,bench_page_cycles,8192
vpf_slice,bench_rebuild_cycles,8192
vpf_slice,cell_area_um2,4469.95
vpf_slice,core_area_um2,19646.6
vpf_slice,die_area_um2,19646.6
vpf_slice,excepted_endpoints,1324
vpf_slice,exceptions,12
vpf_slice,hold_slack_ns,0.005637
vpf_slice,max_delays_ns,10.714
vpf_slice,period_ns,0.714
vpf_slice,power_mw,99.9574
vpf_slice,setup_slack_ns,0.005656
vpf_slice,synth_cells,23275
vpf_slice,timed_endpoints,31682
vpf_slice,wire_length_um,235353
vpf_slice_eco,bench_page_cycles,8192
vpf_slice_eco,bench_rebuild_cycles,8192
vpf_slice_eco,cell_area_um2,5308.26
vpf_slice_eco,core_area_um2,19646.6
vpf_slice_eco,die_area_um2,19646.6
vpf_slice_eco,excepted_endpoints,1324
vpf_slice_eco,exceptions,12
vpf_slice_eco,hold_slack_ns,0.007699
vpf_slice_eco,max_delays_ns,10.714
vpf_slice_eco,period_ns,0.714
vpf_slice_eco,power_mw,100.983
vpf_slice_eco,setup_slack_ns,0.003377
vpf_slice_eco,synth_cells,23275
vpf_slice_eco,timed_endpoints,31682
vpf_slice_eco,wire_length_um,245556
vpf_top,bench_page_cycles,8192
vpf_top,bench_rd_latency_cycles,9
vpf_top,bench_rebuild_cycles,8192
vpf_top,bench_wr_latency_cycles,9
vpf_top,cell_area_um2,9692.59
vpf_top,core_area_um2,306603
vpf_top,die_area_um2,306603
vpf_top,die_aspect,2.99814
vpf_top,excepted_endpoints,3706
vpf_top,exceptions,31
vpf_top,hold_slack_ns,0.005689
vpf_top,max_delays_ns,11.164
vpf_top,period_ns,0.714
vpf_top,power_mw,831.341
vpf_top,setup_slack_ns,0.006392
vpf_top,synth_cells,36715
vpf_top,timed_endpoints,75255
vpf_top,wire_length_um,1.04603e+06
vpf_top_eco,bench_page_cycles,8192
vpf_top_eco,bench_rd_latency_cycles,9
vpf_top_eco,bench_rebuild_cycles,8192
vpf_top_eco,bench_wr_latency_cycles,9
vpf_top_eco,cell_area_um2,10821.9
vpf_top_eco,core_area_um2,306603
vpf_top_eco,die_area_um2,306603
vpf_top_eco,die_aspect,2.99814
vpf_top_eco,excepted_endpoints,3706
vpf_top_eco,exceptions,31
vpf_top_eco,hold_slack_ns,0.003972
vpf_top_eco,max_delays_ns,11.164
vpf_top_eco,period_ns,0.714
vpf_top_eco,power_mw,843.122
vpf_top_eco,setup_slack_ns,0.00793
vpf_top_eco,synth_cells,36715
vpf_top_eco,timed_endpoints,75255
vpf_top_eco,wire_length_um,1.06613e+06
