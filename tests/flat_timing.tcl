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
# to see the check fail. A script that sets flat(load_only) before it sources this one
# gets the linked and constrained design back, with its files named after flat(prefix).
set flat(corner) [flat_setting FLAT_CORNER SS]
set flat(mode) [flat_setting FLAT_MODE func]
set flat(out) [flat_setting FLAT_OUT]
file mkdir $flat(out)
if { ![info exists flat(prefix)] } { set flat(prefix) "" }
if { ![info exists flat(load_only)] } { set flat(load_only) 0 }
set flat(name) $flat(prefix)$flat(corner)_$flat(mode)
set flat(row) $flat(out)/$flat(name).row
set flat(notes) $flat(out)/$flat(name).notes
set flat(report) $flat(out)/$flat(name).rpt
set flat(paths) $flat(out)/$flat(name)_paths.rpt
file delete $flat(row) $flat(notes) $flat(report) $flat(paths)
set flat(top_dir) [flat_setting FLAT_TOP]
set flat(slice_dir) [flat_setting FLAT_SLICE]
set flat(period_cut) [flat_setting FLAT_PERIOD_CUT 0]
# most loaded nets without parasitics, and most warnings while reading them
set flat(unannotated_limit) [flat_setting FLAT_UNANNOTATED_LIMIT 5]
if { $flat(corner) ni { SS FF } } { flat_cannot_run "FLAT_CORNER is $flat(corner), not SS or FF" }
if { $flat(mode) ni { func shift } } { flat_cannot_run "FLAT_MODE is $flat(mode), not func or shift" }
flat_note "$flat(corner) corner, $flat(mode) mode"

# the levels' settings: the top's, then each block's Vts, macros and scan chains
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
  set flat(slice_chains) $flow(scan_chains)
}
array set flow $top_settings
set flow(vts) $vts
set flow(macros) $macros
if { [llength $blocks] != 1 } { flat_cannot_run "the top has blocks $blocks; this script takes one" }
set flat(master) [lindex $blocks 0]
set flat(top_chains) $flow(scan_chains)

# The inputs, each of which must exist. FLAT_TOP_SDC replaces the top's constraints of
# the mode, and FLAT_LIMITS the limits that lock the clocks' uncertainties.
set flat(top_netlist) $flat(top_dir)/layout/final.v
set flat(slice_netlist) $flat(slice_dir)/layout/final.v
set flat(top_spef) $flat(top_dir)/parasitics/$flat(corner).spef
set flat(slice_spef) $flat(slice_dir)/parasitics/$flat(corner).spef
set flat(top_sdc) [flat_setting FLAT_TOP_SDC constraints/$flow(block).$flat(mode).sdc]
set flat(slice_sdc) constraints/$flat(master).$flat(mode).sdc
set flat(limits) [flat_setting FLAT_LIMITS signoff/$flow(block).limits.toml]
foreach { kind file } [list netlist $flat(top_netlist) netlist $flat(slice_netlist) SPEF $flat(top_spef) \
                         SPEF $flat(slice_spef) constraints $flat(top_sdc) constraints $flat(slice_sdc) \
                         limits $flat(limits)] {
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
# (typical views only) and their exceptions on the lockup latches of their scan chains
# come from the slice's constraints of the same mode, the latches named in every slice.
set ::clock_tree_built 1
read_sdc $flat(top_sdc)
set sdc_in [open $flat(slice_sdc)]
foreach line [split [read $sdc_in] \n] {
  if { [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line] } {
    uplevel #0 $line
    flat_note "from $flat(slice_sdc): $line"
  } elseif { [regexp {^\s*set_(max_delay|false_path)\s.*get_pins scan_lockup_leaf_} $line] } {
    set line [string map { {get_pins scan_lockup_leaf_} {get_pins */scan_lockup_leaf_} } $line]
    uplevel #0 $line
    flat_note "from $flat(slice_sdc), in every slice: $line"
  }
}
close $sdc_in
set_propagated_clock [all_clocks]
flat_note "read $flat(top_sdc)"

# The uncertainty that the timer applies to paths captured by a clock, read from the
# worst path of the clock's group; empty where the group has no path.
proc flat_timed_uncertainty { clock side } {
  if { [catch { with_output_to_variable text {
    report_checks -path_delay $side -path_group $clock -format full_clock_expanded -group_path_count 1 -digits 3
  } }] } { return "" }
  if { ![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value] } { return "" }
  return [expr { abs($value) }]
}

# uncertainties as read, before any period is cut
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach name $clock_names {
  foreach side { max min } { set timed($name,$side) [flat_timed_uncertainty $name $side] }
}

# Shorten the periods to see the check fail. A clock made anew loses its uncertainty,
# which gets the values read above again.
if { $flat(period_cut) > 0 } {
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if { ![llength $sources] } continue
    set name [get_name $clock]
    set period [expr { [get_property $clock period] - $flat(period_cut) }]
    create_clock -name $name -period $period -waveform [list 0 [expr { $period / 2.0 }]] $sources
    if { $timed($name,max) ne "" } { set_clock_uncertainty -setup $timed($name,max) [get_clocks $name] }
    if { $timed($name,min) ne "" } { set_clock_uncertainty -hold $timed($name,min) [get_clocks $name] }
    flat_note "period of $name cut by $flat(period_cut) ps to $period ps"
  }
  set_propagated_clock [all_clocks]
  foreach name $clock_names {
    foreach side { max min } { set timed($name,$side) [flat_timed_uncertainty $name $side] }
  }
}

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

