# Slice global route

source flow/vpf_slice/setup.tcl
flow_load placed

# The clock has no tree yet: its net is left out of the route.
set_global_routing_layer_adjustment M2-M5 $flow(layer_adjustment)
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose

# repair on the routes' wires, then route again what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow_congestion_file groute]
flow_report_overflow groute [flow_report_file groute_congestion.rpt]

estimate_parasitics -global_routing
flow_report_timing groute
flow_report_cells groute
flow_save groute
