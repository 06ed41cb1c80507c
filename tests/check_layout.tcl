# Floorplan and scan targets of a placed level
#
# openroad -exit -no_splash tests/check_layout.tcl, with LAYOUT_BLOCK (vpf_slice or vpf_top),
# LAYOUT_DEF, for the slice LAYOUT_FLOORPLAN (its floorplan DEF) and for the top
# LAYOUT_BLOCK_LEF (the slice's abstract) in the environment. LAYOUT_SETTINGS may name
# another settings file than the level's own.

set block_name $::env(LAYOUT_BLOCK)
set def $::env(LAYOUT_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/def_area.tcl
set failures 0

proc fail { text } {
  global failures
  incr failures
  puts "check_layout: FAIL $text"
}

proc pass { text } {
  puts "check_layout: pass $text"
}

proc um { dbu } {
  expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if { $block_name eq "vpf_top" } {
  read_lef $::env(LAYOUT_BLOCK_LEF)
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set width [expr { $die_x1 - $die_x0 }]
set height [expr { $die_y1 - $die_y0 }]
puts "check_layout: $block_name die [format %.2f $width] x [format %.2f $height] um"

# targets of each level
if { $block_name eq "vpf_slice" } {
  set targets {
    chains 8
    macro fakeram_256x64
    macro_count 12
    utilization 0.63
    utilization_tolerance 0.01
    west { hs_* cfg_* sts_* scan_* clk rst_n test_mode }
    east { ch_* }
    north {}
    settings flow/vpf_slice/setup.tcl
    top_layer M5
  }
} else {
  set targets {
    chains 6
    macro vpf_slice
    macro_count 8
    utilization_min 0.0
    utilization_max 0.80
    west { host_* scan_* clk rst_n test_mode }
    east { ch_* }
    north { apb_* pclk presetn }
    settings flow/vpf_top/setup.tcl
    top_layer M7
  }
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in { CORE_SPACER } } continue
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] eq [dict get $targets macro] } {
    lappend macros $inst
  }
}

# The slice is held to its target at the floorplan, as the layout measure reads it, because
# placement's repair adds cells after it. The top's outline follows the slice column.
if { $block_name eq "vpf_slice" } {
  set target [dict get $targets utilization]
  set tolerance [dict get $targets utilization_tolerance]
  set floorplan $::env(LAYOUT_FLOORPLAN)
  if { [catch { read_def_summary $floorplan } summary] || [catch { areas_of [lindex $summary 0] } areas] } {
    fail "utilization of the floorplan not read: [expr { [info exists areas] ? $areas : $summary }]"
  } else {
    set utilization [expr { [used_area $areas] / [lindex $summary 1] }]
    set text "utilization of the floorplan [format %.4f $utilization] within $target +- $tolerance ($floorplan)"
    if { $utilization < $target - $tolerance - 1e-9 || $utilization > $target + $tolerance + 1e-9 } {
      fail $text
    } else {
      pass $text
    }
  }
} else {
  set utilization [expr { $used / $core_area }]
  set text "utilization [format %.3f $utilization] within [dict get $targets utilization_min] to [dict get $targets utilization_max]"
  if { $utilization < [dict get $targets utilization_min] || $utilization > [dict get $targets utilization_max] } {
    fail $text
  } else {
    pass $text
  }
}

# macros: count, placed, inside the die
if { [llength $macros] != [dict get $targets macro_count] } {
  fail "[llength $macros] [dict get $targets macro] macros, expected [dict get $targets macro_count]"
} else {
  pass "[llength $macros] [dict get $targets macro] macros"
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED PLACED COVER } } {
    fail "[$inst getName] is not placed"
  }
  if { [um [$box xMin]] < $die_x0 || [um [$box xMax]] > $die_x1 || [um [$box yMin]] < $die_y0 || [um [$box yMax]] > $die_y1 } {
    fail "[$inst getName] lies outside the die"
  }
}

# slice: SRAM rows along the north and south edges, banks facing each other
if { $block_name eq "vpf_slice" } {
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set at_edge [expr { abs([um [$box yMin]] - [um [$core yMin]]) < 1.0 || abs([um [$box yMax]] - [um [$core yMax]]) < 1.0 }]
    if { !$at_edge } {
      fail "$name is not in the north or south row"
      incr bad
    }
    set orient [$inst getOrient]
    if { [string match *u_bank0* $name] && $orient ni { MY R180 } } {
      fail "$name has orientation $orient: bank 0 must be mirrored, pins east"
      incr bad
    }
    if { [string match *u_bank1* $name] && $orient ni { R0 MX } } {
      fail "$name has orientation $orient: bank 1 must be unmirrored, pins west"
      incr bad
    }
  }
  if { !$bad } {
    pass "SRAMs in north and south rows, bank pairs facing each other"
  }
}

