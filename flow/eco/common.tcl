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
