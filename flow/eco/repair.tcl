# ECO repair of timing and limits with the kit's wire values
#
# Setup at the slow corner, hold at both corners in both modes, slew and capacitance, on
# wires extracted with the kit's rules, with the banned cells barred: hold gets allowed
# buffers, not the HB cells. Repair routes what it changes; the timing after it is the
# stage's result. Only the cells that a repair adds or resizes move, and their unchanged
# neighbours only where a changed cell finds no room otherwise; any other move is an error.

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
file delete -force [flow_report_file eco_repair_placement.rpt]
set places [eco_places]
repair_timing -setup -setup_margin $flow(setup_margin)

# Legalize the cells that the repair added or resized, with every other cell locked,
# since the legalizer otherwise may move any cell of the block.
eco_place_repaired eco_repair_placement.rpt "setup repair" $places
global_route -end_incremental -allow_congestion
detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
puts [format "eco: %d router violations after setup repair" [flow_route_violations $report]]

# Hold buffers that setup cannot afford come out, as in the flow's ECO stage: the banned
# HB cells were replaced by allowed buffers, and hold repair on the kit's wires added
# more, which left host inputs 50 ps short of setup at SS with 85 ps of hold at FF. Here
# they are the allowed buffers that hold repair put in (named hold*), and the nets they
# joined are routed again; the repair below then mends what hold this takes back.
eco_extract
global_route -start_incremental
set joined [flow_eco_trim_hold_buffers $flow(hold_margin) $flow(setup_margin) {^(HB|BUF)}]
foreach net [lsort -unique $joined] {
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
if { [llength $joined] } {
  detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
  set violations [eco_route_clean $report $layers]
  puts [format "eco: %d nets joined by taking out hold buffers routed again, %d router violations" [llength $joined] $violations]
}

# Hold at both corners and in both modes, limits, and setup again, on the kit's rules.
# The routed repair shifts unchanged cells aside for the cells that it enlarges: they go
# back, the enlarged and new cells are legalized around them, and the nets that they
# touch are routed again. What timing that costs, the next pass takes back, until a pass
# shifts no cell.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  eco_extract
  set places [eco_places]
  repair_routed_timing -more_rounds -setup_margin $flow(setup_margin) -hold_margin $flow(hold_margin) -design_args -case_ports \
    -extract_args [list -ext_model_file $eco(rules)] \
    -route_args [concat $layers -droute_time_limit $flow(route_time_limit)]
  global_route -start_incremental
  set shifted [eco_place_repaired eco_repair_placement.rpt "routed repair, pass $pass" $places]
  global_route -end_incremental -allow_congestion
  detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
  if { !$shifted } break
}
set violations [eco_route_clean $report $layers]
puts [format "eco: %d router violations after repair, %.1f minutes; see %s" $violations \
  [expr { ([clock seconds] - $start) / 60.0 }] $report]
check_wiring

# The checks left under their margins mended by threshold voltage, as in the flow's ECO
# stage: a swap keeps footprint and wires, so nothing is routed again. The hold buffers
# that replace the banned HB cells are RVT and slow at SS; their faster flavours keep
# hold at FF with less setup lost.
#
# The buffers beside the ports are dont_touch so that no repair moves, resizes or removes
# them, but another flavour keeps their place, footprint and nets, so they take part
# here. On the kit's wires the top's host_rd_ready into the collector's skid_full[1]
# stopped at 0.0 ps against the 20 ps margin with every other cell already SLVT, and
# its port buffer as SLVT gave 13.5 ps with 9.4 ps of hold left at FF.
eco_extract
set port_buffers [eco_port_buffers]
foreach inst $port_buffers { $inst setDoNotTouch 0 }
flow_eco_by_vt hold $flow(hold_margin) $flow(setup_margin)
flow_eco_by_vt setup $flow(setup_margin) $flow(hold_margin)
foreach inst $port_buffers { $inst setDoNotTouch 1 }

# extracted timing at both corners and in both modes, and what is left of the limits
eco_extract
flow_report_corners eco_repair
flow_report_timing eco_repair
flow_report_cells eco_repair
if { [eco_report_banned repair] } { error "eco: repair brought banned cells back" }
flow_save repaired
