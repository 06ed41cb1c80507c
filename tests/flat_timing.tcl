# Flat timing across the hierarchy

set flat(start) [clock milliseconds]

proc flat_note { text } {
  global flat
  puts [format "flat: %s (%.1f s)" $text [expr { ([clock milliseconds] - $flat(start)) / 1000.0 }]]
}

# Record why the session cannot run, and stop with 2; negative slack ends it with 1.
proc flat_cannot_run { reason } {
  global flat
  puts "flat: cannot run: $reason"
  if { [info exists flat(row)] } {
    set out [open $flat(row) w]
    puts $out [format "%-6s %-6s cannot run: %s" $flat(corner) $flat(mode) $reason]
    close $out
  }
  exit 2
}

proc flat_setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { flat_cannot_run "$name is not set" }
  return $default
}

# One corner and one mode a session, so that no clock latency mixes corners. FLAT_TOP
# and FLAT_SLICE are sign-off output folders, with layout/final.v and
# parasitics/CORNER.spef. FLAT_PERIOD_CUT takes that many ps off every clock period,
# to see the check fail.
set flat(corner) [flat_setting FLAT_CORNER SS]
set flat(mode) [flat_setting FLAT_MODE func]
set flat(out) [flat_setting FLAT_OUT]
file mkdir $flat(out)
set flat(name) $flat(corner)_$flat(mode)
set flat(row) $flat(out)/$flat(name).row
set flat(report) $flat(out)/$flat(name).rpt
set flat(paths) $flat(out)/$flat(name)_paths.rpt
file delete $flat(row) $flat(report) $flat(paths)
set flat(top_dir) [flat_setting FLAT_TOP]
set flat(slice_dir) [flat_setting FLAT_SLICE]
set flat(period_cut) [flat_setting FLAT_PERIOD_CUT 0]
# most loaded nets without parasitics, and most warnings while reading them
set flat(unannotated_limit) [flat_setting FLAT_UNANNOTATED_LIMIT 5]
if { $flat(corner) ni { SS FF } } { flat_cannot_run "FLAT_CORNER is $flat(corner), not SS or FF" }
if { $flat(mode) ni { func shift } } { flat_cannot_run "FLAT_MODE is $flat(mode), not func or shift" }
flat_note "$flat(corner) corner, $flat(mode) mode"

# the levels' settings: the top's, then each block's Vts and macros
if { ![info exists ::env(FLOW_DIR)] } { set ::env(FLOW_DIR) $flat(out) }
source flow/vpf_top/setup.tcl
set top_settings [array get flow]
set vts $flow(vts)
set macros $flow(macros)
set blocks $flow(blocks)
foreach block $blocks {
  source flow/$block/setup.tcl
  foreach vt $flow(vts) { if { $vt ni $vts } { lappend vts $vt } }
  foreach macro $flow(macros) { if { $macro ni $macros } { lappend macros $macro } }
}
array set flow $top_settings
set flow(vts) $vts
set flow(macros) $macros
if { [llength $blocks] != 1 } { flat_cannot_run "the top has blocks $blocks; this script takes one" }
set flat(master) [lindex $blocks 0]

# the inputs, each of which must exist
set flat(top_netlist) $flat(top_dir)/layout/final.v
set flat(slice_netlist) $flat(slice_dir)/layout/final.v
set flat(top_spef) $flat(top_dir)/parasitics/$flat(corner).spef
set flat(slice_spef) $flat(slice_dir)/parasitics/$flat(corner).spef
set flat(top_sdc) constraints/$flow(block).$flat(mode).sdc
set flat(slice_sdc) constraints/$flat(master).$flat(mode).sdc
foreach { kind file } [list netlist $flat(top_netlist) netlist $flat(slice_netlist) SPEF $flat(top_spef) \
                         SPEF $flat(slice_spef) constraints $flat(top_sdc) constraints $flat(slice_sdc)] {
  if { ![file readable $file] } { flat_cannot_run "no $kind $file" }
}

# cells of the corner, with the slices' macros
foreach lib [flow_platform_libs $flat(corner)] {
  # the fast corner has two equal copies of one library
  if { [regexp {_FF_nldm_250407} $lib] } continue
  read_liberty $lib
}
flat_note "read the $flat(corner) libraries of [join $flow(vts) {, }] and $flow(macros)"

