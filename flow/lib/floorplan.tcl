# Floorplan procedures

proc flow_insts_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } { lappend found $inst }
  }
  return $found
}

# area of the netlist's standard cells and macros in um2
proc flow_netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}

proc flow_snap { value step } {
  return [expr { round(ceil($value / $step - 1e-9)) * $step }]
}

# Place a row of macro pairs eastwards from x. In each pair the first macro is
# mirrored (MY) with its pins east and the second unmirrored with its pins west, so
# that they face each other across the channel.
proc flow_place_pair_row { pairs x y channel gap } {
  foreach pair $pairs {
    lassign $pair west east
    set width [um [[$west getMaster] getWidth]]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr { $x + $width + $channel }] $y] -orientation R0
    set x [expr { $x + 2 * $width + $channel + $gap }]
  }
  return $x
}

# ports whose names fit the patterns, bus bits in index order
proc flow_ports { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![flow_matches_any $name $patterns] } continue
    if { ![regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
      set base $name
      set index 0
    }
    lappend found [list $base $index $name]
  }
  return [lmap port [lsort -index 0 [lsort -integer -index 1 $found]] { lindex $port 2 }]
}

# keep a group of ports together, in order, on a stretch of an edge
proc flow_pin_group { patterns edge from to } {
  set names [flow_ports $patterns]
  if { ![llength $names] } { error "no port fits $patterns" }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $from]-[format %.3f $to] -group -order
  return [llength $names]
}

# Rows under 14 um beside a macro get no tap from tapcell; give each row piece
# that has none a tap at its west end and then one every distance.
proc flow_tap_bare_rows { master distance } {
  set block [ord::get_db_block]
  set tap [[ord::get_db] findMaster $master]
  set taps {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] eq $tap } { lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
  }
  set covered [dict create]
  foreach { y x } $taps { dict lappend covered $y $x }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set have 0
    if { [dict exists $covered $y] } {
      foreach x [dict get $covered $y] {
        if { $x >= [$box xMin] && $x < [$box xMax] } { set have 1 }
      }
    }
    if { $have } continue
    set step [dbu $distance]
    for { set x [$box xMin] } { $x + [$tap getWidth] <= [$box xMax] } { incr x $step } {
      set inst [odb::dbInst_create $block $tap "TAP_bare_[incr added]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
    }
  }
  puts "taps: added $added in row pieces that tapcell left bare"
  return $added
}

# A port's cell: the one gate on the port's net, within flow(port_distance) of the
# pin. An input drives one buffer; an output is driven by a buffer of at least x2 or
# by a register. Returns "" or why the port fails.
proc flow_port_cell_fault { bterm } {
  global flow
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set input [expr { [$bterm getIoType] eq "INPUT" }]
  if { $input && ![llength $iterms] } { return "" }
  if { [llength $iterms] != 1 } { return "[llength $iterms] cells on the net" }
  set iterm [lindex $iterms 0]
  set master [[[$iterm getInst] getMaster] getName]
  if { $input } {
    if { ![regexp {^BUF} $master] } { return "input meets $master" }
  } elseif { ![regexp {^BUFx(\d+)} $master -> drive] || $drive < 2 } {
    if { ![regexp {^SDFH} $master] } { return "output driven by $master" }
  }
  lassign [$iterm getAvgXY] found x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distance [um [expr { abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) }]]
  if { $distance > $flow(port_distance) } { return [format "%s %.1f um from the pin" $master $distance] }
  return ""
}

# Signal ports, clocks aside, whose cell breaks the rule above
proc flow_bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [llength [get_clocks -quiet [$bterm getName]]] } continue
    set fault [flow_port_cell_fault $bterm]
    if { $fault ne "" } { lappend bare [list [$bterm getName] $fault] }
  }
  return $bare
}

# Stop when a port has lost its cell: repairs must leave the port nets alone. After
# detailed routing the layout is kept and the project's pin check judges it.
proc flow_check_port_cells { stage { fatal 1 } } {
  set bare [flow_bare_ports]
  foreach port [lrange $bare 0 19] { puts "ports: [lindex $port 0]: [lindex $port 1]" }
  set message "ports: [llength $bare] ports without their cell beside the pin at $stage"
  if { [llength $bare] && $fatal } { error $message }
  if { [llength $bare] } {
    puts $message
    return
  }
  puts "ports: every port has its cell beside the pin at $stage"
}

# Give every signal port but the clocks a buffer beside its pin, fixed there, and keep
# the repairs off it and off the net to the pin. An input drives a small buffer; an
# output is driven by a stronger one, since it carries the wire beyond the pin.
proc flow_port_buffers { input_cell output_cell } {
  global flow
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [llength [get_clocks -quiet [$bterm getName]]] } continue
    set name [$bterm getName]
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set buffer port_[regsub -all {[^A-Za-z0-9_]} $name _]
    if { $input && ![llength [$net getITerms]] } continue
    if { $input } {
      insert_buffer -net [$net getName] -buffer_cell $input_cell -buffer_name $buffer -net_name ${buffer}_net
    } else {
      set driver_net [odb::dbNet_create $block ${buffer}_net]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $output_cell] $buffer]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $driver_net
      }
      [$inst findITerm A] connect $driver_net
      [$inst findITerm Y] connect $net
    }
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]

    # beside the pin, on the row that holds it
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr { [$box xMin] <= [$die xMin] ? [$die xMin] : [$die xMax] - $width }]
    if { [$box yMax] >= [$die yMax] } {
      set x [expr { min(max([$box xMin] - $width / 2, [$die xMin]), [$die xMax] - $width) }]
      set y [expr { [$die yMax] - [[$inst getMaster] getHeight] }]
    } else {
      set y [expr { ([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2 }]
    }
    $inst setLocation $x [expr { max($y, [$die yMin]) }]
    $inst setPlacementStatus PLACED
    incr count
  }
  detailed_placement
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [llength [get_clocks -quiet [$bterm getName]]] } continue
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
      [$iterm getInst] setDoNotTouch 1
    }
    $net setDoNotTouch 1
  }
  puts "ports: $count buffers beside their pins, fixed"
  flow_check_port_cells placement
  return $count
}

