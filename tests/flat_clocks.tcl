# Clock arrival across the hierarchy

# The design as the flat timing check reads it, linked, annotated and constrained.
set flat(prefix) clocks_
set flat(load_only) 1
source tests/flat_timing.tcl

# Registers on port paths of each level arrive within this many ps of the mean arrival
# of the level's registers, from which the port budgets count: sign-off's bound for
# ASAP7 port registers is 5% of the period or 30 ps.
set port_register_bound [flat_setting FLAT_PORT_REGISTER_BOUND 30]

# A slice's registers that talk across its boundary arrive within this many ps of the
# registers on the other side: the plan's budgets assume that the slice's outputs hold
# 30 ps, as the slice's constraints give its east outputs a -min output delay of -30 ps.
set crossing_bound [flat_setting FLAT_CROSSING_BOUND 30]
flat_note "bounds: port registers within $port_register_bound ps of their level's mean, registers across a slice boundary within $crossing_bound ps"

# Clock arrival at a clock pin: the latency of the clock's rising edge from its source
# port, propagated, midway between early and late; empty where it does not arrive.
proc flat_latency { pin clock } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set name [regsub -all {\W} $clock {\\&}]
  if { ![regexp -line "^\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late] } {
    return ""
  }
  # a pin behind an inverted tree sees the rising edge fall
  if { [string is double -strict $rise_early] && [string is double -strict $rise_late] } {
    set early $rise_early
    set late $rise_late
  } elseif { [string is double -strict $fall_early] && [string is double -strict $fall_late] } {
    set early $fall_early
    set late $fall_late
  } else {
    return ""
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  expr { ($early + $late) / 2.0 - $edge }
}

# Every clock pin of a register, latch or memory, by instance: its kind, level and
# latency for each clock that reaches it.
set latch_pins [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] { dict set latch_pins [get_full_name $pin] 1 }
set clock_pin_names [dict create]
set unmeasured {}
set measured 0
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  dict set clock_pin_names $pin_name 1
  set cell [$pin instance]
  set name [get_full_name $cell]
  if { [get_property $cell is_memory] } {
    set register_kind($name) SRAM
  } elseif { [dict exists $latch_pins $pin_name] } {
    set register_kind($name) latch
  } else {
    set register_kind($name) flip-flop
  }
  set register_level($name) [flat_level $name]
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    set latency [flat_latency $pin $clock]
    if { $latency eq "" } {
      lappend unmeasured "$pin_name ($clock)"
      continue
    }
    set arrival($name,$clock) $latency
    lappend clocked($clock) $name
    incr measured
  }
}
if { [llength $unmeasured] } {
  flat_cannot_run "[llength $unmeasured] register clock pins have no propagated arrival, first [lindex $unmeasured 0]"
}
set clocks [lsort [array names clocked]]
flat_note "measured $measured clock arrivals of [join $clocks {, }] at [array size register_kind] registers, latches and memories"

# the clocks' source ports
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
}

# The ports whose paths a clock times, as opposed to ports that are constant or only
# bounded by set_max_delay.
proc flat_clocked_port { port direction } {
  foreach end [find_timing_paths -path_delay max $direction $port -group_path_count 1 -endpoint_path_count 1] {
    if { ![$end is_path_delay] } { return 1 }
  }
  return 0
}

set timed_inputs {}
set timed_ports [dict create]
foreach port [all_inputs -no_clocks] {
  if { [flat_clocked_port $port -from] } {
    lappend timed_inputs $port
    dict set timed_ports [get_full_name $port] 1
  }
}
set timed_outputs {}
foreach port [all_outputs] {
  if { [flat_clocked_port $port -to] } {
    lappend timed_outputs $port
    dict set timed_ports [get_full_name $port] 1
  }
}
flat_note "[llength $timed_inputs] of [llength [all_inputs -no_clocks]] inputs and [llength $timed_outputs] of [llength [all_outputs]] outputs timed by a clock"

