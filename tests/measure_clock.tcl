# Clock skew, insertion delay and clock-path slew of a level

# Register skew of each clock in the functional mode, as a share of its period
set SKEW_SHARE 0.10
if { [info exists ::env(SKEW_SHARE)] } { set SKEW_SHARE $::env(SKEW_SHARE) }

# the level's settings, corner, mode and constraints
set block_name $::env(MEASURE_BLOCK)
source flow/$block_name/setup.tcl
if { [info exists ::env(MEASURE_VIEWS)] } { set flow(views) $::env(MEASURE_VIEWS) }
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set sdc constraints/$block_name.$mode.sdc
if { [info exists ::env(MEASURE_SDC)] } { set sdc $::env(MEASURE_SDC) }
set name ${mode}_[string tolower $corner]
set failures 0
set lines {}

proc result { status text } {
  global failures lines
  if { $status eq "FAIL" } { incr failures }
  set line "measure_clock: $status $text"
  puts $line
  lappend lines $line
}

proc figure { text } {
  global lines
  puts "measure_clock: $text"
  lappend lines "  $text"
}

proc finish {} {
  global failures lines block_name name
  set verdict [expr { $failures ? "FAIL ($failures)" : "PASS" }]
  set file $::env(MEASURE_REPORTS)/measure_clock_$name.rpt
  file mkdir $::env(MEASURE_REPORTS)
  set out [open $file w]
  puts $out [join $lines \n]
  puts $out "$block_name $name $verdict"
  close $out
  puts "measure_clock: $block_name $name $verdict; see $file"
  exit [expr { $failures ? 1 : 0 }]
}

# read the cells of the corner, the slice's view at the top, and the database
set db_file $::env(MEASURE_DB)
if { ![info exists ::env(MEASURE_SPEF)] } {
  result FAIL "MEASURE_SPEF names no parasitics"
  finish
}
set spef $::env(MEASURE_SPEF)
foreach file [list $db_file $sdc $spef] {
  if { ![file readable $file] } {
    result FAIL "cannot read $file"
    finish
  }
}
figure "$block_name from $db_file, corner $corner, mode $mode, constraints $sdc"
foreach lib [flow_platform_libs $corner] {
  # the fast corner has two equal copies of one library
  if { [regexp {_FF_nldm_250407} $lib] } continue
  read_liberty $lib
}
if { [info exists flow(blocks)] } {
  foreach block $flow(blocks) { read_liberty $flow(views)/${block}_$corner.lib }
}
read_db $db_file

# Time with the parasitics that openroad extracts from the final DEF with the via
# resistance of the layout's kit, as sign-off's extraction does (tests/measure.mk writes
# them). laypnr's extraction of the top of commit e9fb5aa gave the net that drives its
# worst clock pins 72 resistors of at most 50 ohms and 27.1 fF, openroad's 31 resistors,
# one of them 1,200 ohms, and 28.1 fF; timed on laypnr's, the top's worst clock-path
# slew at SS read 67.3 ps, on openroad's 72.3 ps.
set nets 0
set in [open $spef]
while { [gets $in line] >= 0 } {
  if { [string match {\*D_NET *} $line] } { incr nets }
}
close $in
if { !$nets } {
  result FAIL "no net in $spef, so no parasitics"
  finish
}
read_spef $spef
figure "$nets nets' parasitics read from $spef"

# Read the constraints after the tree, recording each clock-path slew limit that they
# set on the way: a limit on clocks without -data_path, the tightest where several.
set slew_limits [dict create]
rename ::set_max_transition ::measure_set_max_transition
proc ::set_max_transition { args } {
  global slew_limits
  if { "-data_path" ni $args || "-clock_path" in $args } {
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    foreach object [lindex $values 1] {
      if { [sta::object_type $object] ne "Clock" } continue
      set clock_name [get_name $object]
      if { ![dict exists $slew_limits $clock_name] || $limit < [dict get $slew_limits $clock_name] } {
        dict set slew_limits $clock_name $limit
      }
    }
  }
  uplevel 1 [list ::measure_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# pins of the clock network, by clock
set network [dict create]
foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] } continue
  foreach clock [get_property $pin clocks] {
    dict lappend network [get_name $clock] $pin
  }
}

# Arrival of the clock's rising edge at a pin, late, from the source's edge; the
# pin's own transition may be either.
proc arrival_at { pin clock } {
  set head "([get_name $clock] ^) "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text \n] {
    if { [string first $head $line] != 0 } continue
    foreach { edge early late } [list r {*}[split [lindex $line 3] :] f {*}[split [lindex $line 5] :]] {
      if { [string is double -strict $late] } { return [expr { $late - $rise }] }
    }
  }
  return ""
}

# whether an instance is a macro: an SRAM or, at the top, a slice
proc is_macro { inst } {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

proc statistics { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list $low $high $mean]
}