# Registers, memories and clock gates by level: the cells where paths start and end.
# A clock gate's enable ends paths at its gating check.
set level_cells [dict create top {}]
foreach slice $slices { dict set level_cells $slice {} }
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
foreach cell [concat [all_registers -cells] $gates] { dict lappend level_cells [flat_level [get_full_name $cell]] $cell }
set top_cells [dict get $level_cells top]
set slice_cells {}
foreach slice $slices { lappend slice_cells {*}[dict get $level_cells $slice] }
flat_note "registers, memories and [llength $gates] clock gates: [llength $top_cells] at the top, [llength $slice_cells] in the slices"
if { $flat(load_only) } return

# Faults other than negative slack; each fails the session.
set faults {}
set notes {}

# The locked limits of the mode's clocks: name, hold and setup uncertainty, period,
# from each [[timing.clock]] entry of the limits file. The first entry that matches
# a clock binds it.
set entries {}
set entry {}
set limits_in [open $flat(limits)]
foreach line [split [read $limits_in] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if { [string match {\[*} $line] } {
    if { [dict size $entry] } { lappend entries $entry }
    set entry [expr { $line eq {[[timing.clock]]} ? [dict create names {} modes {}] : {} }]
    continue
  }
  if { ![dict size $entry] } continue
  if { [regexp {^name\s*=\s*\[(.*)\]$} $line -> list] } { dict set entry names [regexp -all -inline {[^",\s]+} $list] }
  if { [regexp {^modes\s*=\s*\[(.*)\]$} $line -> list] } { dict set entry modes [regexp -all -inline {[^",\s]+} $list] }
  if { [regexp {^period_ns\s*=\s*([0-9.]+)} $line -> value] } { dict set entry period [expr { $value * 1000 }] }
  if { [regexp {^uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line -> hold setup] } {
    dict set entry min [expr { $hold * 1000 }]
    dict set entry max [expr { $setup * 1000 }]
  }
}
if { [dict size $entry] } { lappend entries $entry }
close $limits_in

# each clock's timed uncertainty at least the locked one
set uncertainty_rows {}
foreach name $clock_names {
  set bound {}
  foreach entry $entries {
    set modes [dict get $entry modes]
    if { [llength $modes] && $flat(mode) ni $modes } continue
    foreach pattern [dict get $entry names] {
      if { [string match $pattern $name] && ![dict size $bound] } { set bound $entry }
    }
  }
  if { ![dict exists $bound max] } { flat_cannot_run "$flat(limits) locks no uncertainty of $name in the $flat(mode) mode" }
  foreach side { max min } {
    set check [dict get { max setup min hold } $side]
    if { $timed($name,$side) eq "" } { flat_cannot_run "no $check path is captured by $name, so its uncertainty cannot be read" }
    set locked [dict get $bound $side]
    lappend uncertainty_rows [list $name $check $locked $timed($name,$side)]
    if { $timed($name,$side) < $locked - 0.001 } {
      lappend faults "the $check uncertainty of $name is $timed($name,$side) ps, under the locked $locked ps"
    }
  }
  if { [dict exists $bound period] && $flat(period_cut) == 0 &&
       [get_property [get_clocks $name] period] > [dict get $bound period] + 0.001 } {
    lappend faults "the period of $name is [get_property [get_clocks $name] period] ps, over the locked [dict get $bound period] ps"
  }
}
flat_note "uncertainties: [join [lmap row $uncertainty_rows { format {%s %s %.1f ps} {*}[lrange $row 0 1] [lindex $row 3] }] {, }]"

# Paths by class, from the instance of the launching and of the capturing register.
# A port class takes every path from or to a port of the top.
set classes { top-top top-slice slice-top inside slice-slice ports all }
set class_names [dict create top-top "top to top" top-slice "top to slice" slice-top "slice to top" \
  inside "inside a slice" slice-slice "slice to slice" ports "top ports" all "all paths"]
set searches(top-top) [list [list -from $top_cells -to $top_cells]]
set searches(top-slice) [list [list -from $top_cells -to $slice_cells]]
set searches(slice-top) [list [list -from $slice_cells -to $top_cells]]
set searches(inside) {}
set searches(slice-slice) {}
foreach slice $slices {
  set own [dict get $level_cells $slice]
  set others {}
  foreach other $slices {
    if { $other ne $slice } { lappend others {*}[dict get $level_cells $other] }
  }
  lappend searches(inside) [list -from $own -to $own]
  lappend searches(slice-slice) [list -from $own -to $others]
}
set searches(ports) [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
set searches(all) [list {}]

# the port class by the level on the other side, for the report
set port_parts { ports-slice ports-top slice-ports top-ports port-port }
dict set class_names ports-slice "  into a slice"
dict set class_names ports-top "  into the top"
dict set class_names slice-ports "  out of a slice"
dict set class_names top-ports "  out of the top"
dict set class_names port-port "  port to port"
set searches(ports-slice) [list [list -from [all_inputs -no_clocks] -to $slice_cells]]
set searches(ports-top) [list [list -from [all_inputs -no_clocks] -to $top_cells]]
set searches(slice-ports) [list [list -from $slice_cells -to [all_outputs]]]
set searches(top-ports) [list [list -from $top_cells -to [all_outputs]]]
set searches(port-port) [list [list -from [all_inputs -no_clocks] -to [all_outputs]]]

proc flat_slack { end } { sta::time_sta_ui [$end slack] }

# A path end as a record: slack, startpoint and endpoint names. The timer recycles the
# objects that a search returns once many more have been made, so none is kept.
proc flat_record { end } {
  list [flat_slack $end] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# a port or pin by its name
proc flat_object { name } {
  set port [get_ports -quiet $name]
  if { [llength $port] } { return $port }
  get_pins $name
}

# a search's arguments name no empty list of objects
proc flat_search_valid { arguments } {
  foreach { key value } $arguments { if { $key in { -from -to } && ![llength $value] } { return 0 } }
  return 1
}

proc flat_worst_five { records } {
  set kept {}
  set seen [dict create]
  foreach record [lsort -real -index 0 $records] {
    set key [lrange $record 1 2]
    if { [dict exists $seen $key] } continue
    dict set seen $key 1
    lappend kept $record
    if { [llength $kept] == 5 } break
  }
  return $kept
}

# the five worst ends of each class, and its ends with negative slack
foreach side { max min } {
  foreach class [concat $classes $port_parts] {
    set found {}
    set failing($side,$class) [dict create]
    foreach arguments $searches($class) {
      if { ![flat_search_valid $arguments] } continue
      foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 \
                     -endpoint_path_count 1 {*}$arguments] {
        lappend found [flat_record $end]
      }
      foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                     -endpoint_path_count 1 {*}$arguments] {
        set slack [flat_slack $end]
        if { $slack >= 0 } continue
        set endpoint [get_full_name [get_property $end endpoint]]
        if { ![dict exists $failing($side,$class) $endpoint] || [dict get $failing($side,$class) $endpoint] > $slack } {
          dict set failing($side,$class) $endpoint $slack
        }
      }
    }
    set worst($side,$class) [flat_worst_five $found]
  }
  flat_note "searched the [dict get { max setup min hold } $side] paths of each class"
}

# Each end with negative slack must fall into some class.
foreach side { max min } {
  set failing($side,other) [dict create]
  dict for { endpoint slack } $failing($side,all) {
    set covered 0
    foreach class [lrange $classes 0 end-1] {
      if { [dict exists $failing($side,$class) $endpoint] } { set covered 1; break }
    }
    if { !$covered } { dict set failing($side,other) $endpoint $slack }
  }
  if { [dict size $failing($side,other)] } {
    set check [dict get { max setup min hold } $side]
    lappend faults "[dict size $failing($side,other)] $check ends with negative slack fall into no class, first [lindex [dict keys $failing($side,other)] 0]"
  }
}

# The scan chains in the shift mode: each scan port must have a setup and a hold path
# that a clock times (not only a bound), into or out of its own level. The top's chains
# come first, then each slice's in the order of its index.
set scan_rows {}
if { $flat(mode) eq "shift" } {
  set ordered [lsort -integer -index 0 [lmap slice $slices {
    if { ![regexp {\[(\d+)\]} $slice -> index] } { flat_cannot_run "no index in the name of $slice" }
    list $index $slice
  }]]
  set expected {}
  for { set chain 0 } { $chain < $flat(top_chains) } { incr chain } { lappend expected top }
  foreach item $ordered {
    for { set chain 0 } { $chain < $flat(slice_chains) } { incr chain } { lappend expected [lindex $item 1] }
  }
  set scan_inputs [llength [get_ports -quiet scan_in*]]
  set scan_outputs [llength [get_ports -quiet scan_out*]]
  if { $scan_inputs != [llength $expected] || $scan_outputs != [llength $expected] } {
    lappend faults "$scan_inputs scan inputs and $scan_outputs scan outputs, not [llength $expected] ($flat(top_chains) chains at the top, $flat(slice_chains) in each slice)"
  }
  set timed_ports 0
  for { set chain 0 } { $chain < [llength $expected] } { incr chain } {
    set level [lindex $expected $chain]
    foreach { port direction } [list scan_in\[$chain\] -from scan_out\[$chain\] -to] {
      set object [get_ports -quiet $port]
      if { ![llength $object] } continue
      set good 1
      foreach side { max min } {
        set check [dict get { max setup min hold } $side]
        set ends {}
        foreach end [find_timing_paths -path_delay $side $direction $object -group_path_count 1 \
                       -endpoint_path_count 1 -sort_by_slack] {
          if { ![$end is_path_delay] } { lappend ends $end }
        }
        if { ![llength $ends] } {
          lappend faults "$port has no $check path that a clock times"
          set good 0
          continue
        }
        set end [lindex $ends 0]
        set register [get_full_name [get_property $end [expr { $direction eq "-from" ? "endpoint" : "startpoint" }]]]
        if { [flat_level $register] ne $level } {
          lappend faults "$port reaches $register, not a register of $level"
          set good 0
        }
        lappend scan_rows [list $port $check $level $register [flat_slack $end]]
      }
      incr timed_ports $good
    }
  }
  set scan_note "scan chains: $timed_ports of [expr { 2 * [llength $expected] }] scan ports timed for setup and hold into their own level ($flat(top_chains) chains at the top, $flat(slice_chains) in each of [llength $slices] slices)"
  lappend notes $scan_note
  flat_note $scan_note
}

# worst slack of a list of ends, or a dash
proc flat_worst { records } {
  if { ![llength $records] } { return - }
  format %.1f [lindex $records 0 0]
}

proc flat_end_line { record } {
  format "%9.1f  %-60s %s" {*}$record
}

# worst slack of each path group
foreach side { max min } {
  set groups($side) [dict create]
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    dict set groups($side) [$end path_group_name] [flat_record $end]
  }
}

# the verdict of a class: FAIL with negative slack, a dash without paths
proc flat_class_verdict { class } {
  global failing worst
  if { [dict size $failing(max,$class)] || [dict size $failing(min,$class)] } { return FAIL }
  if { ![llength $worst(max,$class)] && ![llength $worst(min,$class)] } { return - }
  return pass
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
puts $out "Clock uncertainty as timed, against the locked limits of $flat(limits)"
puts $out [format "%-6s %-6s %8s %8s" clock check locked timed]
foreach row $uncertainty_rows { puts $out [format "%-6s %-6s %8.1f %8.1f" {*}$row] }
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
puts $out "Worst slack and ends with negative slack by class (launching and capturing register)"
puts $out [format "%-15s %10s %10s %10s %10s  %s" class setup hold "setup<0" "hold<0" verdict]
foreach class [concat [lrange $classes 0 end-1] $port_parts all] {
  puts $out [format "%-15s %10s %10s %10d %10d  %s" [dict get $class_names $class] [flat_worst $worst(max,$class)] \
    [flat_worst $worst(min,$class)] [dict size $failing(max,$class)] [dict size $failing(min,$class)] \
    [flat_class_verdict $class]]
}
foreach side { max min } {
  if { [dict size $failing($side,other)] } {
    puts $out "[dict size $failing($side,other)] [dict get { max setup min hold } $side] ends with negative slack in no class: [join [lrange [dict keys $failing($side,other)] 0 9] {, }]"
  }
}
puts $out ""
if { [llength $scan_rows] } {
  puts $out "Scan ports, worst path timed by a clock"
  foreach row $scan_rows { puts $out [format "%-14s %-6s %-22s %9.1f  %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 4] [lindex $row 3]] }
  puts $out ""
}
foreach fault $faults { puts $out "FAIL $fault" }
if { [llength $faults] } { puts $out "" }
foreach side { max min } {
  set check [dict get { max setup min hold } $side]
  foreach class $classes {
    puts $out "Five worst $check ends, [dict get $class_names $class]"
    foreach record $worst($side,$class) { puts $out [flat_end_line $record] }
    puts $out ""
  }
}
close $out

# the five worst paths of each class in full
set out [open $flat(paths) w]
puts $out "Five worst paths of each class, $flow(block) flat, corner $flat(corner), mode $flat(mode)"
close $out
foreach side { max min } {
  set check [dict get { max setup min hold } $side]
  foreach class $classes {
    set number 0
    foreach record $worst($side,$class) {
      incr number
      set out [open $flat(paths) a]
      puts $out "\n#### $check, [dict get $class_names $class], path $number of [llength $worst($side,$class)]: slack [format %.1f [lindex $record 0]] ps"
      close $out
      report_checks -path_delay $side -from [flat_object [lindex $record 1]] -to [flat_object [lindex $record 2]] \
        -format full_clock_expanded -fields { slew capacitance fanout } -digits 1 >> $flat(paths)
    }
  }
}
flat_note "wrote $flat(report) and $flat(paths)"

# the summary rows, one a class, and the notes
set out [open $flat(row) w]
foreach class $classes {
  puts $out [format "%-6s %-6s %-15s %9s %9s %7d %7d  %s" $flat(corner) $flat(mode) [dict get $class_names $class] \
    [flat_worst $worst(max,$class)] [flat_worst $worst(min,$class)] [dict size $failing(max,$class)] \
    [dict size $failing(min,$class)] [flat_class_verdict $class]]
}
close $out
set out [open $flat(notes) w]
foreach note $notes { puts $out "$flat(corner) $flat(mode): $note" }
foreach fault $faults { puts $out "$flat(corner) $flat(mode): FAIL $fault" }
close $out

# the verdict
foreach class $classes {
  flat_note [format "%-15s setup %7s ps, hold %7s ps, negative at %d setup and %d hold ends" [dict get $class_names $class] \
    [flat_worst $worst(max,$class)] [flat_worst $worst(min,$class)] [dict size $failing(max,$class)] [dict size $failing(min,$class)]]
}
foreach fault $faults { flat_note "FAIL $fault" }
set negative [expr { [dict size $failing(max,all)] + [dict size $failing(min,all)] }]
if { $negative } {
  flat_note "FAIL $flat(corner) $flat(mode): negative slack at [dict size $failing(max,all)] setup and [dict size $failing(min,all)] hold endpoints"
}
if { $negative || [llength $faults] } { exit 1 }
flat_note "pass $flat(corner) $flat(mode)"
