# Stage reports

# Worst slack, TNS and the five worst setup paths (start, end, slack), then those
# paths in full and the causes by register.
proc flow_report_timing { stage } {
  set file [flow_report_file ${stage}_timing.rpt]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set out [open $file w]
  puts $out [format "wns %.1f ps" [sta::time_sta_ui $wns]]
  puts $out [format "tns %.1f ps" [sta::time_sta_ui $tns]]
  puts $out [format "%-10s %-60s %s" slack start end]
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  foreach end [lrange $ends 0 4] {
    puts $out [format "%-10.1f %-60s %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $out ""
  close $out
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields { fanout capacitance } -digits 1 >> $file
  report_failing_paths -max_count 40 -file [flow_report_file ${stage}_failing.rpt]
  puts [format "timing: %s wns %.1f ps tns %.1f ps; see %s" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $file]
}

# cells by threshold, the late kit update's banned cells, area and utilization
proc flow_report_cells { stage } {
  set block [ord::get_db_block]
  set counts [dict create total 0 LVT 0 RVT 0 SLVT 0 macro 0 tap 0]
  set banned [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
    dict incr counts total
    if { [$master isBlock] } {
      dict incr counts macro
      continue
    }
    if { [string match TAPCELL* $name] } {
      dict incr counts tap
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag] } {
      dict incr counts [dict get { R RVT L LVT SL SLVT } $tag]
    }
    if { [regexp {^X(N)?OR2.*_SL$} $name] } {
      dict incr banned "[regsub {_ASAP7_75t_SL$} $name {}] (SLVT)"
    } elseif { [regexp {x0?p\d+_ASAP7} $name] } {
      dict incr banned [regsub {_ASAP7_75t_.*$} $name {}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set logic [expr { [dict get $counts total] - [dict get $counts macro] - [dict get $counts tap] }]

  set out [open [flow_report_file ${stage}_cells.rpt] w]
  puts $out "cells $logic (without taps and macros)"
  foreach key { LVT RVT SLVT } {
    puts $out [format "%-6s %7d  %5.1f%%" $key [dict get $counts $key] [expr { 100.0 * [dict get $counts $key] / max($logic, 1) }]]
  }
  puts $out "taps [dict get $counts tap]"
  puts $out "macros [dict get $counts macro]"
  puts $out [format "core %.2f x %.2f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] [expr { 100.0 * $area / $core_area }]]
  set total 0
  foreach kind [dict keys $banned] { incr total [dict get $banned $kind] }
  puts $out "banned $total"
  foreach kind [lsort [dict keys $banned]] { puts $out [format "  %-20s %6d" $kind [dict get $banned $kind]] }
  close $out
  puts [format "cells: %s %d, SLVT %.1f%%, utilization %.1f%%" $stage $logic \
    [expr { 100.0 * [dict get $counts SLVT] / max($logic, 1) }] [expr { 100.0 * $area / $core_area }]]
}

# Overflow of the global route from its congestion report: gcell edges and
# missing tracks by direction, and the missing tracks on a map of 20 um tiles,
# north at the top.
# the path of a stage's congestion report, with any report of an earlier run removed
proc flow_congestion_file { stage } {
  set file [flow_report_file ${stage}_congestion.rpt]
  file delete $file
  return $file
}

proc flow_report_overflow { stage congestion } {
  set tile 20.0
  set core [[ord::get_db_block] getDieArea]
  set columns [expr { int(ceil([um [$core dx]] / $tile)) }]
  set rows [expr { int(ceil([um [$core dy]] / $tile)) }]
  set edges [dict create Horizontal 0 Vertical 0]
  set tracks [dict create Horizontal 0 Vertical 0]
  set map [dict create]
  # the router writes no congestion report when nothing overflows
  if { ![file exists $congestion] } {
    puts "overflow: no congestion report from the router, so no overflow"
    close [open $congestion w]
  }
  set in [open $congestion]
  set kind Horizontal
  set lack 1
  while { [gets $in line] >= 0 } {
    regexp {violation type: (\w+) congestion} $line -> kind
    regexp {congestion:(\d+)} $line -> lack
    if { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] } {
      dict incr edges $kind
      dict incr tracks $kind $lack
      set key [expr { int(($x1 + $x2) / 2 / $tile) }],[expr { int(($y1 + $y2) / 2 / $tile) }]
      dict incr map $key $lack
      set lack 1
    }
  }
  close $in

  set file [flow_report_file ${stage}_overflow.rpt]
  set out [open $file w]
  set total_edges [expr { [dict get $edges Horizontal] + [dict get $edges Vertical] }]
  set total_tracks [expr { [dict get $tracks Horizontal] + [dict get $tracks Vertical] }]
  puts $out "overflow $total_tracks tracks on $total_edges gcells"
  foreach kind { Horizontal Vertical } {
    puts $out [format "  %-10s %6d tracks on %6d gcells" $kind [dict get $tracks $kind] [dict get $edges $kind]]
  }
  puts $out "missing tracks by [format %.0f $tile] um tile, west to east, north at the top"
  for { set row [expr { $rows - 1 }] } { $row >= 0 } { incr row -1 } {
    set line [format "%5.0f |" [expr { $row * $tile }]]
    for { set column 0 } { $column < $columns } { incr column } {
      set value [expr { [dict exists $map $column,$row] ? [dict get $map $column,$row] : 0 }]
      append line [format " %5d" $value]
    }
    puts $out $line
  }
  close $out
  puts "overflow: $stage $total_tracks tracks on $total_edges gcells; see $file"
}

# Repair after placement, scan_en's and test_mode's trees too.
proc flow_repair_placed { stage } {
  estimate_parasitics -placement
  flow_repair_held_nets
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  check_placement
  global_connect

  estimate_parasitics -placement
  flow_report_timing $stage
  flow_report_cells $stage
  flow_save $stage
}

# Repair after the clock tree: setup, then hold at both corners and in both modes.
proc flow_repair_clocked { stage } {
  global flow
  repair_design
  repair_timing -setup -setup_margin $flow(setup_margin)
  repair_timing -hold -hold_margin $flow(hold_margin)

  # Setup repair can rebuffer scan_en's tree with small inverters.
  flow_repair_held_nets
  flow_check_port_cells $stage
  detailed_placement
  check_placement

  estimate_parasitics -placement
  flow_report_corners $stage
  flow_report_timing $stage
  flow_report_cells $stage
  flow_save $stage
}
