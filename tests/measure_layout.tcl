# Layout measurements of a level

# the specification's limits; the environment may set any of them
set UTILIZATION_TARGET 0.63
set UTILIZATION_TOLERANCE 0.01
set SLVT_MAX 0.25
set CHANNEL_MAX 10.0
set ASPECT_MIN 2.7
set ASPECT_MAX 3.3
# Banned cells of the late kit update are only counted until the ECO sets 0.
set BANNED_MAX ""
foreach name { UTILIZATION_TARGET UTILIZATION_TOLERANCE SLVT_MAX CHANNEL_MAX ASPECT_MIN ASPECT_MAX BANNED_MAX } {
  if { [info exists ::env($name)] } { set $name $::env($name) }
}

# the level's settings, and the slice's views at the top
set block_name $::env(MEASURE_BLOCK)
source flow/$block_name/setup.tcl
source tests/def_area.tcl
if { [info exists ::env(MEASURE_VIEWS)] } { set flow(views) $::env(MEASURE_VIEWS) }
set failures 0
set lines {}

proc result { status text } {
  global failures lines
  if { $status eq "FAIL" } { incr failures }
  set line "measure_layout: $status $text"
  puts $line
  lappend lines $line
}

proc figure { text } {
  global lines
  puts "measure_layout: $text"
  lappend lines "  $text"
}

proc finish {} {
  global failures lines block_name
  set verdict [expr { $failures ? "FAIL ($failures)" : "PASS" }]
  set file $::env(MEASURE_REPORTS)/measure_layout.rpt
  file mkdir $::env(MEASURE_REPORTS)
  set out [open $file w]
  puts $out [join $lines \n]
  puts $out "$block_name $verdict"
  close $out
  puts "measure_layout: $block_name $verdict; see $file"
  exit [expr { $failures ? 1 : 0 }]
}

proc percent { share } {
  format %.2f%% [expr { 100.0 * $share }]
}

# A DEF's masters and core, or the measurement fails
proc def_summary { file } {
  if { [catch { read_def_summary $file } summary] } {
    result FAIL $summary
    finish
  }
  return $summary
}

# the masters of the loaded design with their counts
proc block_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# area by kind in um2 from master counts, or the measurement fails
proc areas { counts } {
  if { [catch { areas_of $counts } found] } {
    result FAIL $found
    finish
  }
  return $found
}

# standard cells and SLVT cells, fill, decap and taps aside
proc slvt_of { counts } {
  set cells 0
  set slvt 0
  foreach master [dict keys $counts] {
    if { [kind_of $master] ne "cell" } continue
    incr cells [dict get $counts $master]
    if { [string match *_SL $master] } { incr slvt [dict get $counts $master] }
  }
  return [list $cells $slvt]
}

proc utilization_of { areas core_area stage } {
  set used [used_area $areas]
  figure [format "%s: cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2, fill %.1f and decap %.1f um2 aside" \
    $stage [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] $core_area [dict get $areas fill] [dict get $areas decap]]
  return [expr { $used / $core_area }]
}

