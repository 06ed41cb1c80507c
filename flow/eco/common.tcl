# ECO settings and procedures shared by the stages
#
# Each stage runs from the repository's root with these variables:
#   ECO_BLOCK   vpf_slice or vpf_top
#   ECO_DIR     the ECO's folder, which gets every stage's database and the reports
#   ECO_KIT     the kit folder: banned_cells.txt, setRC.tcl, rcx_patterns.rules
#   ECO_TABLE   the replacement table (flow/eco/replacements.py) for the kit's list
#   ECO_INPUT   the signed-off database (swap stage only)
#   ECO_VIEWS   the slice's views for the top (top only; default the flow's)
#   THREADS     threads of the tools

set eco(block) $::env(ECO_BLOCK)
set eco(dir) $::env(ECO_DIR)
set eco(kit) $::env(ECO_KIT)
file mkdir $eco(dir)

# the level's settings, with the ECO's folder as the build folder
set ::env(FLOW_DIR) $eco(dir)
source flow/$eco(block)/setup.tcl
if { [info exists ::env(ECO_VIEWS)] } { set flow(views) $::env(ECO_VIEWS) }
set eco(top_layer) [lindex [split $flow(signal_layers) -] end]

# The kit's coupling capacitance rises 10%, and the flow's own extraction leaves coupling
# out: on the trunk's layout sign-off read the top's collector grant paths 14 ps slower
# than the ECO's timer (-3.6 ps against +10.5 ps), so the top's ECO keeps 20 ps of setup
# over that timer.
if { $eco(block) eq "vpf_top" } { set flow(setup_margin) 20 }

# A level with hardened blocks times its inputs as flat timing does, as its own ECO
# stage does.
if { [llength [flow_blocks]] } { source flow/$eco(block)/flat_budgets.tcl }

# the kit's files must all be there before any work
foreach name { banned_cells.txt setRC.tcl rcx_patterns.rules } {
  if { ![file exists $eco(kit)/$name] } { error "eco: the kit has no $eco(kit)/$name" }
}
set eco(rules) $eco(kit)/rcx_patterns.rules

# A threshold-voltage swap of the flow's ECO procedures may not land on a banned cell:
# the choice of the next flavour is wrapped so that a banned master counts as none.
foreach which { faster slower } {
  rename flow_${which}_master flow_${which}_master_any
  proc flow_${which}_master { name } [string map [list WHICH $which] {
    global eco
    if { ![info exists eco(banned)] } { set eco(banned) [eco_banned] }
    set master [flow_WHICH_master_any $name]
    if { $master ne "" && [lsearch -exact $eco(banned) [$master getName]] >= 0 } { return "" }
    return $master
  }]
}

proc eco_threads {} {
  if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
}

# The kit's banned masters
proc eco_banned {} {
  global eco
  set banned {}
  set in [open $eco(kit)/banned_cells.txt]
  while { [gets $in line] >= 0 } {
    set line [string trim [lindex [split $line #] 0]]
    if { $line ne "" } { lappend banned $line }
  }
  close $in
  if { ![llength $banned] } { error "eco: $eco(kit)/banned_cells.txt names no cell" }
  return $banned
}

# The kit's setRC.tcl in place of the platform's: it must set each layer that the
# platform's sets, so that no value of the platform's stays behind.
proc eco_set_rc {} {
  global eco flow
  set kit [open $eco(kit)/setRC.tcl]
  set text [read $kit]
  close $kit
  set platform [open $flow(platform)/setRC.tcl]
  foreach line [split [read $platform] \n] {
    if { [regexp {^\s*set_layer_rc\s+(-layer|-via)\s+(\S+)} $line -> kind layer] } {
      if { ![regexp "set_layer_rc\\s+$kind\\s+$layer\\s" $text] } {
        error "eco: the kit's setRC.tcl sets no $kind $layer, which the platform's sets"
      }
    }
    if { [regexp {^\s*set_wire_rc\s+(-signal|-clock)} $line -> kind] } {
      if { ![regexp "set_wire_rc\\s+$kind\\s" $text] } { error "eco: the kit's setRC.tcl has no set_wire_rc $kind" }
    }
  }
  close $platform
  source $eco(kit)/setRC.tcl
  if { [llength [flow_blocks]] } { flow_set_upper_rc }
  puts "eco: wire values from $eco(kit)/setRC.tcl"
}

# Banned cells may not be chosen by any repair, nor the flow's own barred cells
proc eco_dont_use {} {
  global flow
  set barred 0
  foreach name [eco_banned] {
    set cells [get_lib_cells -quiet $name]
    if { [llength $cells] } {
      set_dont_use $cells
      incr barred
    }
  }
  set_dont_use $flow(dont_use)
  puts "eco: $barred banned cells barred from repair"
}

# The libraries and a database, with the blocks' views at a level above them
proc eco_load { path } {
  global flow
  puts "eco: $flow(block) from $path"
  flow_read_libs
  if { [llength [flow_blocks]] } { flow_read_block_libs }
  read_db $path
}

# A stage's database with both corners and modes, the kit's wire values and the bar on
# the banned cells, timed as the flow's stages after the clock tree are.
proc eco_load_modes { stage } {
  set ::clock_tree_built 1
  flow_load_modes $stage
  eco_set_rc
  eco_dont_use
}

# The dont_touch cells on the level's signal port nets: the buffers beside the pins
proc eco_port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE" } { lappend found $inst }
    }
  }
  return [lsort -unique $found]
}

