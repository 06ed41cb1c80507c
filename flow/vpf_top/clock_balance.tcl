# Top clock trunk and slice balance

# A clock buffer of the tree's kind at a place in um, driven by a net; returns its
# output net, a clock net. The net's name differs from the buffer's: in a SPEF file
# that names both alike, the timer takes the net's nodes for the buffer's pins and
# drops the net's parasitics.
proc flow_clock_buffer_at { name x y input { master "" } } {
  global flow
  if { $master eq "" } { set master $flow(clock_buffer) }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# A run of the trunk from one place to another, west-east first, then north-south,
# with a buffer at every step um (flow(trunk_step) unless given) and one at its end;
# returns the net of the last buffer. Each new net takes the trunk's routing rule.
proc flow_trunk_run { name input x1 y1 x2 y2 { step "" } } {
  global flow
  if { $step eq "" } { set step $flow(trunk_step) }
  set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set net $input
  for { set i 1 } { $i <= $count } { incr i } {
    # the place a share of the way along the run
    set along [expr { $length * $i / $count }]
    if { $along <= abs($x2 - $x1) } {
      set x [expr { $x1 + ($x2 > $x1 ? $along : -$along) }]
      set y $y1
    } else {
      set x $x2
      set rest [expr { $along - abs($x2 - $x1) }]
      set y [expr { $y1 + ($y2 > $y1 ? $rest : -$rest) }]
    }
    set net [flow_clock_buffer_at ${name}_$i $x $y $net $flow(trunk_buffer)]
    assign_ndr -ndr $flow(trunk_rule) -net [$net getName]
  }
  return $net
}

# A run of the trunk of a given length from one place to another: where the way is
# shorter, it first goes on north or south past the end and comes back, so that the tap
# at its end is as far from the root as the slices' taps. It starts at a buffer of its
# own, and its buffers stand flow(detour_step) apart. Returns the net of the last buffer.
proc flow_trunk_detour { name input x1 y1 x2 y2 length } {
  global flow
  set input [flow_clock_buffer_at ${name}_lead $x1 $y1 $input $flow(trunk_buffer)]
  assign_ndr -ndr $flow(trunk_rule) -net [$input getName]
  set direct [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  if { $direct >= $length } { return [flow_trunk_run $name $input $x1 $y1 $x2 $y2 $flow(detour_step)] }
  set side [expr { $y2 >= $y1 ? 1 : -1 }]
  set turn [expr { $y1 + $side * (abs($y2 - $y1) + ($length - $direct) / 2.0) }]
  set net [flow_trunk_run ${name}_out $input $x1 $y1 $x1 $turn $flow(detour_step)]
  return [flow_trunk_run ${name}_back $net $x1 $turn $x2 $y2 $flow(detour_step)]
}

# A branch of the trunk from a place down to taps, a list of {name y}, sorted from south
# to north: a single tap gets a run to it, more are split into a southern and a
# northern half, each reached at the mean height of its taps, so that every tap is as
# far from the root as the others. With lead 1 each half starts at a buffer of its own
# at the branch point, driven by the input. Returns a dict of tap name to its net.
proc flow_trunk_branch { name input x y taps { lead 0 } } {
  global flow
  if { [llength $taps] == 1 } {
    lassign [lindex $taps 0] tap tap_y
    return [dict create $tap [flow_trunk_run $tap $input $x $y $flow(trunk_x) $tap_y]]
  }
  set half [expr { [llength $taps] / 2 }]
  set nets [dict create]
  foreach part [list [lrange $taps 0 [expr { $half - 1 }]] [lrange $taps $half end]] side { s n } {
    set sum 0.0
    foreach tap $part { set sum [expr { $sum + [lindex $tap 1] }] }
    set part_y [expr { $sum / [llength $part] }]
    set from $input
    if { $lead } {
      set from [flow_clock_buffer_at $name${side}_lead $x $y $input $flow(trunk_buffer)]
      assign_ndr -ndr $flow(trunk_rule) -net [$from getName]
    }
    if { [llength $part] == 1 } {
      set nets [dict merge $nets [flow_trunk_branch $name$side $from $x $y $part]]
    } else {
      set net [flow_trunk_run $name$side $from $x $y $flow(trunk_x) $part_y]
      set nets [dict merge $nets [flow_trunk_branch $name$side $net $flow(trunk_x) $part_y $part]]
    }
  }
  return $nets
}

# The pin on a root net that a clock pin hangs from, through clock gates and buffers
proc flow_clock_sink_on { iterm root } {
  while { [set net [$iterm getNet]] ne $root } {
    if { $net eq "NULL" } { return "" }
    set driver [flow_driver_of $net]
    if { $driver eq "" } { return "" }
    set iterm ""
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] && [[$term getMTerm] getName] in { CLK A } } { set iterm $term }
    }
    if { $iterm eq "" } { return "" }
  }
  return $iterm
}