# Link both netlists from Liberty alone, each slice copy as the slice's netlist. Any
# warning but the missing LEF is a fault: a port that the top names and the slice
# lacks is only a warning.
read_verilog $flat(top_netlist)
read_verilog $flat(slice_netlist)
with_output_to_variable link_text { set linked [link_design -no_black_boxes $flow(block)] }
set link_faults {}
foreach line [split $link_text \n] {
  if { [regexp {WARNING|ERROR} $line] && ![regexp {LPN-0068} $line] } { lappend link_faults $line }
}
if { !$linked } { flat_cannot_run "$flow(block) does not link: [join $link_faults {; }]" }
if { [llength $link_faults] } {
  foreach line $link_faults { puts $line }
  flat_cannot_run "[llength $link_faults] link faults, first: [lindex $link_faults 0]"
}

# the slice copies, found by their master
set slices [lsort [lmap cell [get_cells -filter "ref_name == $flat(master)" *] { get_full_name $cell }]]
if { ![llength $slices] } { flat_cannot_run "$flow(block) has no instance of $flat(master)" }
foreach slice $slices {
  if { ![llength [get_cells -quiet $slice/*]] } { flat_cannot_run "$slice is empty" }
  foreach pin [get_pins $slice/*] {
    if { ![llength [get_nets -quiet -of_objects $pin]] } { flat_cannot_run "[get_full_name $pin] is not connected" }
  }
}
flat_note "linked $flow(block) with [llength $slices] copies of $flat(master), [llength [get_cells -hierarchical *]] cells"

# each level's parasitics, the slices' at their instance
set spef_text {}
with_output_to_variable text { read_spef $flat(top_spef) }
append spef_text $text
foreach slice $slices {
  with_output_to_variable text { read_spef -path $slice $flat(slice_spef) }
  append spef_text $text
}
set spef_faults [regexp -all -line {WARNING|ERROR} $spef_text]
if { $spef_faults } { puts $spef_text }
if { $spef_faults > $flat(unannotated_limit) } { flat_cannot_run "$spef_faults warnings while reading parasitics" }
flat_note "read $flat(top_spef) and $flat(slice_spef) at [llength $slices] instances"

# count the drivers of loaded nets without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set inside 0
foreach line [split $text \n] {
  if { [string match "Found * partially*" $line] } { set inside 0 }
  if { $inside && [regexp {^\s+(\S+)\s*$} $line -> name] } { lappend unannotated $name }
  if { [regexp {^Found \d+ unannotated} $line] } { set inside 1 }
}
if { [regexp {Found (\d+) partially unannotated} $text -> partly] && $partly > $flat(unannotated_limit) } {
  flat_cannot_run "$partly drivers have parasitics only in part"
}
if { [llength $unannotated] > 10 * $flat(unannotated_limit) } {
  flat_cannot_run "[llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0]"
}
set loaded {}
foreach name $unannotated {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { ![llength $net] } continue
  with_output_to_variable text { report_net [get_full_name $net] }
  if { [regexp {Number of loads: (\d+)} $text -> loads] && $loads > 0 } { lappend loaded $name }
}
flat_note "[llength $unannotated] drivers without parasitics, [llength $loaded] of them loaded"
if { [llength $loaded] > $flat(unannotated_limit) } {
  flat_cannot_run "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}

# The constraints of the top, after the tree; the slices' derates on their macros
# (typical views only) come from the slice's constraints of the same mode.
set ::clock_tree_built 1
read_sdc $flat(top_sdc)
set sdc_in [open $flat(slice_sdc)]
foreach line [split [read $sdc_in] \n] {
  if { [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line] } {
    uplevel #0 $line
    flat_note "from $flat(slice_sdc): $line"
  }
}
close $sdc_in
set_propagated_clock [all_clocks]

# shorten the periods to see the check fail
if { $flat(period_cut) > 0 } {
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if { ![llength $sources] } continue
    set period [expr { [get_property $clock period] - $flat(period_cut) }]
    create_clock -name [get_name $clock] -period $period -waveform [list 0 [expr { $period / 2.0 }]] $sources
    flat_note "period of [get_name $clock] cut by $flat(period_cut) ps to $period ps"
  }
  set_propagated_clock [all_clocks]
}
flat_note "read $flat(top_sdc)"

# every register and memory must have a clock
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { ![llength [get_property $pin clocks]] } { lappend unclocked [get_full_name $pin] }
}
if { [llength $unclocked] } {
  flat_cannot_run "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}

# the level of an instance or pin: a slice copy, or the top
proc flat_level { name } {
  foreach slice $::slices {
    if { [string equal -length [string length $slice/] $slice/ $name] } { return $slice }
  }
  return top
}

# registers and memories by level
set level_cells [dict create top {}]
foreach slice $slices { dict set level_cells $slice {} }
foreach cell [all_registers -cells] { dict lappend level_cells [flat_level [get_full_name $cell]] $cell }
set slice_cells {}
foreach slice $slices { lappend slice_cells {*}[dict get $level_cells $slice] }
flat_note "registers: [llength [dict get $level_cells top]] at the top, [llength $slice_cells] in the slices"

# the worst ends of a search, at most five a path group
proc flat_ends { side args } {
  find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1 {*}$args
}

proc flat_slack { end } { sta::time_sta_ui [$end slack] }

proc flat_worst_five { ends } {
  lrange [lsort -real -command { apply {{ a b } { expr { [flat_slack $a] < [flat_slack $b] ? -1 : 1 } }} } $ends] 0 4
}

# Paths of each kind: crossing (a register of one level to one of another), inside
# a slice, between a slice and a port, and all paths.
foreach side { max min } {
  set kinds($side,crossing) {}
  set kinds($side,inside) {}
  set kinds($side,ports) {}
  set top_cells [dict get $level_cells top]
  if { [llength $top_cells] } {
    lappend kinds($side,crossing) {*}[flat_ends $side -from $top_cells -to $slice_cells]
    lappend kinds($side,crossing) {*}[flat_ends $side -from $slice_cells -to $top_cells]
  }
  foreach slice $slices {
    set own [dict get $level_cells $slice]
    set others {}
    foreach other $slices {
      if { $other ne $slice } { lappend others {*}[dict get $level_cells $other] }
    }
    lappend kinds($side,inside) {*}[flat_ends $side -from $own -to $own]
    if { [llength $others] } { lappend kinds($side,crossing) {*}[flat_ends $side -from $own -to $others] }
  }
  lappend kinds($side,ports) {*}[flat_ends $side -from [all_inputs -no_clocks] -to $slice_cells]
  lappend kinds($side,ports) {*}[flat_ends $side -from $slice_cells -to [all_outputs]]
  set kinds($side,all) [flat_ends $side]
  foreach kind { crossing inside ports all } { set kinds($side,$kind) [flat_worst_five $kinds($side,$kind)] }
}
flat_note "searched the paths of each kind"

# worst slack of each path group
foreach side { max min } {
  set groups($side) [dict create]
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    dict set groups($side) [$end path_group_name] $end
  }
}

# endpoints with negative slack
foreach side { max min } {
  set failing($side) [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if { [flat_slack $end] < 0 } { dict set failing($side) [get_full_name [get_property $end endpoint]] 1 }
  }
}

# Clock arrival at the rising-edge registers of each level, midway between early
# and late as the constraints' mean arrival takes it; memories apart.
set balance {}
foreach clock [all_clocks] {
  if { ![llength [get_property $clock sources]] } continue
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } continue
    set cell [get_property $pin instance]
    set level [flat_level [get_full_name $pin]]
    set group [expr { $level eq "top" ? "top" : "slices" }]
    if { [get_property $cell is_memory] } { set group "$group memories" }
    set time [expr { ($early + $late) / 2.0 }]
    dict lappend arrivals $group $time
    if { $level ne "top" && ![get_property $cell is_memory] } { dict lappend arrivals $level $time }
  }
  foreach group [concat { top slices {slices memories} {top memories} } $slices] {
    if { ![dict exists $arrivals $group] } continue
    set times [dict get $arrivals $group]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend balance [list [get_name $clock] $group [llength $times] $mean $low $high]
  }
}
flat_note "measured the clock arrivals"

# worst slack of a list of ends, or a dash
proc flat_worst { ends } {
  if { ![llength $ends] } { return - }
  format %.1f [flat_slack [lindex $ends 0]]
}

proc flat_end_line { end } {
  format "%9.1f  %-60s %s" [flat_slack $end] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# the report of this corner and mode
set out [open $flat(report) w]
puts $out "Flat timing of $flow(block), corner $flat(corner), mode $flat(mode), slack in ps"
puts $out "top: $flat(top_netlist), $flat(top_spef)"
puts $out "slices ([join $slices {, }]): $flat(slice_netlist), $flat(slice_spef)"
puts $out "constraints: $flat(top_sdc), derates on macros from $flat(slice_sdc)"
if { $flat(period_cut) > 0 } { puts $out "periods cut by $flat(period_cut) ps" }
puts $out "drivers without parasitics: [llength $unannotated], of loaded nets: [llength $loaded]"
puts $out ""
puts $out "Worst slack by path group"
puts $out [format "%-14s %10s %10s" group setup hold]
foreach group [lsort -unique [concat [dict keys $groups(max)] [dict keys $groups(min)]]] {
  set values {}
  foreach side { max min } {
    lappend values [expr { [dict exists $groups($side) $group] ? [flat_worst [list [dict get $groups($side) $group]]] : "-" }]
  }
  puts $out [format "%-14s %10s %10s" $group {*}$values]
}
puts $out ""
puts $out "Worst slack by kind of path"
puts $out [format "%-14s %10s %10s" kind setup hold]
foreach { kind label } { crossing "crossing" inside "inside slice" ports "slice ports" all "all" } {
  puts $out [format "%-14s %10s %10s" $label [flat_worst $kinds(max,$kind)] [flat_worst $kinds(min,$kind)]]
}
puts $out ""
puts $out "Endpoints with negative slack: setup [dict size $failing(max)], hold [dict size $failing(min)]"
puts $out ""
puts $out "Clock arrival at rising-edge registers (ps)"
puts $out [format "%-6s %-24s %7s %8s %8s %8s %8s" clock registers count mean min max spread]
foreach row $balance {
  lassign $row clock group count mean low high
  puts $out [format "%-6s %-24s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $mean $low $high [expr { $high - $low }]]
}
puts $out ""
foreach side { max min } {
  set check [dict get { max setup min hold } $side]
  foreach kind { crossing inside ports all } {
    puts $out "Five worst $check ends, $kind"
    foreach end $kinds($side,$kind) { puts $out [flat_end_line $end] }
    puts $out ""
  }
}
close $out

# the five worst paths of each kind in full
set out [open $flat(paths) w]
puts $out "Five worst paths of each kind, $flow(block) flat, corner $flat(corner), mode $flat(mode)"
close $out
foreach side { max min } {
  set check [dict get { max setup min hold } $side]
  foreach kind { crossing inside ports all } {
    set number 0
    foreach end $kinds($side,$kind) {
      incr number
      set out [open $flat(paths) a]
      puts $out "\n#### $check, $kind, path $number of [llength $kinds($side,$kind)]: slack [format %.1f [flat_slack $end]] ps"
      close $out
      report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields { slew capacitance fanout } -digits 1 >> $flat(paths)
    }
  }
}

# the summary row, and the verdict
set setup [flat_worst $kinds(max,all)]
set hold [flat_worst $kinds(min,all)]
set negative [expr { [dict size $failing(max)] + [dict size $failing(min)] }]
set verdict [expr { $negative ? "FAIL" : "pass" }]
set out [open $flat(row) w]
puts $out [format "%-6s %-6s %9s %9s %9s %9s %9s %9s %6d %6d  %s" $flat(corner) $flat(mode) $setup $hold \
  [flat_worst $kinds(max,crossing)] [flat_worst $kinds(min,crossing)] [flat_worst $kinds(max,inside)] \
  [flat_worst $kinds(min,inside)] [dict size $failing(max)] [dict size $failing(min)] $verdict]
close $out
flat_note "setup $setup ps, hold $hold ps, crossing [flat_worst $kinds(max,crossing)]/[flat_worst $kinds(min,crossing)] ps, inside [flat_worst $kinds(max,inside)]/[flat_worst $kinds(min,inside)] ps; see $flat(report)"
if { $negative } {
  flat_note "FAIL $flat(corner) $flat(mode): negative slack at [dict size $failing(max)] setup and [dict size $failing(min)] hold endpoints"
  exit 1
}
flat_note "pass $flat(corner) $flat(mode)"
