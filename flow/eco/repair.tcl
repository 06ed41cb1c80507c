# ECO repair of timing and limits with the kit's wire values
#
# Setup at the slow corner, hold at both corners in both modes, slew and capacitance, on
# wires extracted with the kit's rules, with the banned cells barred: hold gets allowed
# buffers, not the HB cells. Repair routes what it changes; the timing after it is the
# stage's result.

source flow/eco/common.tcl
eco_load_modes route
eco_threads

# timing of the routed swap, before any repair
eco_extract
flow_report_corners eco_before_repair
flow_report_timing eco_before_repair

# Setup first by sizing on the extracted wires: repair_routed_timing alone leaves a
# miss of over a fifth of the period as it is. The changed cells are legalized and
# their nets routed again.
set start [clock seconds]
set report [flow_report_file eco_repair_drc.rpt]
set layers [list -bottom_routing_layer M2 -top_routing_layer $eco(top_layer)]
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
puts [format "eco: %d router violations after setup repair" [flow_route_violations $report]]

# hold at both corners and in both modes, limits, and setup again, on the kit's rules
eco_extract
repair_routed_timing -more_rounds -setup_margin $flow(setup_margin) -hold_margin $flow(hold_margin) -design_args -case_ports \
  -extract_args [list -ext_model_file $eco(rules)] \
  -route_args [concat $layers -droute_time_limit $flow(route_time_limit)]
detailed_route -check_only -output_drc $report
set violations [eco_route_clean $report $layers]
puts [format "eco: %d router violations after repair, %.1f minutes; see %s" $violations \
  [expr { ([clock seconds] - $start) / 60.0 }] $report]
check_wiring

# extracted timing at both corners and in both modes, and what is left of the limits
eco_extract
flow_report_corners eco_repair
flow_report_timing eco_repair
flow_report_cells eco_repair
if { [eco_report_banned repair] } { error "eco: repair brought banned cells back" }
flow_save repaired