# Move a list of pins from their net to another.
proc flow_move_pins { pins net } {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# The mean arrival at the flip-flops below a net, at a scene, or "" where none has one;
# with names given, a dict of register names, only at those.
proc flow_tap_mean { net scene { names {} } } {
  set sum 0.0
  set count 0
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] } {
        if { [dict size $names] && ![dict exists $names [$inst getName]] } continue
        set arrival [flow_clock_arrival [$inst getName]/CLK $scene]
        if { $arrival eq "" } continue
        set sum [expr { $sum + $arrival }]
        incr count
      } elseif { [regexp {^(BUF|ICG)} $master] } {
        set out [expr { [string match ICG* $master] ? "GCLK" : "Y" }]
        set below [[$inst findITerm $out] getNet]
        if { $below ne "NULL" } { lappend nets $below }
      }
    }
  }
  if { !$count } { return "" }
  return [expr { $sum / $count }]
}

# One more delay buffer between a tap's buffer and its local tree; returns it.
proc flow_tap_delay { tap } {
  global flow
  set block [ord::get_db_block]
  set output [$tap findITerm Y]
  set tree [$output getNet]
  set count 0
  while { [$block findInst [$tap getName]_delay$count] ne "NULL" } { incr count }
  set name [$tap getName]_delay$count
  $output disconnect
  set net [odb::dbNet_create $block ${name}_in]
  $net setSigType CLOCK
  $output connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(clock_buffer)] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  lassign [$tap getLocation] x y
  $buffer setLocation $x [expr { $y + ($count + 1) * [[$buffer getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# take a tap's last delay buffer out again
proc flow_tap_undelay { tap } {
  set output [$tap findITerm Y]
  set net [$output getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match *_delay* [[$iterm getInst] getName]] } { set buffer [$iterm getInst] }
  }
  if { $buffer eq "" } { error "clock: no delay buffer below [$tap getName]" }
  set tree [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  $output disconnect
  odb::dbNet_destroy $net
  $output connect $tree
}

# Delay each local tree at its root buffer, one buffer at a time while each brings the
# mean arrival at SS at its flip-flops closer to the target (ps); members, a dict by
# root buffer name, names the registers to measure where not all (a dict of names).
# Returns a dict of root buffer name to lateness against the target.
proc flow_balance_taps { roots target members { corrections {} } { touched_name "" } } {
  global flow
  if { $touched_name ne "" } { upvar $touched_name touched }
  set lateness [dict create]
  foreach root $roots {
    set name [$root getName]
    set names [expr { [dict exists $members $name] ? [dict get $members $name] : {} }]
    set correction [expr { [dict exists $corrections $name] ? [dict get $corrections $name] : 0.0 }]
    set mean [flow_tap_mean [[$root findITerm Y] getNet] ss $names]
    if { $mean eq "" } continue
    set late [expr { $mean + $correction - $target }]
    while { $late < -$flow(clock_level_step) / 2.0 } {
      set buffer [flow_tap_delay $root]
      estimate_parasitics -placement
      set next [expr { [flow_tap_mean [[$root findITerm Y] getNet] ss $names] + $correction - $target }]
      if { abs($next) >= abs($late) } {
        flow_tap_undelay $root
        estimate_parasitics -placement
        break
      }
      lappend touched {*}[flow_delay_nets $buffer]
      set late $next
    }

    # finer by the flavour of its delay buffers, one at a time while each helps
    foreach buffer [flow_tap_delay_buffers $root] {
      if { abs($late) <= 2.0 } break
      set old [$buffer getMaster]
      set new [expr { $late > 0 ? [flow_faster_master [$old getName]] : [flow_slower_master [$old getName]] }]
      if { $new eq "" } continue
      $buffer swapMaster $new
      set next [expr { [flow_tap_mean [[$root findITerm Y] getNet] ss $names] + $correction - $target }]
      if { abs($next) >= abs($late) } {
        $buffer swapMaster $old
        continue
      }
      set late $next
    }
    puts [format "clock: %s, %d delay buffers, flip-flops %.1f ps late against the target at SS" $name [flow_tap_delays $root] $late]
    dict set lateness $name $late
  }
  return $lateness
}

# the local trees' root buffers
proc flow_tap_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_tap_*_local [$inst getName]] } { lappend roots $inst }
  }
  if { ![llength $roots] } { error "clock: no local tree root" }
  return $roots
}