# Timing at both corners in both modes on wires extracted with the kit's rules
proc eco_extract {} {
  global eco
  extract_parasitics -for_timing -ext_model_file $eco(rules)
  flow_read_modes_again
}

# Instances of banned masters, written to REPORTS/STAGE_banned.rpt; returns the count
proc eco_report_banned { stage } {
  set banned [dict create]
  foreach name [eco_banned] { dict set banned $name 0 }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $banned $master] } {
      dict incr banned $master
      incr total
    }
  }
  set out [open [flow_report_file ${stage}_banned.rpt] w]
  puts $out "banned instances $total"
  foreach name [lsort [dict keys $banned]] {
    if { [dict get $banned $name] } { puts $out [format "  %-28s %6d" $name [dict get $banned $name]] }
  }
  close $out
  puts "eco: $stage has $total instances of banned cells; see [flow_report_file ${stage}_banned.rpt]"
  return $total
}

# The names that the swap stage changed or added, one a line in ECO_DIR/changed.txt
proc eco_changed {} {
  global eco
  set names [dict create]
  foreach file [list $eco(dir)/changed.txt $eco(dir)/moved.txt] {
    if { [file tail $file] eq "moved.txt" && ![file exists $file] } continue
    set in [open $file]
    while { [gets $in line] >= 0 } {
      if { $line ne "" } { dict set names $line 1 }
    }
    close $in
  }
  return $names
}

# Every instance's master and place: a dict of name to {master x y orientation}
proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The instances that are new, or have another master or place, since PLACES
proc eco_changed_since { places } {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $places $name]
         || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      dict set changed $name 1
    }
  }
  return $changed
}

# Detailed placement of the CHANGED cells (a dict of names): every other placed cell is
# LOCKED while the legalizer runs, and PLACED again after it. Macros, taps and other
# fixed cells keep their own status. Returns the unchanged cells freed (below).
proc eco_place_changed { changed } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $changed [$inst getName]] } continue
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked, [dict size $changed] changed cells free"

  # Where a changed cell finds no room among the locked ones, the unchanged standard
  # cells within a few um of any changed cell are freed as well, and moved only as far
  # as legalizing needs.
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
  return $freed
}

# Cells moved since BEFORE (eco_places) and how far, added to REPORTS/REPORT and the
# log: the CHANGED cells, the unchanged cells that were FREED, and any other unchanged
# cell, which must not have moved. Returns the freed cells that moved.
proc eco_report_displacement { report before changed freed } {
  set moved 0
  set total 0.0
  set farthest 0.0
  set locked_moved 0
  set freed_moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } continue
    lassign [dict get $before $name] master x0 y0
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
  set out [open [flow_report_file $report] a]
  puts $out "changed cells [dict size $changed]"
  puts $out "moved $moved"
  puts $out [format "displacement mean %.2f um, largest %.2f um" [expr { $moved ? $total / $moved : 0.0 }] $farthest]
  puts $out "unchanged cells moved $locked_moved"
  puts $out "unchanged cells freed [dict size $freed], moved [llength $freed_moved]"
  close $out
  puts [format "eco: %d of %d changed cells moved, mean %.2f um, largest %.2f um; %d unchanged cells moved; see %s" \
    $moved [dict size $changed] [expr { $moved ? $total / $moved : 0.0 }] $farthest $locked_moved [flow_report_file $report]]
  if { $locked_moved } { error "eco: $locked_moved unchanged cells moved" }
  return $freed_moved
}

# Cells that a repair added, resized, removed, or moved while keeping their master,
# since PLACES (eco_places), added to REPORTS/REPORT and the log under LABEL. Returns the
# names of the cells moved with their master kept.
proc eco_report_moves { report label places } {
  set added 0
  set resized 0
  set kept 0
  set moved {}
  set lines {}
  set farthest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $places $name] } {
      incr added
      continue
    }
    incr kept
    lassign [dict get $places $name] master x0 y0 orient
    lassign [$inst getLocation] x1 y1
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { $x0 != $x1 || $y0 != $y1 || $orient ne [$inst getOrient] } {
      set distance [um [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
      lappend moved $name
      lappend lines [format "  %s %s %.2f um" $name $master $distance]
      set farthest [expr { max($farthest, $distance) }]
    }
  }
  set removed [expr { [dict size $places] - $kept }]
  set out [open [flow_report_file $report] a]
  puts $out "$label: added $added, resized $resized, removed $removed"
  puts $out [format "%s: moved with their master kept %d, largest %.2f um" $label [llength $moved] $farthest]
  foreach line $lines { puts $out $line }
  close $out
  puts [format "eco: %s added %d cells, resized %d, removed %d; %d moved with their master kept, largest %.2f um" \
    $label $added $resized $removed [llength $moved] $farthest]
  return $moved
}

