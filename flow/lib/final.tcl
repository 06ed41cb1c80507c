# Fill, final database and netlist

# Decap where it fits and plain filler elsewhere, of each threshold: the placer fills a
# gap with cells of its neighbours' threshold.
proc flow_fill_masters {} {
  global flow
  set flow(decaps) {}
  set flow(fillers) {}
  foreach vt { R L SL } {
    foreach size { 10 6 4 2 1 } { lappend flow(decaps) DECAPx${size}_ASAP7_75t_$vt }
    lappend flow(fillers) FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
}

# Boxes of the router's markers in microns, as {x1 y1 x2 y2}
proc flow_marker_boxes { report } {
  set boxes {}
  if { ![file exists $report] } { return $boxes }
  set in [open $report]
  while { [gets $in line] >= 0 } {
    if { [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2] } {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $in
  return $boxes
}

# Remove the decaps that touch a marker; returns how many
proc flow_remove_decaps_at { boxes } {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match DECAP* [[$inst getMaster] getName]] } continue
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    foreach marker $boxes {
      lassign $marker mx1 my1 mx2 my2
      if { $mx1 <= $x2 && $mx2 >= $x1 && $my1 <= $y2 && $my2 >= $y1 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Fill every row, join the supplies and write the final database, DEF and netlist.
# The decaps hold M1 of their own, which the routed M1 wires never saw: every decap
# that the router's checker finds too near a wire gives way to plain filler.
proc flow_final {} {
  global flow
  flow_fill_masters
  # gaps narrower than the smallest decap take plain filler from the start
  set checked [flow_report_file final_decap_drc.rpt]
  filler_placement -prefix FILL_ [concat $flow(decaps) $flow(fillers)]
  for { set round 1 } { $round <= 3 } { incr round } {
    detailed_route -check_only -output_drc $checked
    set markers [flow_marker_boxes $checked]
    set removed [flow_remove_decaps_at $markers]
    puts "fill: round $round, [llength $markers] markers, $removed decaps removed"
    if { !$removed } break
    filler_placement -prefix FILL_${round}_ $flow(fillers)
  }

  # supplies of the new cells, placement and the rules once more
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  set report [flow_report_file final_drc.rpt]
  detailed_route -check_only -output_drc $report
  set markers [llength [flow_marker_boxes $report]]
  puts "fill: $markers router violations after fill; see $report"

  # decaps and fillers
  set counts [dict create DECAP 0 FILLER 0]
  set width [dict create DECAP 0 FILLER 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(DECAP|FILLER)} [$master getName] -> kind] } {
      dict incr counts $kind
      dict incr width $kind [$master getWidth]
    }
  }
  set out [open [flow_report_file final_fill.rpt] w]
  foreach kind { DECAP FILLER } {
    puts $out [format "%-7s %6d cells %9.1f um" $kind [dict get $counts $kind] [um [dict get $width $kind]]]
  }
  puts $out "router violations $markers"
  close $out
  puts [format "fill: %d decaps, %d fillers" [dict get $counts DECAP] [dict get $counts FILLER]]
  flow_report_cells final
  if { $markers } { error "final: $markers router violations after fill" }

  # the database and DEF of the final stage, before any extraction
  file mkdir $flow(dir)/final
  write_db $flow(dir)/final/$flow(block).odb
  write_def $flow(dir)/final/$flow(block).def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $flow(dir)/final/$flow(block).v
  puts "flow: wrote $flow(dir)/final/$flow(block).odb, .def and .v"
}