# The registers whose mean sets each local tree: below each slice's tap the top's
# registers across its pins, below the host tap the host ports' registers, which the
# port budgets count from the mean arrival; a dict of root buffer name to a dict of
# register names. Balanced on all its flip-flops, the host tap put the host ports'
# registers 45 ps before the top's mean in flat timing.
proc flow_tap_members {} {
  global flow
  set block [ord::get_db_block]
  set members [dict create]
  set names [dict create]
  foreach inst [flow_port_registers { host_* } $flow(port_fence_gates) $flow(scan_exclude)] { dict set names [$inst getName] 1 }
  dict set members clock_tap_host_local $names
  foreach inst [flow_insts_of $flow(slice)] {
    if { ![info exists flow(partners,[$inst getName])] } { set flow(partners,[$inst getName]) [flow_block_partners $inst] }
    set names [dict create]
    foreach pin [concat {*}[dict values $flow(partners,[$inst getName])]] {
      dict set names [[$block findInst [regsub {/CLK$} $pin {}]] getName] 1
    }
    dict set members [flow_tap_name $inst]_local $names
  }
  return $members
}

# the name of a slice's tap
proc flow_tap_name { inst } {
  return clock_tap_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
}

# the delay buffers below a local tree's root buffer, from the root down
proc flow_tap_delay_buffers { root } {
  set buffers {}
  set net [[$root findITerm Y] getNet]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match *_delay* [[$iterm getInst] getName]] } { set next [$iterm getInst] }
    }
    if { $next eq "" } break
    lappend buffers $next
    set net [[$next findITerm Y] getNet]
  }
  return $buffers
}

# the number of delay buffers below a local tree's root buffer
proc flow_tap_delays { root } {
  return [llength [flow_tap_delay_buffers $root]]
}

# the rising arrival of clk at a pin in ps, midway between early and late as the flat
# clock check reads it, or "" on a pin of another clock
proc flow_clock_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 1 [get_pins $pin] }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } { return [expr { ($early + $late) / 2.0 }] }
  if { [regexp {\((pclk) \^\)} $text] } { return "" }
  error "clock: no arrival at $pin: $text"
}

# The slice's clock arrival from its clk pin at SS at the registers behind each pin,
# measured on its routed layout when its views were written: a dict of pin to
# {earliest latest}
proc flow_block_insertion { views block } {
  set file $views/${block}_SS.insertion
  if { ![file exists $file] } { error "clock: no $file" }
  set insertion [dict create]
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [string match #* $line] || [string trim $line] eq "" } continue
    lassign $line pin earliest latest
    dict set insertion $pin [list $earliest $latest]
  }
  close $in
  return $insertion
}

