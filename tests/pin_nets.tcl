# Port nets of the routed slice

# The top times the slice by its Liberty view, which gives each input only the pin
# capacitance of its first gate and each output a drive from its last cell. A wire
# behind a port pin is not in the view, so it must stay small against the top's own
# wire to the pin (a few um, about 1 fF) and against the 2 fF load that the slice's
# constraints give each output.
# The first gate lies at most this far from the port's pin, in um, Manhattan.
set DISTANCE_MAX 5.0
# The routed wire of the port's net is at most this long, in um.
set WIRE_MAX 5.0
# The extracted wire capacitance of the port's net, its pins aside, is at most this, in
# fF: about the top's own wire to the pin, and well below the 2 fF output load.
set WIRE_CAP_MAX 1.5
# An output is driven by a flip-flop or by a BUF cell of at least this drive, so that
# the view's output drive does not hang on a weak cell.
set BUFFER_DRIVE_MIN 2
# Clock ports are the tree's, not port nets.
set CLOCK_PORTS { clk }

# the slice's settings, database and report
if { ![info exists ::env(FLOW_DIR)] } { set ::env(FLOW_DIR) build/vpf_slice }
source flow/vpf_slice/setup.tcl
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
set db_file $flow(dir)/final/vpf_slice.odb
if { [info exists ::env(PIN_NETS_DB)] } { set db_file $::env(PIN_NETS_DB) }
set report_file $flow(reports)/pin_nets.rpt
if { [info exists ::env(PIN_NETS_REPORT)] } { set report_file $::env(PIN_NETS_REPORT) }

# A check that cannot run ends at once, with exit code 2 and no report.
proc cannot_run { text } {
  puts "pin_nets: ERROR $text"
  puts "pin_nets: cannot run, no verdict"
  exit 2
}

# read the cells at the slow corner and the database
if { ![file readable $db_file] } {
  cannot_run "cannot read $db_file"
}
puts "pin_nets: reading the SS cells and $db_file"
flow_read_libs
read_db $db_file
set block [ord::get_db_block]
if { $block eq "NULL" } {
  cannot_run "no block in $db_file"
}

# extract the routed wires
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } { incr routed }
}
if { !$routed } {
  cannot_run "no routed net in $db_file, so no parasitics"
}
# Only -for_timing hands the extracted values to the timer in this tool.
puts "pin_nets: extracting $routed routed nets with rcx_patterns.rules"
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
if { [info commands sta::cmd_scene] ne "" } {
  set scene [sta::cmd_scene]
} else {
  set scene [sta::cmd_corner]
}

# the Liberty cell of a master, and whether it is a buffer, an inverter or a flip-flop
proc kind_of { master_name } {
  set cells [get_lib_cells -quiet */$master_name]
  if { ![llength $cells] } { return macro }
  set cell [lindex $cells 0]
  if { [$cell is_buffer] } { return buffer }
  if { [$cell is_inverter] } { return inverter }
  foreach arc_set [$cell timing_arc_sets] {
    if { [$arc_set role] eq "Reg Clk to Q" } { return flip-flop }
  }
  return logic
}

# drive of a BUF cell from its name, as 4 from BUFx4f_ASAP7_75t_R; 0 for other cells
proc buffer_drive { master_name } {
  if { [regexp {^BUFx(\d+)(p(\d+))?f?_} $master_name -> whole - fraction] } {
    if { $fraction eq "" } { return $whole }
    return "$whole.$fraction"
  }
  return 0
}

