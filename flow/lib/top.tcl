# Levels above hardened blocks: views, pins, fences, scan over two clocks

# LEF abstracts of the blocks in flow(blocks)
proc flow_read_block_lefs {} {
  global flow
  foreach block $flow(blocks) { read_lef $flow(views)/$block.lef }
}

# the blocks' Liberty views of the session's corner
proc flow_read_block_libs {} {
  global flow
  foreach block $flow(blocks) { read_liberty $flow(views)/${block}_$flow(corner).lib }
}

# resistance of the layers that the platform's values leave out
proc flow_set_upper_rc {} {
  global flow
  foreach { layer resistance } $flow(upper_rc) { set_layer_rc -layer $layer -resistance $resistance }
}

# open the database of a stage, with the blocks' views
proc flow_load_with_blocks { stage } {
  global flow
  puts "flow: $flow(block) from $stage"
  flow_read_libs
  flow_read_block_libs
  read_db $flow(dir)/$stage.odb
  flow_read_constraints
  flow_set_layers
  flow_set_upper_rc
}

# Put each port that a pin of the instance reads or drives on an edge of the die,
# level with that pin, so that the wire between them runs straight.
proc flow_pins_level_with { inst patterns edge layer } {
  set die [[ord::get_db_block] getDieArea]
  set x [um [expr { $edge eq "left" ? [$die xMin] : [$die xMax] }]]
  set placed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } continue
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if { ![flow_matches_any $name $patterns] } continue
      set box [$iterm getBBox]
      place_pin -pin_name $name -layer $layer -location [list $x [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]] -force_to_die_boundary
      incr placed
    }
  }
  if { !$placed } { error "no port of $patterns joins [$inst getName]" }
  return $placed
}

# port that a clock pin hangs from, through clock gates and buffers
proc flow_clock_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] } { return [[lindex $ports 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { set driver [$term getInst] }
    }
    if { $driver eq "" } break
    set inputs {}
    set clocks {}
    foreach term [$driver getITerms] {
      if { ![$term isInputSignal] } continue
      lappend inputs [$term getNet]
      if { [[$term getMTerm] getSigType] eq "CLOCK" } { lappend clocks [$term getNet] }
    }
    if { [llength $clocks] == 1 } {
      set net [lindex $clocks 0]
    } elseif { [llength $inputs] == 1 } {
      set net [lindex $inputs 0]
    } else {
      break
    }
  }
  error "scan: no clock port above [[$iterm getInst] getName]"
}

# Stitch the scan flip-flops into chains by place. The flops are cut by height into
# as many bands as chains, in equal numbers, chain 0 in the north. Each chain runs
# east along the lower half of its band and back west along the upper half, between
# its ports, which the floorplan placed in the committed pin order. The clock with the most flops of the band holds both
# ends of the chain, and the flops of any other clock follow one another at the turn.
# A lockup latch joins each change of clock: it is clocked by the flops before it and
# open while their clock is low, so the next flop takes their value half a period
# later whatever the skew between the clocks. SDFH has only QN, so each stage
# inverts the shifted value.
proc flow_scan_stitch_bands { chains scan_in scan_out lockup } {
  set block [ord::get_db_block]
  set latch [[ord::get_db] findMaster $lockup]
  set flops [lsort -real -decreasing -index 2 [flow_scan_flops]]
  set total [llength $flops]
  if { $total < 4 * $chains } { error "scan: $total flops for $chains chains" }
  set report [open [flow_report_file scan_chains.rpt] w]
  puts $report "chain length clocks lockups first last"
  set start 0
  set latches 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set end [expr { ($chain + 1) * $total / $chains }]
    set band [lrange $flops $start [expr { $end - 1 }]]
    set start $end

    # runs of one clock: east along the lower half, back west along the upper half
    set domains [dict create]
    foreach flop $band {
      dict lappend domains [flow_clock_source [[lindex $flop 0] findITerm CLK]] $flop
    }
    set sizes [lmap clock [dict keys $domains] { list $clock [llength [dict get $domains $clock]] }]
    set clocks [lmap size [lsort -integer -decreasing -index 1 $sizes] { lindex $size 0 }]
    set runs {}
    foreach clock $clocks {
      set members [lsort -real -index 2 [dict get $domains $clock]]
      set half [expr { [llength $members] / 2 }]
      lappend runs [lsort -real -index 1 [lrange $members 0 [expr { $half - 1 }]]] \
        [lsort -real -decreasing -index 1 [lrange $members $half end]]
    }
    set order [concat [list [lindex $runs 0]] [lrange $runs 2 end] [list [lindex $runs 1]]]
    set order [lmap run $order { if { [llength $run] } { set run } else continue }]

    # scan_in, each QN to the next SI with a latch at each change of clock, scan_out
    set previous [flow_port_net [format $scan_in $chain]]
    set last ""
    set before $latches
    foreach members $order {
      if { $last ne "" && [flow_clock_source [[lindex $last 0] findITerm CLK]] ne [flow_clock_source [[lindex $members 0 0] findITerm CLK]] } {
        set inst [odb::dbInst_create $block $latch "scan_lockup_${chain}_[incr latches]"]
        [$inst findITerm D] connect $previous
        [$inst findITerm CLK] connect [[[lindex $last 0] findITerm CLK] getNet]
        set previous [odb::dbNet_create $block [$inst getName]_q]
        [$inst findITerm Q] connect $previous
        $inst setLocation [dbu [lindex $last 1]] [dbu [lindex $last 2]]
        $inst setPlacementStatus PLACED
      }
      foreach flop $members {
        set previous [flow_scan_append [lindex $flop 0] $previous $chain]
        set last $flop
      }
    }
    flow_scan_drive_port [format $scan_out $chain] $previous
    set first [lindex $order 0 0 0]
    puts $report "$chain [llength $band] [join $clocks ,] [expr { $latches - $before }] [$first getName] [[lindex $last 0] getName]"
  }
  close $report
  puts "scan: stitched $total flops into $chains chains with $latches lockup latches"
}

# instances of no fence whose names fit the patterns
proc flow_insts_named { patterns } {
  set found {}
  set used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getGroup] ne "NULL" } continue
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict set used $pattern 1
        set match 1
      }
    }
    if { $match } { lappend found $inst }
  }

  # A pattern that matches nothing is an error even when the others match: a renamed
  # register would otherwise leave its fence and be placed anywhere.
  set dead {}
  foreach pattern $patterns {
    if { ![dict exists $used $pattern] } { lappend dead $pattern }
  }
  if { [llength $dead] } { error "no instance outside a fence matches [join $dead {, }]" }
  return $found
}

# area of the instances in um2
proc flow_area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}

# Fence the instances into a box: they stay inside it, others may join them there.
proc flow_fence { name insts x1 y1 x2 y2 } {
  if { ![llength $insts] } { error "fence $name holds no instance" }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "fence: %s, %d cells in %.1f x %.1f um" $name [llength $insts] [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
}