# read the final database
set db_file $::env(MEASURE_DB)
if { ![file readable $db_file] } {
  result FAIL "cannot read $db_file"
  finish
}
if { [file extension $db_file] eq ".def" } {
  flow_read_lefs
  if { $block_name eq "vpf_top" } { flow_read_block_lefs }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set counts [block_counts]
if { ![dict size $counts] } {
  result FAIL "no instances in $db_file"
  finish
}
figure "$block_name from $db_file"

# utilization of the final database and of the floorplan
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set final_utilization [utilization_of [areas $counts] $core_area final]
lassign [def_summary $::env(MEASURE_FLOORPLAN)] floorplan_counts floorplan_core
set floorplan_utilization [utilization_of [areas $floorplan_counts] $floorplan_core floorplan]
set growth [expr { 100.0 * ($final_utilization - $floorplan_utilization) }]
figure [format "utilization: floorplan %s, final %s, growth %+.2f points" \
  [percent $floorplan_utilization] [percent $final_utilization] $growth]
# The top's outline follows the slice column and its aspect, so only the slice is held
# to the target.
if { $block_name eq "vpf_slice" } {
  set low [expr { $UTILIZATION_TARGET - $UTILIZATION_TOLERANCE }]
  set high [expr { $UTILIZATION_TARGET + $UTILIZATION_TOLERANCE }]
  set text "utilization of the floorplan [percent $floorplan_utilization], limit [percent $low] to [percent $high]"
  if { $floorplan_utilization < $low - 1e-9 || $floorplan_utilization > $high + 1e-9 } {
    result FAIL $text
  } else {
    result PASS $text
  }
}

# SLVT share of the level, and at the top of the level with its slices
lassign [slvt_of $counts] cells slvt
if { !$cells } {
  result FAIL "no standard cells in $db_file"
  finish
}
set shares [list $block_name $cells $slvt]
if { $block_name eq "vpf_top" } {
  set slices [expr { [dict exists $counts $flow(slice)] ? [dict get $counts $flow(slice)] : 0 }]
  lassign [def_summary $::env(MEASURE_SLICE_DEF)] slice_counts
  lassign [slvt_of $slice_counts] slice_cells slice_slvt
  if { !$slices || !$slice_cells } {
    result FAIL "$slices slices of $slice_cells cells"
  }
  lappend shares vpf_slice $slice_cells $slice_slvt \
    "top with $slices slices" [expr { $cells + $slices * $slice_cells }] [expr { $slvt + $slices * $slice_slvt }]
}
foreach { name total share } $shares {
  set text "SLVT of $name: $share of $total cells, [percent [expr { double($share) / max($total, 1) }]], limit [percent $SLVT_MAX]"
  if { !$total || double($share) / $total > $SLVT_MAX } {
    result FAIL $text
  } else {
    result PASS $text
  }
}

# Banned cells of the late kit update: below x1 drive in every threshold, and SLVT XOR2
# and XNOR2.
set banned 0
foreach master [lsort [dict keys $counts]] {
  if { [kind_of $master] ne "cell" } continue
  set drive [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
  if { [regexp {x0?p\d+$} $drive] || [regexp {^X(N)?OR2.*_SL$} $master] } {
    figure [format "banned %-28s %6d" $master [dict get $counts $master]]
    incr banned [dict get $counts $master]
  }
}
if { $BANNED_MAX eq "" } {
  result PASS "$banned banned cells in $block_name, not limited"
} elseif { $banned > $BANNED_MAX } {
  result FAIL "$banned banned cells in $block_name, limit $BANNED_MAX"
} else {
  result PASS "$banned banned cells in $block_name, limit $BANNED_MAX"
}

# top: channels between the slices and the aspect of the outline
if { $block_name eq "vpf_top" } {
  set column {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $flow(slice) } continue
    set box [$inst getBBox]
    lappend column [list [$inst getName] [um [$box yMin]] [um [$box yMax]]]
  }
  if { [llength $column] < 2 } {
    result FAIL "[llength $column] instances of $flow(slice), no channel to measure"
  } else {
    set column [lsort -real -decreasing -index 1 $column]
    set widest 0.0
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
      set channel [expr { [lindex $upper 1] - [lindex $lower 2] }]
      figure [format "channel %-12s %-12s %6.2f um" [lindex $upper 0] [lindex $lower 0] $channel]
      if { $channel < 0 } {
        result FAIL "[lindex $upper 0] and [lindex $lower 0] overlap by [format %.2f [expr { -$channel }]] um"
      }
      set widest [expr { max($widest, $channel) }]
    }
    set text "widest channel between slices [format %.2f $widest] um, limit $CHANNEL_MAX"
    if { $widest > $CHANNEL_MAX } {
      result FAIL $text
    } else {
      result PASS $text
    }
  }

  set die [$block getDieArea]
  set aspect [expr { double([$die dy]) / [$die dx] }]
  set text [format "aspect %.3f (%.2f um tall, %.2f wide), limit %s to %s" $aspect [um [$die dy]] [um [$die dx]] $ASPECT_MIN $ASPECT_MAX]
  if { $aspect < $ASPECT_MIN || $aspect > $ASPECT_MAX } {
    result FAIL $text
  } else {
    result PASS $text
  }
}

finish
