# Slice clock balance at the top

# the rising arrival of clk at a pin in ps, midway between early and late as the flat
# clock check reads it, or "" on a pin of another clock
proc flow_clock_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 1 [get_pins $pin] }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } { return [expr { ($early + $late) / 2.0 }] }
  if { [regexp {\((pclk) \^\)} $text] } { return "" }
  error "clock: no arrival at $pin: $text"
}

# the slice's mean insertion at SS to its registers that talk across its pins, measured
# on its routed layout when its views were written
proc flow_block_insertion { views block } {
  set file $views/${block}_SS.insertion
  if { ![file exists $file] } { error "clock: no $file" }
  set in [open $file]
  set insertion [string trim [read $in]]
  close $in
  return $insertion
}

# The top's registers that talk with a slice across its pins: the startpoints of its
# inputs and the endpoints of its outputs, clock, reset and test pins left out. Returns
# their clock pins' names.
proc flow_block_partners { inst } {
  set found [dict create]
  foreach pin [get_pins [$inst getName]/*] {
    if { [get_property $pin name] in { clk rst_n scan_en test_mode } } continue
    if { [get_property $pin direction] eq "input" } {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      if { [get_property $end is_port] } continue
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name==CLK"]
      if { [llength $clock] } { dict set found [get_full_name $clock] 1 }
    }
  }
  return [dict keys $found]
}

# the midpoint of the earliest and the latest arrival at a list of clock pins: a
# register there lies as close as it can to the farthest of them
proc flow_pins_midrange { pins scene } {
  set arrivals {}
  foreach pin $pins {
    set arrival [flow_clock_arrival $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  if { ![llength $arrivals] } { error "clock: no clock arrival at [llength $pins] pins" }
  set arrivals [lsort -real $arrivals]
  return [expr { ([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0 }]
}

# Each slice's target at SS: the midpoint of the arrivals at the top's registers across
# its pins, a dict by slice name; the partners are found once and kept in
# flow(partners). The flat clock check bounds the pair farthest apart.
proc flow_block_targets {} {
  global flow
  set targets [dict create]
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    if { ![info exists flow(partners,$name)] } { set flow(partners,$name) [flow_block_partners $inst] }
    dict set targets $name [flow_pins_midrange $flow(partners,$name) ss]
  }
  return $targets
}

# Delay a slice's clock by one more buffer between the buffer that drives its pin and
# the pin. Returns the new buffer.
proc flow_block_clock_delay { inst } {
  global flow
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set base clock_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set count 0
  while { [$block findInst ${base}_delay$count] ne "NULL" } { incr count }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(clock_buffer)] ${base}_delay$count]
  set net [odb::dbNet_create $block ${base}_delay${count}_clk]
  $net setSigType CLOCK
  set above [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr { $x - [dbu $flow(halo)] - 2 * [[$buffer getMaster] getWidth] }] [expr { $y + ($count + 1) * $height }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# take the last delay buffer out again
proc flow_block_clock_undelay { inst } {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set buffer [flow_driver_of [$pin getNet]]
  if { $buffer eq "" || ![string match *_delay* [$buffer getName]] } { error "clock: no delay buffer at [$inst getName]" }
  set net [$pin getNet]
  set above [[$buffer findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $pin connect $above
}

# how much later a slice's registers come than its target, at SS
proc flow_block_lateness { inst target } {
  global flow
  set pin [$inst getName]/clk
  set insertion [flow_block_insertion $flow(views) $flow(slice)]
  return [expr { [flow_clock_arrival $pin ss] + $insertion - $target }]
}

# the delay buffers before a slice's clk pin
proc flow_block_delays { inst } {
  set count 0
  set net [[$inst findITerm clk] getNet]
  while { 1 } {
    set driver [flow_driver_of $net]
    if { $driver eq "" || ![string match *_delay* [$driver getName]] } break
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# the nets at a delay buffer's pins
proc flow_delay_nets { buffer } {
  return [list [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
}

# Add delay buffers one at a time while each brings the slice closer to its target.
# Returns the lateness and appends the nets that changed to touched.
proc flow_block_add_delays { inst target correction late touched_name } {
  global flow
  upvar $touched_name touched
  while { $late < 0 && [flow_block_delays $inst] < $flow(clock_delays_max) } {
    set buffer [flow_block_clock_delay $inst]
    estimate_parasitics -placement
    set next [expr { [flow_block_lateness $inst $target] + $correction }]
    if { abs($next) >= abs($late) } {
      flow_block_clock_undelay $inst
      estimate_parasitics -placement
      break
    }
    lappend touched {*}[flow_delay_nets $buffer]
    puts [format "clock: %s %d delay buffers, registers %.1f ps after the top's across its pins at SS" \
      [$inst getName] [flow_block_delays $inst] $next]
    set late $next
  }
  return $late
}

# Balance each slice's clk pin to the top's registers across its pins (targets, a dict
# of their midpoints by slice). The tree builder gives each pin a leaf buffer of its own
# and counts the slice's insertion from its view, which brings the slice's registers up
# to 45 ps early. A late slice loses delay buffers and an early one gets delay buffers
# of the tree's kind between its leaf buffer and its pin, one at a time while each
# brings it closer. Lateness is timed on the parasitics at hand, plus each slice's
# correction (ps). Moving a pin up the tree instead hung it on far nets high in the
# tree, whose long wires slowed every register under them. Returns the names of the
# nets that changed.
proc flow_balance_block_clocks { targets corrections report_name } {
  global flow
  set touched {}
  set report [open [flow_report_file $report_name] w]
  puts $report "slice target delays lateness_before lateness_after"
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    set target [dict get $targets $name]
    set correction [expr { [dict exists $corrections $name] ? [dict get $corrections $name] : 0.0 }]
    set late [expr { [flow_block_lateness $inst $target] + $correction }]
    set before $late
    puts [format "clock: %s as it stands, %d delay buffers, registers %.1f ps after the top's across its pins at SS" \
      $name [flow_block_delays $inst] $late]

    # a late slice's delay buffers out, one at a time while that brings it closer
    while { $late > 0 && [flow_block_delays $inst] } {
      set nets [flow_delay_nets [flow_driver_of [[$inst findITerm clk] getNet]]]
      flow_block_clock_undelay $inst
      estimate_parasitics -placement
      set next [expr { [flow_block_lateness $inst $target] + $correction }]
      if { abs($next) >= abs($late) } {
        lappend touched {*}[flow_delay_nets [flow_block_clock_delay $inst]]
        estimate_parasitics -placement
        break
      }
      lappend touched {*}$nets
      puts [format "clock: %s %d delay buffers, registers %.1f ps after the top's across its pins at SS" $name [flow_block_delays $inst] $next]
      set late $next
    }
    set late [flow_block_add_delays $inst $target $correction $late touched]
    puts $report [format "%s %.1f %d %.1f %.1f" $name $target [flow_block_delays $inst] $before $late]
  }
  close $report
  return [lsort -unique $touched]
}

# On the routed layout: each slice's lateness against the top's registers across its
# pins from the extraction, and the estimate's error kept as its correction; where a
# slice is half a step or more off, its delay buffers change, the new ones placed among
# the routed cells, which stay where they are, and the nets whose pins changed are
# routed again. The clock stage times on estimated wires, which read the top's
# registers against the slices' pins up to 50 ps apart from the routed layout.
proc flow_balance_routed_clocks { top_layer report_name } {
  global flow
  extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
  flow_read_modes_again
  set targets [flow_block_targets]
  set extracted [dict create]
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    dict set extracted $name [flow_block_lateness $inst [dict get $targets $name]]
  }
  estimate_parasitics -placement
  set estimates [flow_block_targets]
  set corrections [dict create]
  set off 0
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    dict set corrections $name [expr { [dict get $extracted $name] - [flow_block_lateness $inst [dict get $estimates $name]] }]
    puts [format "clock: %s registers %.1f ps after the top's across its pins at SS, extracted" $name [dict get $extracted $name]]
    if { abs([dict get $extracted $name]) >= $flow(clock_level_step) / 2 } { set off 1 }
  }
  if { !$off } {
    puts "clock: every slice's registers within half a buffer level of the top's across its pins"
    return
  }
  global_route -start_incremental
  set standing [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  set nets [flow_balance_block_clocks $estimates $corrections $report_name]
  set locked {}
  foreach name $standing {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  set report [flow_report_file clock_routed_drc.rpt]
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report
  puts "clock: [llength $nets] clock nets routed again, [flow_route_violations $report] violations; see $report"
}