# the registers of a list of startpoints or endpoints, ports left out
proc flat_registers_of { pins } {
  global register_kind
  set names [dict create]
  foreach pin $pins {
    if { [sta::Pin_is_top_level_port $pin] } continue
    set name [get_full_name [$pin instance]]
    if { [info exists register_kind($name)] } { dict set names $name 1 }
  }
  dict keys $names
}

# the endpoints of the fanout of some pins, clock pins left out
proc flat_data_ends { pins } {
  global clock_pin_names
  set ends {}
  foreach end [get_fanout -from $pins -endpoints_only -flat] {
    if { ![dict exists $clock_pin_names [get_full_name $end]] } { lappend ends $end }
  }
  return $ends
}

# the names of a list that a test keeps, the name in the variable name
proc flat_keep { names test } {
  set kept {}
  foreach name $names {
    uplevel 1 [list set name $name]
    if { [uplevel 1 [list expr $test]] } { lappend kept $name }
  }
  return $kept
}

# registers on the top's port paths, by level
set top_port_registers [dict create]
foreach name [concat [flat_registers_of [flat_data_ends $timed_inputs]] \
                [flat_registers_of [get_fanin -to $timed_outputs -startpoints_only -flat]]] {
  dict lappend top_port_registers $register_level($name) $name
}
foreach key [dict keys $top_port_registers] { dict set top_port_registers $key [lsort -unique [dict get $top_port_registers $key]] }
flat_note "registers on the top's port paths: [join [lmap key [dict keys $top_port_registers] { format {%s %d} $key [llength [dict get $top_port_registers $key]] }] {, }]"

