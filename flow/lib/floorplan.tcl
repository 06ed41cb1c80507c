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

# Ports without a buffer: an input that reaches any cell but a buffer or an inverter,
# or an output that such a cell does not drive. Clocks are left out.
proc flow_bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [llength [get_clocks -quiet [$bterm getName]]] } continue
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    foreach iterm [$net getITerms] {
      if { !$input && ![$iterm isOutputSignal] } continue
      if { ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# Give each bare port a buffer of its own, so that every port that switches sees one
# cell of known drive and load. Returns how many were buffered.
proc flow_buffer_bare_ports { cell } {
  set ports [flow_bare_ports]
  foreach bterm $ports {
    set net [$bterm getNet]
    puts "ports: buffer on [$bterm getName] ([$bterm getIoType], [llength [$net getITerms]] pins)"
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
  set left [llength [flow_bare_ports]]
  if { $left } { error "ports: $left ports still meet logic without a buffer" }
  return [llength $ports]
}
