# ECO legalization of the changed cells
#
# Every cell that the swap left as it was is LOCKED while the legalizer runs, and PLACED
# again after it, so that only swapped and new cells move. Macros, taps and other fixed
# cells keep their own status.

source flow/eco/common.tcl
eco_threads
eco_load $eco(dir)/swap.odb
set block [ord::get_db_block]
set changed [eco_changed]

# lock the unchanged cells, and note where every cell stands
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if { [dict exists $changed [$inst getName]] } continue
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked, [dict size $changed] changed cells free"

detailed_placement

foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Cells moved and how far; a locked cell that moved is an error
set moved 0
set total 0.0
set farthest 0.0
set locked_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } continue
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  if { $x0 == $x1 && $y0 == $y1 } continue
  if { ![dict exists $changed $name] } {
    incr locked_moved
    continue
  }
  set distance [expr { [um [expr { abs($x1 - $x0) + abs($y1 - $y0) }]] }]
  incr moved
  set total [expr { $total + $distance }]
  set farthest [expr { max($farthest, $distance) }]
}
set out [open [flow_report_file legalize.rpt] w]
puts $out "changed cells [dict size $changed]"
puts $out "moved $moved"
puts $out [format "displacement mean %.2f um, largest %.2f um" [expr { $moved ? $total / $moved : 0.0 }] $farthest]
puts $out "unchanged cells moved $locked_moved"
close $out
puts [format "eco: %d of %d changed cells moved, mean %.2f um, largest %.2f um; %d unchanged cells moved" \
  $moved [dict size $changed] [expr { $moved ? $total / $moved : 0.0 }] $farthest $locked_moved]
if { $locked_moved } { error "eco: $locked_moved unchanged cells moved" }
flow_save legal