proc centre_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# one row per port
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } continue
  if { [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in { POWER GROUND } } continue
  if { [$bterm getName] in $CLOCK_PORTS } continue
  lappend ports $bterm
}
if { ![llength $ports] } {
  cannot_run "no signal port in $db_file"
}
puts "pin_nets: [llength $ports] signal ports, clock ports [join $CLOCK_PORTS {, }] and supplies aside"
set rows {}
set failures 0
set reason_counts [dict create]
foreach bterm $ports {
  set port [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    cannot_run "port $port has no net"
  }
  if { ![llength [$bterm getBPins]] } {
    cannot_run "port $port has no pin shape"
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    cannot_run "net [$net getName] of port $port is not routed"
  }
  set timing_net [get_nets -quiet -of_objects [get_ports -quiet $port]]
  if { [llength $timing_net] != 1 } {
    cannot_run "the timer finds no net for port $port"
  }
  set wire_cap [expr { 1e15 * [$timing_net wire_capacitance $scene max] }]
  set pin_cap [expr { 1e15 * [$timing_net pin_capacitance $scene max] }]
  if { $wire_cap <= 0.0 } {
    cannot_run "net [$net getName] of port $port has a wire but no parasitics"
  }
  set wire_length [um [$wire getLength]]
  set iterms [$net getITerms]
  set pins [llength $iterms]
  set reasons {}

  # other ports on the net
  set other_ports [expr { [llength [$net getBTerms]] - 1 }]
  if { $other_ports } {
    lappend reasons "ports: $other_ports more ports on the net"
  }

  # the first cell: the single gate input, or the single driver
  set instance -
  set master -
  set kind -
  set distance -
  if { $pins != 1 } {
    if { $direction eq "input" } {
      lappend reasons "pins: $pins instance pins on the net, one gate input allowed"
    } else {
      lappend reasons "pins: $pins instance pins on the net, one driver allowed and nothing else"
    }
  }
  if { $pins } {
    # The first cell of an output is its driver; of an input, its gate nearest the pin.
    set candidates $iterms
    if { $direction eq "output" } {
      set drivers {}
      foreach candidate $iterms {
        if { [$candidate getIoType] eq "OUTPUT" } { lappend drivers $candidate }
      }
      if { [llength $drivers] } { set candidates $drivers }
    }
    lassign [centre_of [$bterm getBBox]] port_x port_y
    set iterm ""
    foreach candidate $candidates {
      lassign [$candidate getAvgXY] found x y
      if { !$found } {
        cannot_run "pin [[$candidate getInst] getName]/[[$candidate getMTerm] getName] of port $port has no shape"
      }
      set candidate_distance [um [expr { abs($x - $port_x) + abs($y - $port_y) }]]
      if { $iterm eq "" || $candidate_distance < $distance } {
        set iterm $candidate
        set distance $candidate_distance
      }
    }
    set inst [$iterm getInst]
    set instance [$inst getName]/[[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set kind [kind_of $master]
    set short [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
    if { $direction eq "input" } {
      set data_pin [expr { $kind eq "flip-flop" && [[$iterm getMTerm] getName] eq "D" }]
      if { [$iterm getIoType] ne "INPUT" } {
        lappend reasons "cell: $instance is not a gate input"
      } elseif { $kind ne "buffer" && !$data_pin } {
        lappend reasons "cell: $instance of $short ($kind) is neither a buffer input nor a flip-flop D pin"
      }
    } else {
      set drive [buffer_drive $master]
      if { [$iterm getIoType] ne "OUTPUT" } {
        lappend reasons "cell: $instance is not a driver"
      } elseif { $kind ne "flip-flop" && $drive < $BUFFER_DRIVE_MIN } {
        lappend reasons "cell: driver $instance of $short ($kind) is neither a flip-flop nor a BUF of x$BUFFER_DRIVE_MIN or more"
      }
    }
    if { $distance > $DISTANCE_MAX } {
      lappend reasons [format "distance: %.2f um from the pin to %s, limit %s" $distance $instance $DISTANCE_MAX]
    }
  }

  # wire and its capacitance
  if { $wire_length > $WIRE_MAX } {
    lappend reasons [format "wire: %.2f um routed, limit %s" $wire_length $WIRE_MAX]
  }
  if { $wire_cap > $WIRE_CAP_MAX } {
    lappend reasons [format "capacitance: %.3f fF of wire beyond %.3f fF of pins, limit %s" $wire_cap $pin_cap $WIRE_CAP_MAX]
  }

  set verdict PASS
  if { [llength $reasons] } {
    set verdict FAIL
    incr failures
    foreach reason $reasons {
      puts "pin_nets: FAIL $port: $reason"
      dict incr reason_counts [lindex [split $reason :] 0]
    }
  }
  if { $distance ne "-" } { set distance [format %.2f $distance] }
  lappend rows [list $verdict $port $direction $pins $instance $master $kind $distance [format %.2f $wire_length] \
    [format %.3f $wire_cap] [format %.3f $pin_cap] [join [lmap reason $reasons { lindex [split $reason :] 0 }] ,]]
}

# FAIL rows first, the largest wire capacitance first; then the passing ports by name
set failed [lsort -real -decreasing -index 9 [lsearch -all -inline -index 0 $rows FAIL]]
set passed [lsort -dictionary -index 1 [lsearch -all -inline -index 0 $rows PASS]]
set summary "pin_nets: [llength $rows] ports, $failures fail"
set reason_text [join [lmap { reason count } $reason_counts { string cat "$reason $count" }] {, }]
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Port nets of vpf_slice from $db_file"
puts $out "Limits: first gate within $DISTANCE_MAX um of the pin, routed wire at most $WIRE_MAX um, wire capacitance at most $WIRE_CAP_MAX fF;"
puts $out "an input reaches one buffer input or flip-flop D pin, an output is driven by one flip-flop or BUF of x$BUFFER_DRIVE_MIN or more and nothing else."
puts $out "Capacitance: extraction with rcx_patterns.rules (its one corner), pin capacitance from the SS Liberty, maximum of rise and fall."
puts $out "Distance: Manhattan, from the centre of the port's pin to the centre of the gate's pin."
puts $out ""
set format "%-7s %-22s %-6s %4s %-28s %-22s %-9s %8s %8s %8s %8s  %s"
puts $out [format $format verdict port dir pins "first cell pin" master kind "dist um" "wire um" "wire fF" "pin fF" reasons]
foreach row [concat $failed $passed] {
  set short [lreplace $row 5 5 [regsub {_ASAP7_75t_} [lindex $row 5] {_}]]
  puts $out [format $format {*}$short]
}
puts $out ""
if { $failures } { puts $out "Failing ports by reason: $reason_text" }
puts $out $summary
close $out
if { $failures } { puts "pin_nets: failing ports by reason: $reason_text" }
puts "$summary; see $report_file"
exit [expr { $failures ? 1 : 0 }]