# top: slices in one column against the east edge, narrow channels, aspect
if { $block_name eq "vpf_top" } {
  set column [lsort -real -decreasing -index 1 [lmap inst $macros {
    set box [$inst getBBox]
    list $inst [um [$box yMin]] [um [$box yMax]] [um [$box xMax]]
  }]]
  set previous_bottom ""
  set index 0
  foreach entry $column {
    lassign $entry inst bottom top east
    if { [$inst getName] ne [format {g_channel\[%d\].u_slice} $index] } {
      fail "slice [$inst getName] is number $index from the north"
    }
    if { $die_x1 - $east > 5.0 } {
      fail "[$inst getName] ends [format %.1f [expr { $die_x1 - $east }]] um from the east edge"
    }
    if { $previous_bottom ne "" } {
      set channel [expr { $previous_bottom - $top }]
      if { $channel > 10.0 } {
        fail "channel of [format %.2f $channel] um above [$inst getName], limit 10"
      }
    }
    set previous_bottom $bottom
    incr index
  }
  set aspect [expr { $height / $width }]
  if { $aspect < 2.7 || $aspect > 3.3 } {
    fail "aspect [format %.2f $aspect], limit 2.7 to 3.3"
  } else {
    pass "slices in one column on the east edge, aspect [format %.2f $aspect]"
  }
}

# pin sides
proc edge_of { bterm } {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
  set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
  set gaps [list west [expr { $x - $die_x0 }] east [expr { $die_x1 - $x }] south [expr { $y - $die_y0 }] north [expr { $die_y1 - $y }]]
  set best west
  set least 1e9
  foreach { edge gap } $gaps {
    if { $gap < $least } {
      set least $gap
      set best $edge
    }
  }
  return $best
}

set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } continue
  set edge [edge_of $bterm]
  foreach side { west east north } {
    foreach pattern [dict get $targets $side] {
      if { [string match $pattern $name] && $edge ne $side } {
        fail "pin $name on the $edge edge, planned $side"
        incr wrong
      }
    }
  }
}
if { !$wrong } {
  pass "pins on their planned edges"
}

# top: host ports and the clock at the middle of the west edge
if { $block_name eq "vpf_top" } {
  set off_middle 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match host_* $name] && $name ne "clk" } continue
    set box [$bterm getBBox]
    set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 - $die_y0 }]
    if { $y < 0.35 * $height || $y > 0.65 * $height } {
      fail "pin $name at [format %.1f $y] um, outside the middle third of the west edge"
      incr off_middle
    }
  }
  if { !$off_middle } {
    pass "host ports and clk in the middle third of the west edge"
  }
}

# routing layers and, for the slice, utilization of the flow's settings
set settings_file [expr { [info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : [dict get $targets settings] }]
set settings [open $settings_file]
set text [read $settings]
close $settings
if { $block_name eq "vpf_slice" } {
  if { ![regexp {set flow\(utilization\) (\S+)} $text -> setting] || ![string is double -strict $setting] } {
    fail "flow settings $settings_file give no utilization"
  } elseif { $setting != [dict get $targets utilization] } {
    fail "flow settings $settings_file place at utilization $setting, target [dict get $targets utilization]"
  } else {
    pass "flow settings place at utilization $setting"
  }
}
if { ![regexp {set flow\(signal_layers\) \S+-(\S+)} $text -> highest] || $highest ne [dict get $targets top_layer] } {
  fail "flow settings route signals up to [expr { [info exists highest] ? $highest : {an unknown layer} }], planned [dict get $targets top_layer]"
} else {
  pass "signals routed up to $highest"
}

# scan chains: follow each from scan_in through SI to scan_out
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } { incr flops }
}
# whether a net reaches a port, through buffers and inverters
proc reaches_port { net port { depth 0 } } {
  foreach other [$net getBTerms] {
    if { [$other getName] eq $port } { return 1 }
  }
  if { $depth > 24 } { return 0 }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master] } continue
    set out [[$iterm getInst] findITerm Y]
    if { $out ne "NULL" && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr { $depth + 1 }]] } { return 1 }
  }
  return 0
}

# The next chain stage on a net, through the buffers and inverters that repair put in:
# a scan hop that shares a long data wire can pass a dozen repeaters.
proc next_stage { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    set mterm [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if { $mterm eq "SI" || ($mterm eq "D" && [string match DLL* $master]) } {
      return [$iterm getInst]
    }
  }
  if { $depth > 24 } { return "" }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master] } continue
    set out [[$iterm getInst] findITerm Y]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } continue
    set found [next_stage [$out getNet] [expr { $depth + 1 }]]
    if { $found ne "" } { return $found }
  }
  return ""
}

set lengths {}
for { set chain 0 } { $chain < [dict get $targets chains] } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while { $length <= $flops } {
    set next [next_stage $net]
    if { $next eq "" } {
      set ended [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    if { [string match SDFH* [[$next getMaster] getName]] } { incr length }
    set out [$next findITerm QN]
    if { $out eq "NULL" } { set out [$next findITerm Q] }
    set net [$out getNet]
    if { $net eq "NULL" } break
  }
  if { !$ended } {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops followed)"
  }
  lappend lengths $length
}
if { [llength $lengths] } {
  set total [tcl::mathop::+ {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if { $total != $flops } {
    fail "chains hold $total of $flops scan flip-flops"
  } elseif { $longest - $shortest > 2 } {
    fail "chains from $shortest to $longest flops, not balanced"
  } else {
    pass "[llength $lengths] chains of $shortest to $longest flops hold all $flops scan flip-flops"
  }
}

puts "check_layout: $block_name [expr { $failures ? "FAIL ($failures)" : "PASS" }]"
exit [expr { $failures ? 1 : 0 }]
