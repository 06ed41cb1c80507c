# Slice detailed route

source flow/vpf_slice/setup.tcl

set ::clock_tree_built 1
flow_load_modes clock
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }

flow_global_route_and_repair M2-M5 $flow(layer_adjustment)
flow_detailed_route_and_repair M5
flow_save routed
flow_report_extracted route