set clocks {}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } { lappend clocks [get_name $clock] }
}
if { ![llength $clocks] } {
  result FAIL "no clock in $sdc"
}
foreach clock_name $clocks {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set pins [expr { [dict exists $network $clock_name] ? [dict get $network $clock_name] : {} }]

  # buffers and inverters of the tree
  set buffers 0
  foreach pin $pins {
    if { [get_property $pin direction] ne "output" } continue
    set cell [[$pin instance] liberty_cell]
    if { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } { incr buffers }
  }

  # registers, clock gates aside, and the macros' clock pins
  set registers {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [$pin instance]
    if { [is_macro $inst] } continue
    if { 1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }] } continue
    lappend registers $pin
  }
  set macros {}
  foreach pin $pins {
    if { [get_property $pin direction] eq "input" && [is_macro [$pin instance]] } { lappend macros $pin }
  }
  if { ![llength $registers] } {
    result FAIL "clock $clock_name clocks no register"
    continue
  }

  # arrivals at the registers and macros
  foreach group { registers macros } {
    set values($group) {}
    set missing 0
    foreach pin [set $group] {
      set time [arrival_at $pin $clock]
      if { $time eq "" } {
        incr missing
        continue
      }
      lappend values($group) $time
    }
    if { $missing } {
      result FAIL "clock $clock_name: $missing of [llength [set $group]] $group clock pins without an arrival"
    }
  }
  if { ![llength $values(registers)] } continue
  lassign [statistics $values(registers)] low high mean
  set skew [expr { $high - $low }]
  figure [format "clock %s, period %.1f ps: %d buffers and inverters in the tree" $clock_name $period $buffers]
  figure [format "clock %s: %d registers, arrival min %.1f max %.1f mean %.1f ps, skew %.1f ps, insertion %.1f ps" \
    $clock_name [llength $values(registers)] $low $high $mean $skew $high]
  if { [llength $values(macros)] } {
    lassign [statistics $values(macros)] macro_low macro_high macro_mean
    figure [format "clock %s: %d macro clock pins, arrival min %.1f max %.1f mean %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
      $clock_name [llength $values(macros)] $macro_low $macro_high $macro_mean [expr { $macro_low - $mean }] [expr { $macro_high - $mean }]]
  }

  # a built tree, and its skew in the functional mode
  if { $buffers == 0 || $high < 0.001 } {
    result FAIL "clock $clock_name has no tree: $buffers buffers, latest register arrival [format %.1f $high] ps"
    continue
  }
  set limit [expr { $SKEW_SHARE * $period }]
  set text [format "clock %s register skew %.1f ps in %s at %s" $clock_name $skew $mode $corner]
  if { $mode ne "func" } {
    result PASS "$text, not limited in this mode"
    continue
  }
  set text [format "%s, limit %.1f ps" $text $limit]
  if { $skew > $limit } {
    result FAIL $text
  } else {
    result PASS $text
  }
}

# The part that a pin of the clock network belongs to: a macro's clock pin, a buffer or
# inverter of the tree, another gate that passes the clock (clock gates, muxes), or a
# register's clock pin.
proc pin_kind { pin } {
  set inst [$pin instance]
  if { [is_macro $inst] } { return macro }
  set cell [$inst liberty_cell]
  if { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } { return buffer }
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if { [sta::is_clock $out] } { return gate }
  }
  return register
}

# slew at every pin of each clock's network against the constraints' clock-path limit
foreach clock_name $clocks {
  set pins [expr { [dict exists $network $clock_name] ? [dict get $network $clock_name] : {} }]
  if { ![dict exists $slew_limits $clock_name] } {
    result FAIL "clock $clock_name has no clock-path slew limit in $sdc"
    continue
  }
  set limit [dict get $slew_limits $clock_name]
  if { ![llength $pins] } {
    result FAIL "clock $clock_name has a clock-path slew limit of $limit ps but no network"
    continue
  }
  set count [dict create buffer 0 gate 0 register 0 macro 0]
  set worst [dict create buffer 0.0 gate 0.0 register 0.0 macro 0.0]
  set over {}
  set missing 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      incr missing
      if { $missing <= 10 } { figure "no slew at [get_full_name $pin]" }
      continue
    }
    set kind [pin_kind $pin]
    dict incr count $kind
    if { $slew > [dict get $worst $kind] } { dict set worst $kind $slew }
    if { $slew > $limit } { lappend over [list $slew $kind [get_full_name $pin]] }
  }
  if { $missing } {
    result FAIL "clock $clock_name: $missing of [llength $pins] clock network pins without a slew"
  }
  set parts {}
  foreach { kind label } { buffer "buffers and inverters" gate "clock gates and muxes" register "register clock pins" macro "macro clock pins" } {
    if { [dict get $count $kind] } {
      lappend parts [format "%s %d, worst %.1f ps" $label [dict get $count $kind] [dict get $worst $kind]]
    }
  }
  figure "clock $clock_name slew by part: [join $parts {; }]"
  set high [tcl::mathfunc::max {*}[dict values $worst]]
  set text [format "clock %s slew at most %.1f ps on %d clock network pins in %s at %s, limit %s ps" \
    $clock_name $high [expr { [llength $pins] - $missing }] $mode $corner $limit]
  if { [llength $over] } {
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
      lassign $item slew kind pin_name
      figure [format "slew %.1f ps, %.1f over, at %s (%s)" $slew [expr { $slew - $limit }] $pin_name $kind]
    }
    result FAIL "$text, [llength $over] pins over"
  } else {
    result PASS $text
  }
}

finish