# The paths through each pin of each slice: the slice's registers on one side, the
# registers or timed ports beyond its boundary on the other. Pins of a clock, and
# pins whose other side has no register and no timed port, are left out.
foreach slice $slices {
  set pin_registers($slice) [dict create]
  set partners($slice) [dict create]
  set skipped($slice) {}
  foreach clock $clocks { set worst_pair($slice,$clock) {} }
  foreach pin [get_pins $slice/*] {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set clock_pin 0
    foreach start $starts {
      if { [dict exists $clock_sources [get_full_name $start]] } { set clock_pin 1 }
    }
    if { $clock_pin } {
      lappend skipped($slice) [get_full_name $pin]
      continue
    }
    set ends [flat_data_ends $pin]
    if { [get_property $pin direction] eq "input" } {
      set own [flat_keep [flat_registers_of $ends] { $register_level($name) eq $slice }]
      set other [flat_keep [flat_registers_of $starts] { $register_level($name) ne $slice }]
      set beyond $starts
    } else {
      set own [flat_keep [flat_registers_of $starts] { $register_level($name) eq $slice }]
      set other [flat_keep [flat_registers_of $ends] { $register_level($name) ne $slice }]
      set beyond $ends
    }
    set ports {}
    foreach port $beyond {
      if { [sta::Pin_is_top_level_port $port] && [dict exists $timed_ports [get_full_name $port]] } { lappend ports $port }
    }
    if { ![llength $own] || (![llength $other] && ![llength $ports]) } {
      lappend skipped($slice) [get_full_name $pin]
      continue
    }
    foreach name $own { dict set pin_registers($slice) $name 1 }
    foreach name $other { dict set partners($slice) $name 1 }

    # the pair of this pin farthest apart, for each clock
    foreach clock $clocks {
      set inside {}
      foreach name $own {
        if { [info exists arrival($name,$clock)] } { lappend inside [list $arrival($name,$clock) $name] }
      }
      set outside {}
      foreach name $other {
        if { [info exists arrival($name,$clock)] } { lappend outside [list $arrival($name,$clock) $name] }
      }
      if { ![llength $inside] || ![llength $outside] } continue
      set inside [lsort -real -index 0 $inside]
      set outside [lsort -real -index 0 $outside]
      foreach { a b } [list [lindex $inside end] [lindex $outside 0] [lindex $inside 0] [lindex $outside end]] {
        set gap [expr { [lindex $a 0] - [lindex $b 0] }]
        if { ![llength $worst_pair($slice,$clock)] || abs($gap) > abs([lindex $worst_pair($slice,$clock) 0]) } {
          set worst_pair($slice,$clock) [list $gap [lindex $a 1] [lindex $b 1] [get_full_name $pin]]
        }
      }
    }
  }
  flat_note "$slice: [dict size $pin_registers($slice)] registers on paths through [expr { [llength [get_pins $slice/*]] - [llength $skipped($slice)] }] pins, [dict size $partners($slice)] registers beyond them"
}

# count, minimum, mean and maximum of the arrivals of a list of registers, on one clock
proc flat_statistics { names clock } {
  global arrival
  set times {}
  foreach name $names {
    if { [info exists arrival($name,$clock)] } { lappend times $arrival($name,$clock) }
  }
  if { ![llength $times] } { return {} }
  list [llength $times] [tcl::mathfunc::min {*}$times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::max {*}$times]
}

# the largest distance of a list of registers from a time, with the register
proc flat_farthest { names clock reference } {
  global arrival
  set found {}
  foreach name $names {
    if { ![info exists arrival($name,$clock)] } continue
    set offset [expr { $arrival($name,$clock) - $reference }]
    if { ![llength $found] || abs($offset) > abs([lindex $found 0]) } { set found [list $offset $name] }
  }
  return $found
}

# registers of a level and kinds
proc flat_members { levels kinds } {
  global register_kind register_level
  set names {}
  foreach name [array names register_kind] {
    if { $register_level($name) in $levels && $register_kind($name) in $kinds } { lappend names $name }
  }
  return $names
}

# a row of the table of groups, with the farthest register from a reference if given
proc flat_group { clock label names { reference "" } } {
  global group_rows
  set statistics [flat_statistics $names $clock]
  if { ![llength $statistics] } return
  set offset ""
  if { $reference ne "" } { set offset [flat_farthest $names $clock $reference] }
  lappend group_rows [list $clock $label {*}$statistics $offset]
}

# The groups of each clock, the bounds, and the whole block's spread.
set faults {}
set group_rows {}
set crossing_rows {}
set summary_rows {}
set registers { flip-flop latch }
foreach clock $clocks {

  # the top
  set top_registers [flat_members top $registers]
  set level_mean(top) [lindex [flat_statistics $top_registers $clock] 2]
  flat_group $clock "top flip-flops" [flat_members top flip-flop]
  flat_group $clock "top latches" [flat_members top latch]
  set top_ports [expr { [dict exists $top_port_registers top] ? [dict get $top_port_registers top] : {} }]
  set top_ports [flat_keep $top_ports { $register_kind($name) in $registers }]
  if { $level_mean(top) ne "" } { flat_group $clock "top registers on port paths" $top_ports $level_mean(top) }
  set slice_on_top_ports {}
  foreach slice $slices {
    if { [dict exists $top_port_registers $slice] } { lappend slice_on_top_ports {*}[dict get $top_port_registers $slice] }
  }
  if { $level_mean(top) ne "" } { flat_group $clock "slice registers on top port paths" $slice_on_top_ports $level_mean(top) }
  set port_offsets(top) [expr { $level_mean(top) ne "" ? [flat_farthest $top_ports $clock $level_mean(top)] : {} }]

  # each slice
  set crossing_registers {}
  foreach slice $slices {
    set own [flat_members $slice $registers]
    set level_mean($slice) [lindex [flat_statistics $own $clock] 2]
    flat_group $clock "$slice flip-flops" [flat_members $slice flip-flop]
    flat_group $clock "$slice latches" [flat_members $slice latch]
    set on_pins [flat_keep [dict keys $pin_registers($slice)] { $register_kind($name) in $registers }]
    if { $level_mean($slice) ne "" } { flat_group $clock "$slice registers on pin paths" $on_pins $level_mean($slice) }
    flat_group $clock "$slice SRAMs" [flat_members $slice SRAM]
    set port_offsets($slice) [expr { $level_mean($slice) ne "" ? [flat_farthest $on_pins $clock $level_mean($slice)] : {} }]

    # the slice's registers across its boundary against the registers that talk with them
    set talking [flat_keep [dict keys $pin_registers($slice)] { [info exists arrival($name,$clock)] }]
    set beyond [flat_keep [dict keys $partners($slice)] { [info exists arrival($name,$clock)] }]
    if { [llength $worst_pair($slice,$clock)] } {
      set inside [flat_statistics $talking $clock]
      set outside [flat_statistics $beyond $clock]
      lappend crossing_rows [list $clock $slice [lindex $inside 0] [lindex $inside 2] [lindex $outside 0] [lindex $outside 2] \
        {*}$worst_pair($slice,$clock)]
      lappend crossing_registers {*}$talking {*}$beyond
    }
  }
  flat_group $clock "all SRAMs" [flat_members [concat top $slices] SRAM]

  # the whole block
  set everything [flat_members [concat top $slices] $registers]
  flat_group $clock "all registers" $everything
  flat_group $clock "all registers and SRAMs" [flat_members [concat top $slices] [concat $registers SRAM]]
  set crossing_registers [lsort -unique $crossing_registers]
  flat_group $clock "registers across slice boundaries" $crossing_registers
  set all_statistics [flat_statistics $everything $clock]
  set crossing_statistics [flat_statistics $crossing_registers $clock]

  # bound on registers at ports
  set worst_port {}
  foreach key [concat top $slices] {
    set found $port_offsets($key)
    if { ![llength $found] } continue
    if { ![llength $worst_port] || abs([lindex $found 0]) > abs([lindex $worst_port 0]) } { set worst_port [list {*}$found $key] }
    if { abs([lindex $found 0]) > $port_register_bound } {
      lappend faults [format "%s: registers on port paths of %s up to %.1f ps from the level's mean %.1f ps, over %s ps (%s)" \
        $clock $key [lindex $found 0] $level_mean($key) $port_register_bound [lindex $found 1]]
    }
  }

  # bound on registers across a slice boundary
  set worst_crossing {}
  foreach slice $slices {
    set pair $worst_pair($slice,$clock)
    if { ![llength $pair] } continue
    if { ![llength $worst_crossing] || abs([lindex $pair 0]) > abs([lindex $worst_crossing 0]) } { set worst_crossing $pair }
    if { abs([lindex $pair 0]) > $crossing_bound } {
      lappend faults [format "%s: registers across the boundary of %s up to %.1f ps apart, over %s ps (%s against %s, through %s)" \
        $clock $slice [lindex $pair 0] $crossing_bound [lindex $pair 1] [lindex $pair 2] [lindex $pair 3]]
    }
  }
  lappend summary_rows [list $clock $all_statistics $crossing_statistics $worst_port $worst_crossing]
}

# the report of this corner
set out [open $flat(report) w]
puts $out "Clock arrival in $flow(block) flat, corner $flat(corner), mode $flat(mode), ps"
puts $out "top: $flat(top_netlist), $flat(top_spef)"
puts $out "slices ([join $slices {, }]): $flat(slice_netlist), $flat(slice_spef)"
puts $out "constraints: $flat(top_sdc), clocks propagated"
puts $out "Arrival: latency of the clock's rising edge from its port to the clock pin, midway between early and"
puts $out "late (derates included). Registers are flip-flops and latches; SRAMs are counted apart."
puts $out "Bounds: port registers within $port_register_bound ps of their level's mean; registers on either side of a"
puts $out "slice pin within $crossing_bound ps of each other."
puts $out ""
puts $out [format "%-5s %-46s %7s %8s %8s %8s %8s %9s" clock group count min mean max spread "off mean"]
foreach row $group_rows {
  lassign $row clock label count low mean high offset
  set off [expr { [llength $offset] ? [format %.1f [lindex $offset 0]] : "" }]
  puts $out [format "%-5s %-46s %7d %8.1f %8.1f %8.1f %8.1f %9s" $clock $label $count $low $mean $high [expr { $high - $low }] $off]
}
puts $out ""
puts $out "Registers across each slice boundary: the slice's, against those beyond its pins that talk with them,"
puts $out "and the pair farthest apart (slice's arrival minus the other's)"
puts $out [format "%-5s %-22s %7s %8s %7s %8s %8s %9s  %s" clock slice inside mean beyond mean gap "worst pair" "registers, pin"]
foreach row $crossing_rows {
  lassign $row clock slice inside_count inside_mean outside_count outside_mean gap own other pin
  puts $out [format "%-5s %-22s %7d %8.1f %7d %8.1f %8.1f %9.1f  %s against %s, through %s" $clock $slice $inside_count \
    $inside_mean $outside_count $outside_mean [expr { $inside_mean - $outside_mean }] $gap $own $other $pin]
}
puts $out ""
foreach slice $slices {
  puts $out "$slice: pins left out (clock, or no register or timed port beyond): [join $skipped($slice) {, }]"
}
puts $out ""
foreach fault $faults { puts $out "FAIL $fault" }
close $out

# the summary rows
set out [open $flat(row) w]
foreach row $summary_rows {
  lassign $row clock all crossing port pair
  set verdict [expr { [llength [lsearch -all -glob $faults "$clock: *"]] ? "FAIL" : "pass" }]
  puts $out [format "%-6s %-6s %-6s %8s %8s %8s %8s %9s %-22s %9s  %s" $flat(corner) $flat(mode) $clock \
    [expr { [llength $all] ? [format %.1f [expr { [lindex $all 3] - [lindex $all 1] }]] : "-" }] \
    [expr { [llength $crossing] ? [format %.1f [expr { [lindex $crossing 3] - [lindex $crossing 1] }]] : "-" }] \
    [expr { [llength $all] ? [format %.1f [lindex $all 1]] : "-" }] [expr { [llength $all] ? [format %.1f [lindex $all 3]] : "-" }] \
    [expr { [llength $port] ? [format %.1f [lindex $port 0]] : "-" }] [expr { [llength $port] ? [lindex $port 2] : "-" }] \
    [expr { [llength $pair] ? [format %.1f [lindex $pair 0]] : "-" }] $verdict]
}
close $out
set out [open $flat(notes) w]
foreach row $crossing_rows {
  lassign $row clock slice inside_count inside_mean outside_count outside_mean gap
  puts $out [format "%s %s %s: %d slice registers at %.1f ps mean, %d registers beyond at %.1f ps, worst pair %.1f ps" \
    $flat(corner) $clock $slice $inside_count $inside_mean $outside_count $outside_mean $gap]
}
foreach fault $faults { puts $out "$flat(corner) FAIL $fault" }
close $out

# the verdict
foreach row $summary_rows {
  lassign $row clock all crossing port pair
  if { [llength $all] } {
    flat_note [format "%s: all registers %.1f to %.1f ps, spread %.1f ps" $clock [lindex $all 1] [lindex $all 3] \
      [expr { [lindex $all 3] - [lindex $all 1] }]]
  }
  if { [llength $crossing] } {
    flat_note [format "%s: registers across slice boundaries %.1f to %.1f ps, spread %.1f ps" $clock [lindex $crossing 1] \
      [lindex $crossing 3] [expr { [lindex $crossing 3] - [lindex $crossing 1] }]]
  }
  if { [llength $port] } { flat_note [format "%s: port registers at most %.1f ps from their level's mean (%s)" $clock [lindex $port 0] [lindex $port 2]] }
  if { [llength $pair] } { flat_note [format "%s: registers across a slice boundary at most %.1f ps apart" $clock [lindex $pair 0]] }
}
flat_note "wrote $flat(report)"
foreach fault $faults { flat_note "FAIL $fault" }
if { [llength $faults] } {
  flat_note "FAIL clocks $flat(corner) $flat(mode): [llength $faults] bounds exceeded"
  exit 1
}
flat_note "pass clocks $flat(corner) $flat(mode)"
