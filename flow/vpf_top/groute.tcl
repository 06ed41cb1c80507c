# Top global route

source flow/vpf_top/setup.tcl
flow_load_with_blocks placed

# The clock has no tree yet: its net is left out of the route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file [flow_congestion_file groute] \
  -allow_congestion -skip_large_fanout_nets 1000 -verbose
flow_report_overflow groute [flow_report_file groute_congestion.rpt]

estimate_parasitics -global_routing
flow_report_timing groute
flow_save groute
