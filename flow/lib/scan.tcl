# Scan swap and stitch

proc flow_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } { error "no port $name" }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Replace each plain flip-flop by the scan flip-flop of the same drive and threshold,
# keeping its name and place. odb refuses swapMaster between masters with different
# pins, so the instance is made anew. SI stays open until the chains are stitched.
proc flow_scan_swap { scan_en exclude } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [flow_port_net $scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt] } continue
    set name [$inst getName]
    if { [flow_matches_any $name $exclude] } {
      incr kept
      continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan eq "NULL" } { error "no scan twin for $master" }

    # note the connections, then rebuild the instance
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach { pin net } $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable
    if { $status ni { NONE UNPLACED } } {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops, kept $kept synchronizer stages"
  return $swapped
}

# scan flip-flops, as {inst x y} with the centre in microns
proc flow_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } continue
    set box [$inst getBBox]
    lappend flops [list $inst [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  return $flops
}

# Stitch the scan flip-flops into chains by place. The flops are cut by y into as
# many bands as chains, in equal numbers, chain 0 in the south. Each chain leaves the
# west edge eastwards along the north half of its band and comes back westwards along
# the south half, so that both its ends lie at the west edge, where the scan pins are:
# cut into columns, the chains of the east columns ended 150 um from their pins, and
# the slice's clk to scan_out took up to 554 ps of the period at SS. Wires between
# flops of a chain cross macros on the layers above them. SDFH has only QN, so each
# stage inverts the shifted value.
proc flow_scan_stitch { chains scan_in scan_out } {
  set flops [lsort -real -index 2 [flow_scan_flops]]
  set total [llength $flops]
  if { $total < 4 * $chains } { error "scan: $total flops for $chains chains" }
  set report [open [flow_report_file scan_chains.rpt] w]
  puts $report "chain length first last"
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set end [expr { ($chain + 1) * $total / $chains }]
    set band [lrange $flops $start [expr { $end - 1 }]]
    set start $end

    # east along the north half, back west along the south half
    set half [expr { [llength $band] / 2 }]
    set order [concat \
      [lsort -real -index 1 [lrange $band $half end]] \
      [lsort -real -decreasing -index 1 [lrange $band 0 [expr { $half - 1 }]]]]

    # connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [flow_port_net [format $scan_in $chain]]
    foreach flop $order {
      set previous [flow_scan_append [lindex $flop 0] $previous $chain]
    }
    flow_scan_drive_port [format $scan_out $chain] $previous
    puts $report "$chain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
  }
  close $report
  puts "scan: stitched $total flops into $chains chains"
}

# Join a flop's scan input to the chain so far; returns the net of its output
proc flow_scan_append { inst previous chain } {
  set si [$inst findITerm SI]
  if { [$si getNet] ne "NULL" } { $si disconnect }
  $si connect $previous
  set qn [$inst findITerm QN]
  set next [$qn getNet]
  if { $next eq "NULL" } {
    set next [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[$inst getId]"]
    $qn connect $next
  }
  return $next
}

# Move an output port onto a net, dropping its tie cell or old driver net.
proc flow_scan_drive_port { port net } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    flow_remove_dead_net $old
  }
  $bterm connect $net
}

# remove a net that now only ties cells' outputs, with those tie cells
proc flow_remove_dead_net { net } {
  if { [$net getBTerms] ne "" } return
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if { $readers > 0 } return
  odb::dbNet_destroy $net
  foreach inst $ties {
    if { [string match TIE* [[$inst getMaster] getName]] } { odb::dbInst_destroy $inst }
  }
}