# The port registers of the ports that fit the patterns: the flip-flops that an input's
# buffer reaches through at most depth gates (a skid buffer's mux, a load enable), and
# those that feed an output's buffer through at most depth gates (the reset gate of a
# ready or valid). Synchronizer stages that fit the exclude patterns serve both edges
# and stay out.
proc flow_port_registers { patterns depth exclude } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![flow_matches_any [$bterm getName] $patterns] } continue
    set net [$bterm getNet]
    if { $net eq "NULL" } continue
    foreach port_iterm [$net getITerms] {
      set buffer [$port_iterm getInst]
      if { [$bterm getIoType] eq "INPUT" } {
        set nets [list [[$buffer findITerm Y] getNet]]
        set forward 1
      } else {
        set nets [list [[$buffer findITerm A] getNet]]
        set forward 0
      }
      for { set level 0 } { $level <= $depth && [llength $nets] } { incr level } {
        set next {}
        foreach net $nets {
          foreach inst [flow_net_neighbours $net $forward] {
            if { [flow_matches_any [$inst getName] $exclude] } continue
            set master [$inst getMaster]
            if { [$master isBlock] } continue
            if { [string match SDFH* [$master getName]] } {
              lappend found $inst
              continue
            }
            foreach iterm [$inst getITerms] {
              if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } continue
              if { ($forward && [$iterm isOutputSignal]) || (!$forward && [$iterm isInputSignal]) } { lappend next [$iterm getNet] }
            }
          }
        }
        set nets [lsort -unique $next]
      }
    }
  }
  return [lsort -unique $found]
}

# the cells that a net drives, or the cell that drives it
proc flow_net_neighbours { net forward } {
  set insts {}
  foreach iterm [$net getITerms] {
    if { $forward ? [$iterm isInputSignal] : [$iterm isOutputSignal] } { lappend insts [$iterm getInst] }
  }
  return $insts
}

proc flow_driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

# The committed pin order: a list of {edge layer interface ports}, each bus range
# written out bit by bit in reading order
proc flow_read_pin_order { file } {
  set order {}
  set in [open $file]
  foreach text [split [read $in] \n] {
    set text [string trim [regsub {#.*} $text {}]]
    if { $text eq "" } continue
    set ports {}
    foreach word [lrange $text 3 end] {
      if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last] } {
        set step [expr { $first > $last ? -1 : 1 }]
        for { set bit $first } { $bit != $last + $step } { incr bit $step } { lappend ports "$name\[$bit\]" }
      } else {
        lappend ports $word
      }
    }
    lappend order [list [lindex $text 0] [lindex $text 1] [lindex $text 2] $ports]
  }
  close $in
  return $order
}

proc flow_pin_line { order interface } {
  foreach line $order {
    if { [lindex $line 2] eq $interface } { return $line }
  }
  error "pin order: no interface $interface"
}

# Place one interface's ports on a stretch of its edge, in the order's sequence, spread
# evenly over the layer's tracks there. from and to (um) run along the edge, y on the
# west and east edges, x on the north edge; tracks inside any {from to} of keepouts
# stay free.
proc flow_place_pin_line { order interface from to { keepouts {} } } {
  lassign [flow_pin_line $order $interface] edge layer name ports
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr { $edge in { west east } }]
  set coordinates [expr { $vertical ? [$grid getGridY] : [$grid getGridX] }]
  set tracks {}
  foreach track $coordinates {
    set position [um $track]
    if { $position < $from || $position > $to } continue
    set free 1
    foreach keepout $keepouts {
      if { $position >= [lindex $keepout 0] && $position <= [lindex $keepout 1] } { set free 0 }
    }
    if { $free } { lappend tracks $position }
  }
  set count [llength $ports]
  if { [llength $tracks] < $count } { error "pin order: $interface needs $count tracks on $layer, $from to $to um has [llength $tracks]" }

  # west and east edges read from north to south
  if { $vertical } { set tracks [lreverse $tracks] }
  set step [expr { double([llength $tracks]) / $count }]
  foreach port $ports index [lsearch -all $ports *] {
    set position [lindex $tracks [expr { int(($index + 0.5) * $step) }]]
    switch $edge {
      west { set location [list [um [$die xMin]] $position] }
      east { set location [list [um [$die xMax]] $position] }
      north { set location [list $position [um [$die yMax]]] }
      default { error "pin order: no edge $edge" }
    }
    if { [$block findBTerm $port] eq "NULL" } { error "pin order: no port $port" }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  return $count
}

# every port of the order placed, and none left out of it
proc flow_check_pin_order { order } {
  set listed {}
  foreach line $order { lappend listed {*}[lindex $line 3] }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] in { POWER GROUND } } continue
    if { [lsearch -exact $listed [$bterm getName]] < 0 } { lappend missing [$bterm getName] }
    if { [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" } { error "pin order: [$bterm getName] is not placed" }
  }
  if { [llength $missing] } { error "pin order: ports missing from the order: [lrange $missing 0 9]" }
  puts "pin order: [llength $listed] ports placed"
}
