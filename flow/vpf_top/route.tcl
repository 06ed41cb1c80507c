# Top detailed route

source flow/vpf_top/setup.tcl
set flow(shift_sdc) constraints/vpf_top.shift.sdc

# hold margin as in the clock tree stage
set flow(hold_margin) 8

# Detailed routing that has not converged by then stops with its violations left.
set flow(route_time_limit) 3600

# Both corners in both modes as in the slice, each corner with the slice's view of
# that corner.
proc flow_load_top_modes { stage } {
  global flow
  define_corners ss ff
  foreach corner { ss ff } {
    set libs($corner) {}
    foreach lib [flow_platform_libs [string toupper $corner]] {
      # the fast corner has two equal copies of one library
      if { [regexp {_FF_nldm_250407} $lib] } continue
      lappend libs($corner) $lib
    }
    foreach block $flow(blocks) { lappend libs($corner) $flow(views)/${block}_[string toupper $corner].lib }
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
  }
  read_db $flow(dir)/$stage.odb
  set_mode func
  flow_read_constraints
  flow_set_layers
  flow_set_upper_rc
  read_sdc -mode shift $flow(shift_sdc)
  foreach corner { ss ff } { define_scene ${corner}_shift -mode shift -liberty $libs($corner) }
  set_scene ss
}

set ::clock_tree_built 1
flow_load_top_modes clock
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }

# global route with the tree, then repair on its wires and route again what changed
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
flow_read_modes_again
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow_congestion_file route]
flow_report_overflow route [flow_report_file route_congestion.rpt]
check_placement

# the violations that the router reports, counted from its file
proc flow_route_violations { report } {
  if { ![file exists $report] } { return 0 }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Detailed route on M1 to M7: M8 and M9 hold the power mesh alone. Then repair on
# the extracted wires and route again.
set start [clock seconds]
set layers { -bottom_routing_layer M1 -top_routing_layer M7 }
detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc [flow_report_file route_drc.rpt]
puts [format "route: %d violations after %.1f minutes" [flow_route_violations [flow_report_file route_drc.rpt]] \
  [expr { ([clock seconds] - $start) / 60.0 }]]
repair_routed_timing -hold_margin $flow(hold_margin) -began $start \
  -extract_args [list -ext_model_file $flow(platform)/rcx_patterns.rules] \
  -route_args [concat $layers -droute_time_limit $flow(route_time_limit)]
detailed_route -check_only -output_drc [flow_report_file route_drc.rpt]
puts [format "route: %d violations after repair, %.1f minutes in all; see %s" \
  [flow_route_violations [flow_report_file route_drc.rpt]] [expr { ([clock seconds] - $start) / 60.0 }] \
  [flow_report_file route_drc.rpt]]
check_wiring

# extracted timing at both corners and in both modes
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
flow_read_modes_again
flow_report_corners route
flow_report_timing route
flow_report_cells route
flow_save routed
