# ECO legalization of the changed cells
#
# Every cell that the swap left as it was is LOCKED while the legalizer runs, and PLACED
# again after it, so that only swapped and new cells move, unless that leaves a changed
# cell no room (below). Macros, taps and other fixed cells keep their own status.

source flow/eco/common.tcl
eco_threads
file delete -force $eco(dir)/moved.txt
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

# Where a changed cell finds no room among the locked ones, the unchanged standard
# cells within a few um of any changed cell are freed as well, and moved only as far as
# legalizing needs; they are listed in moved.txt, whose nets are routed again.
set freed [dict create]
if { [catch { detailed_placement } message] } {
  set radius [dbu 6.0]
  set grid [dict create]
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } continue
    lassign [$inst getLocation] x y
    dict lappend grid "[expr { $x / $radius }] [expr { $y / $radius }]" [list $x $y]
  }
  set still {}
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set near 0
    set gx [expr { $x / $radius }]
    set gy [expr { $y / $radius }]
    foreach dx { -1 0 1 } {
      foreach dy { -1 0 1 } {
        if { ![dict exists $grid "[expr { $gx + $dx }] [expr { $gy + $dy }]"] } continue
        foreach point [dict get $grid "[expr { $gx + $dx }] [expr { $gy + $dy }]"] {
          if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius } { set near 1 ; break }
        }
        if { $near } break
      }
      if { $near } break
    }
    if { $near && ![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE" } {
      $inst setPlacementStatus PLACED
      dict set freed [$inst getName] 1
    } else {
      lappend still $inst
    }
  }
  set locked $still
  puts "eco: legalizing with every unchanged cell locked failed ([lindex [split $message \n] 0]); [dict size $freed] unchanged cells within 6 um of a changed cell freed"
  detailed_placement
}

foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Cells moved and how far; a locked cell that moved is an error
set moved 0
set total 0.0
set farthest 0.0
set locked_moved 0
set freed_moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } continue
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  if { $x0 == $x1 && $y0 == $y1 } continue
  if { [dict exists $freed $name] } {
    lappend freed_moved $name
    continue
  }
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
puts $out "unchanged cells freed [dict size $freed], moved [llength $freed_moved]"
close $out
if { [llength $freed_moved] } {
  set out [open $eco(dir)/moved.txt w]
  foreach name $freed_moved { puts $out $name }
  close $out
}
puts "eco: [llength $freed_moved] of [dict size $freed] freed unchanged cells moved; listed in $eco(dir)/moved.txt"
puts [format "eco: %d of %d changed cells moved, mean %.2f um, largest %.2f um; %d unchanged cells moved" \
  $moved [dict size $changed] [expr { $moved ? $total / $moved : 0.0 }] $farthest $locked_moved]
if { $locked_moved } { error "eco: $locked_moved unchanged cells moved" }
flow_save legal
