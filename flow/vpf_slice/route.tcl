# Slice detailed route

source flow/vpf_slice/setup.tcl
set flow(shift_sdc) constraints/vpf_slice.shift.sdc

# hold margin as in the clock tree stage
set flow(hold_margin) 8
set flow(route_time_limit) 3600

set ::clock_tree_built 1
flow_load_modes clock
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }

flow_global_route_and_repair M2-M5 $flow(layer_adjustment)
flow_detailed_route_and_repair M5
flow_save routed
