# ECO route of the touched nets
#
# The nets on every swapped or new cell, and on every clock buffer that moves for its
# input slew, lose their wires and are routed again, globally and then in detail, around
# the wires that stay. The router can stop with DRT-1231 (a pin without an access point)
# on a net that was not touched; that net's cell then has its nets' wires taken too and
# the route runs again, up to three times. Violations left go to eco_route_clean.

source flow/eco/common.tcl
eco_load_modes legal
eco_threads
set block [ord::get_db_block]

# Clock buffers move as the clock-path slew stage found, each legalized with every other
# cell locked, and their nets join the touched ones.
set clock_moved [dict create]
set in [open $eco(dir)/clock_moves.txt]
while { [gets $in line] >= 0 } {
  if { [llength $line] != 3 } continue
  lassign $line name x y
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { error "eco: clock buffer $name of clock_moves.txt is not in the design" }
  $inst setLocation [dbu $x] [dbu $y]
  dict set clock_moved $name 1
}
close $in
if { [dict size $clock_moved] } {
  set freed [eco_place_changed $clock_moved]
  if { [dict size $freed] } { error "eco: moving clock buffers freed [dict size $freed] unchanged cells" }
  foreach name [dict keys $clock_moved] {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "eco: clock buffer %s legalized at (%.2f, %.2f)" $name [um $x] [um $y]]
  }
}

# the touched nets lose their wires
set nets [eco_nets_of [concat [dict keys [eco_changed]] [dict keys $clock_moved]]]
set signal_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { incr signal_nets }
}
proc eco_destroy_wires { nets } {
  set destroyed 0
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [eco_destroy_wires [dict values $nets]]
puts "eco: [dict size $nets] of $signal_nets signal nets touched, $destroyed lost their wires"

# global route of what lost its wires
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file [flow_congestion_file eco_route]

# detailed route, again after each stop on a pin without access
set report [flow_report_file eco_route_drc.rpt]
set layers [list -bottom_routing_layer M2 -top_routing_layer $eco(top_layer)]
set start [clock seconds]
set rerouted [dict size $nets]
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report } message] } break
  if { $attempt > 3 || ![string match *DRT-1231* $message] } { error "eco: detailed route stopped: $message" }
  set more [dict create]
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word ".,;:()"]
    set inst [$block findInst [lindex [split $word /] 0]]
    if { $inst ne "NULL" } { set more [dict merge $more [eco_nets_of [list [$inst getName]]]] }
  }
  if { ![dict size $more] } { error "eco: DRT-1231 names no cell that this stage can find: $message" }
  set count [eco_destroy_wires [dict values $more]]
  incr rerouted [dict size $more]
  puts "eco: DRT-1231 on attempt $attempt; $count more nets lose their wires"
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
}
set violations [eco_route_clean $report $layers]
puts [format "eco: %d nets routed again, %d router violations after %.1f minutes; see %s" \
  $rerouted $violations [expr { ([clock seconds] - $start) / 60.0 }] $report]
set out [open [flow_report_file eco_route.rpt] w]
puts $out "signal nets $signal_nets"
puts $out "nets routed again $rerouted"
puts $out "router violations $violations"
close $out
check_wiring
flow_save route
