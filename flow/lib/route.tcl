# Global and detailed routing with repair

# the violations that the router reports, counted from its file
proc flow_route_violations { report } {
  if { ![file exists $report] } { return 0 }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Global route with the tree, then repair on its wires and route again what changed.
proc flow_global_route_and_repair { layers adjustment } {
  global flow
  set_global_routing_layer_adjustment $layers $adjustment
  global_route -allow_congestion -verbose
  estimate_parasitics -global_routing
  flow_read_modes_again
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $flow(setup_margin)
  repair_timing -hold -hold_margin $flow(hold_margin)
  flow_repair_held_nets
  flow_check_port_cells "global route"
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file [flow_congestion_file route]
  flow_report_overflow route [flow_report_file route_congestion.rpt]
  check_placement
}

# Detailed route up to the top layer, then repair on the extracted wires and route
# again; once setup is met, the worst paths are asked for 2% of the period more, which
# sign-off's extraction, up to 5 ps apart from the flow's, takes back. Routing that has not converged by flow(route_time_limit) stops with its
# violations left. A level's before_repair script runs on the routed layout ahead of
# the repair.
proc flow_detailed_route_and_repair { top_layer { before_repair {} } } {
  global flow
  set start [clock seconds]
  set report [flow_report_file route_drc.rpt]
  # Wires and patches on M1 widen the cells' own M1 round their V0 cuts, which the
  # deck forbids (V0.M1.AUX.3), so routing starts on M2.
  set layers [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
  detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
  puts [format "route: %d violations after %.1f minutes" [flow_route_violations $report] \
    [expr { ([clock seconds] - $start) / 60.0 }]]
  if { $before_repair ne "" } { uplevel #0 $before_repair }
  repair_routed_timing -more_rounds -level -setup_margin $flow(setup_margin) -hold_margin $flow(hold_margin) -began $start -design_args -case_ports \
    -extract_args [list -ext_model_file $flow(platform)/rcx_patterns.rules] \
    -route_args [concat $layers -droute_time_limit $flow(route_time_limit)]
  detailed_route -check_only -output_drc $report
  puts [format "route: %d violations after repair, %.1f minutes in all; see %s" \
    [flow_route_violations $report] [expr { ([clock seconds] - $start) / 60.0 }] $report]
  check_wiring
  flow_check_port_cells "detailed route" 0
}

# Extracted timing at both corners and in both modes. Extraction drops the router's
# patches, so the database is saved before this.
proc flow_report_extracted { stage } {
  global flow
  extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
  flow_read_modes_again
  flow_report_corners $stage
  flow_report_timing $stage
  flow_report_cells $stage
}