# The top's registers that talk with a slice across each of its pins: the startpoints
# of an input and the endpoints of an output, clock, reset and test pins left out, and
# pins that only meet ports. Returns a dict of the slice's pin name to those registers'
# clock pins.
proc flow_block_partners { inst } {
  set found [dict create]
  foreach pin [get_pins [$inst getName]/*] {
    set name [get_property $pin name]
    if { $name in { clk rst_n scan_en test_mode } } continue
    set clocks {}
    foreach clock [flow_pin_registers $pin 0] { lappend clocks [get_full_name $clock] }
    if { [llength $clocks] } { dict set found $name [lsort -unique $clocks] }
  }
  return $found
}

# The earliest and latest arrival at a list of clock pins
proc flow_pins_range { pins scene } {
  set arrivals {}
  foreach pin $pins {
    set arrival [flow_clock_arrival $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  if { ![llength $arrivals] } { error "clock: no clock arrival at [llength $pins] pins" }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# the mean arrival at the top's own flip-flops
proc flow_register_mean { scene } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } continue
    set arrival [flow_clock_arrival [$inst getName]/CLK $scene]
    if { $arrival eq "" } continue
    set sum [expr { $sum + $arrival }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Each slice's offset at SS, a dict by slice name: its lateness is its clk pin's arrival
# plus the offset. Across each pin, the slice's registers behind it (the pin's arrival
# plus their insertion) and the top's registers beyond it stand apart by a range of
# amounts, and the union of these ranges bounds the pair farthest apart across the
# slice's pins. The slice's registers as a whole should come with the top's, whose mean
# the port budgets of the flat design count from, as far as that keeps every pair
# within flow(clock_pair_bound); where no arrival does, the union is centred on zero.
# The predicted pair farthest apart is kept in flow(pair,NAME), the partners in
# flow(partners,NAME).
proc flow_block_offsets {} {
  global flow
  set insertion [flow_block_insertion $flow(views) $flow(slice)]
  if { ![dict exists $insertion *] } { error "clock: the slice's views give no mean insertion" }
  set mean_insertion [lindex [dict get $insertion *] 0]
  set top_mean [flow_register_mean ss]
  set bound $flow(clock_pair_bound)
  set offsets [dict create]
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    if { ![info exists flow(partners,$name)] } { set flow(partners,$name) [flow_block_partners $inst] }
    set low ""
    set high ""
    dict for {pin clocks} $flow(partners,$name) {
      if { ![dict exists $insertion $pin] } continue
      lassign [dict get $insertion $pin] earliest latest
      lassign [flow_pins_range $clocks ss] first last
      set apart_low [expr { $earliest - $last }]
      set apart_high [expr { $latest - $first }]
      if { $low eq "" || $apart_low < $low } { set low $apart_low }
      if { $high eq "" || $apart_high > $high } { set high $apart_high }
    }
    if { $low eq "" } { error "clock: no pin of $name meets a register of the top" }
    # the pin arrival wanted: with the top's mean, held within the pair bound
    set wanted [expr { $top_mean - $mean_insertion }]
    set earliest [expr { -$bound - $low }]
    set latest [expr { $bound - $high }]
    if { $earliest > $latest } {
      set wanted [expr { -($low + $high) / 2.0 }]
    } elseif { $wanted < $earliest } {
      set wanted $earliest
    } elseif { $wanted > $latest } {
      set wanted $latest
    }
    dict set offsets $name [expr { -$wanted }]
    set flow(pair,$name) [expr { max($wanted + $high, -($wanted + $low)) }]
  }
  return $offsets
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

# how much later a slice comes than its balance, at SS: its clk pin's arrival plus its
# offset
proc flow_block_lateness { inst offset } {
  return [expr { [flow_clock_arrival [$inst getName]/clk ss] + $offset }]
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

# Add delay buffers one at a time while each brings the slice closer to its balance.
# Returns the lateness and appends the nets that changed to touched.
proc flow_block_add_delays { inst offset correction late touched_name } {
  global flow
  upvar $touched_name touched
  while { $late < -$flow(clock_level_step) / 2.0 && [flow_block_delays $inst] < $flow(clock_delays_max) } {
    set buffer [flow_block_clock_delay $inst]
    estimate_parasitics -placement
    set next [expr { [flow_block_lateness $inst $offset] + $correction }]
    if { abs($next) >= abs($late) } {
      flow_block_clock_undelay $inst
      estimate_parasitics -placement
      break
    }
    lappend touched {*}[flow_delay_nets $buffer]
    puts [format "clock: %s %d delay buffers, %.1f ps late against the top's registers across its pins at SS" \
      [$inst getName] [flow_block_delays $inst] $next]
    set late $next
  }
  return $late
}

# The clock buffers that serve a slice alone: its delay buffers and the buffer above
# them while that drives nothing else
proc flow_block_own_clock_buffers { inst } {
  set buffers {}
  set net [[$inst findITerm clk] getNet]
  while { 1 } {
    set driver [flow_driver_of $net]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } break
    if { [llength [$net getITerms]] != 2 } break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# Tune a slice's balance finer than a delay buffer: a buffer that serves the slice
# alone takes the next faster flavour while the slice is late, or the next slower one
# while it is early, one buffer at a time while each brings it closer. Returns the
# lateness.
proc flow_block_tune_flavours { inst offset correction late } {
  set tried [dict create]
  while { abs($late) > 2.0 } {
    set done 1
    foreach buffer [flow_block_own_clock_buffers $inst] {
      set name [$buffer getName]
      if { [dict exists $tried $name] } continue
      dict set tried $name 1
      set old [$buffer getMaster]
      set new [expr { $late > 0 ? [flow_faster_master [$old getName]] : [flow_slower_master [$old getName]] }]
      if { $new eq "" } continue
      $buffer swapMaster $new
      set next [expr { [flow_block_lateness $inst $offset] + $correction }]
      if { abs($next) >= abs($late) } {
        $buffer swapMaster $old
        continue
      }
      puts [format "clock: %s %s to %s, %.1f ps late against the top's registers across its pins at SS" \
        [$inst getName] $name [$new getName] $next]
      set late $next
      set done 0
      break
    }
    if { $done } break
  }
  return $late
}

# Balance each slice's clk pin to the top's registers across its pins (offsets, a dict
# by slice, of flow_block_offsets). The tree builder gives each pin a leaf buffer of its own
# and counts the slice's insertion from its view, which brings the slice's registers up
# to 45 ps early. A late slice loses delay buffers and an early one gets delay buffers
# of the tree's kind between its leaf buffer and its pin, one at a time while each
# brings it closer; the flavours of the buffers that serve it alone then tune it finer.
# Lateness is timed on the parasitics at hand, plus each slice's
# correction (ps). Moving a pin up the tree instead hung it on far nets high in the
# tree, whose long wires slowed every register under them. Returns the names of the
# nets that changed.
proc flow_balance_block_clocks { offsets corrections report_name } {
  global flow
  set touched {}
  set report [open [flow_report_file $report_name] w]
  puts $report "slice offset delays lateness_before lateness_after least_pair"
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    set offset [dict get $offsets $name]
    set correction [expr { [dict exists $corrections $name] ? [dict get $corrections $name] : 0.0 }]
    set late [expr { [flow_block_lateness $inst $offset] + $correction }]
    set before $late
    puts [format "clock: %s as it stands, %d delay buffers, %.1f ps late against the top's registers across its pins at SS" \
      $name [flow_block_delays $inst] $late]

    # a late slice's delay buffers out, one at a time while that brings it closer
    while { $late > $flow(clock_level_step) / 2.0 && [flow_block_delays $inst] } {
      set nets [flow_delay_nets [flow_driver_of [[$inst findITerm clk] getNet]]]
      flow_block_clock_undelay $inst
      estimate_parasitics -placement
      set next [expr { [flow_block_lateness $inst $offset] + $correction }]
      if { abs($next) >= abs($late) } {
        lappend touched {*}[flow_delay_nets [flow_block_clock_delay $inst]]
        estimate_parasitics -placement
        break
      }
      lappend touched {*}$nets
      puts [format "clock: %s %d delay buffers, %.1f ps late against the top's registers across its pins at SS" $name [flow_block_delays $inst] $next]
      set late $next
    }
    set late [flow_block_add_delays $inst $offset $correction $late touched]
    set late [flow_block_tune_flavours $inst $offset $correction $late]
    puts $report [format "%s %.1f %d %.1f %.1f %.1f" $name $offset [flow_block_delays $inst] $before $late $flow(pair,$name)]
  }
  close $report
  return [lsort -unique $touched]
}

# On the routed layout: each local tree's mean arrival (at the top's registers across
# its slice's pins, under a slice's tap) and each slice's lateness against the top's
# registers across its pins from the extraction, and the estimate's error kept as
# their correction; the balance is then tuned again: delay buffers change where a slice is half a step or
# more off, the new ones placed among the routed cells, which stay where they are, and
# the nets whose pins changed routed again; flavours change without new wires. The
# clock stage times on estimated wires, which read the top's registers against the
# slices' pins up to 50 ps apart from the routed layout.
proc flow_balance_routed_clocks { top_layer report_name } {
  global flow
  extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
  flow_read_modes_again
  set offsets [flow_block_offsets]
  set extracted [dict create]
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    dict set extracted $name [flow_block_lateness $inst [dict get $offsets $name]]
  }
  set roots [flow_tap_roots]
  set members [flow_tap_members]
  set tap_extracted [dict create]
  foreach root $roots {
    set name [$root getName]
    set names [expr { [dict exists $members $name] ? [dict get $members $name] : {} }]
    dict set tap_extracted $name [flow_tap_mean [[$root findITerm Y] getNet] ss $names]
  }
  estimate_parasitics -placement
  set estimates [flow_block_offsets]
  set corrections [dict create]
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    dict set corrections $name [expr { [dict get $extracted $name] - [flow_block_lateness $inst [dict get $estimates $name]] }]
    puts [format "clock: %s %.1f ps late against the top's registers across its pins at SS, extracted" $name [dict get $extracted $name]]
  }
  set tap_corrections [dict create]
  foreach root $roots {
    set name [$root getName]
    set names [expr { [dict exists $members $name] ? [dict get $members $name] : {} }]
    dict set tap_corrections $name [expr { [dict get $tap_extracted $name] - [flow_tap_mean [[$root findITerm Y] getNet] ss $names] }]
    puts [format "clock: %s, flip-flops at %.1f ps at SS, extracted" $name [dict get $tap_extracted $name]]
  }
  global_route -start_incremental
  set standing [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]

  # The local trees first, to the latest, then the slices to their trees; the
  # slices' corrections stand, as a tree's delay buffer moves its estimate and its
  # extraction alike.
  set nets {}
  flow_balance_taps $roots [tcl::mathfunc::max {*}[dict values $tap_extracted]] $members $tap_corrections nets
  set estimates [flow_block_offsets]
  lappend nets {*}[flow_balance_block_clocks $estimates $corrections $report_name]
  set nets [lsort -unique $nets]
  if { ![llength $nets] } {
    global_route -end_incremental -allow_congestion
    puts "clock: no clock net changed on the routed layout"
    return
  }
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

# the clock nets from a pin up to the clock port, through buffers and clock gates
proc flow_clock_nets_above { iterm } {
  set nets {}
  while { [set net [$iterm getNet]] ne "NULL" } {
    lappend nets $net
    if { [llength [$net getBTerms]] } break
    set driver [flow_driver_of $net]
    if { $driver eq "" } break
    set iterm ""
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] && [[$term getMTerm] getName] in { CLK A } } { set iterm $term }
    }
    if { $iterm eq "" } break
  }
  return $nets
}

# The share of the clock path at SS that a slice's registers and the top's registers
# across its pins hold in common: for each of the top's registers, the arrival where
# its path leaves the slice's over its own arrival. Returns the least and the mean.
proc flow_common_share { inst } {
  global flow
  set slice_nets [dict create]
  foreach net [flow_clock_nets_above [$inst findITerm clk]] { dict set slice_nets $net 1 }
  set block [ord::get_db_block]
  set shares {}
  foreach pin [lsort -unique [concat {*}[dict values $flow(partners,[$inst getName])]]] {
    set register [$block findInst [regsub {/CLK$} $pin {}]]
    set arrival [flow_clock_arrival $pin ss]
    if { $register eq "NULL" || $arrival eq "" } continue
    foreach net [flow_clock_nets_above [$register findITerm CLK]] {
      if { ![dict exists $slice_nets $net] } continue
      set driver [flow_driver_of $net]
      set common [expr { $driver eq "" ? 0.0 : [flow_clock_arrival [$driver getName]/[expr { [string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y" }] ss] }]
      lappend shares [expr { $common / $arrival }]
      break
    }
  }
  if { ![llength $shares] } { error "clock: no clock path in common with [$inst getName]" }
  return [list [tcl::mathfunc::min {*}$shares] [expr { [tcl::mathop::+ {*}$shares] / [llength $shares] }]]
}