# Placement after a repair, which makes room for the cells that it enlarges by shifting
# their neighbours along the row: the cells that it moved with their master kept go back
# to their place in PLACES (eco_places), and those that it added or resized are legalized
# with every other cell locked. Moves and displacement go to REPORTS/REPORT under LABEL.
# Returns the number of cells put back.
#
# A resized cell that legalizing puts more than eco(resize_reach) um from its place
# takes its old master and place back, and the changed cells are legalized again. Where
# the top's host port registers stand packed against the west edge, three of them
# resized for setup were put 73 to 79 um south, and their leaf clock net, routed again
# out to them, read 75.8 ps of clock slew at SS against the 71 ps limit.
set eco(resize_reach) 10.0
proc eco_place_repaired { report label places } {
  global eco
  set block [ord::get_db_block]
  set moved [eco_report_moves $report $label $places]
  foreach name $moved {
    lassign [dict get $places $name] master x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  set changed [eco_changed_since $places]
  set before [eco_places]
  set freed [eco_place_changed $changed]
  for { set round 1 } { $round <= 3 } { incr round } {
    set undone 0
    foreach name [dict keys $changed] {
      if { ![dict exists $places $name] } continue
      set inst [$block findInst $name]
      lassign [dict get $places $name] master x y orient
      if { $master eq [[$inst getMaster] getName] } continue
      lassign [$inst getLocation] x1 y1
      if { [um [expr { abs($x1 - $x) + abs($y1 - $y) }]] <= $eco(resize_reach) } continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      incr undone
    }
    if { !$undone } break
    set out [open [flow_report_file $report] a]
    puts $out "$label: $undone resized cells over $eco(resize_reach) um from their place took their old master back, round $round"
    close $out
    puts "eco: $label: $undone resized cells over $eco(resize_reach) um from their place take their old master back, round $round"
    set freed [dict merge $freed [eco_place_changed $changed]]
  }
  check_placement
  eco_report_displacement $report $before $changed $freed
  return [llength $moved]
}

# Signal nets on the pins of the named instances
proc eco_nets_of { names } {
  set nets [dict create]
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } continue
      if { [$net getSigType] in { POWER GROUND } } continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Nets named in a router report as sources of violations, and with a reach in microns,
# the signal nets of every cell within that reach of a violation
proc eco_violation_nets { report reach } {
  set nets [dict create]
  if { ![file exists $report] } { return $nets }
  set in [open $report]
  set text [read $in]
  close $in
  set block [ord::get_db_block]
  foreach { all name } [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net eq "NULL" } { set net [$block findNet [string map { \\ {} } $name]] }
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } { dict set nets [$net getName] $net }
  }
  if { $reach <= 0 } { return $nets }
  set near {}
  foreach box [flow_marker_boxes $report] {
    lassign $box x1 y1 x2 y2
    set x1 [dbu [expr { $x1 - $reach }]]
    set y1 [dbu [expr { $y1 - $reach }]]
    set x2 [dbu [expr { $x2 + $reach }]]
    set y2 [dbu [expr { $y2 + $reach }]]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } continue
      set cell [$inst getBBox]
      if { [$cell xMin] <= $x2 && [$cell xMax] >= $x1 && [$cell yMin] <= $y2 && [$cell yMax] >= $y1 } {
        lappend near [$inst getName]
      }
    }
  }
  return [dict merge $nets [eco_nets_of $near]]
}

# Violations that the router leaves, up to four more routes. A few violations: their
# nets lose their wires and are routed again, from the second time with the nets of the
# cells within 1 um of them, since a pin that the router cannot reach is often hemmed in
# by its neighbours' wires. Many violations: the route goes on from the wires as they
# stand, since taking wires over a wide area made more violations than it cured.
# Returns the violations left.
proc eco_route_clean { report layers } {
  global flow
  set reach 0
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    set violations [flow_route_violations $report]
    if { !$violations } { return 0 }
    if { $violations > 20 } {
      puts "eco: $violations router violations; the route goes on, attempt $attempt"
      detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
      continue
    }
    set nets [eco_violation_nets $report $reach]
    if { ![dict size $nets] } { return $violations }
    foreach net [dict values $nets] {
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $violations router violations; [dict size $nets] nets within $reach um of them routed again, attempt $attempt"
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    detailed_route {*}$layers -droute_time_limit $flow(route_time_limit) -output_drc $report
    set reach 1
  }
  return [flow_route_violations $report]
}
