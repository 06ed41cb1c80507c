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

# the scan element before a pin, through buffers, or "" at a port or other cell
proc flow_scan_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { set driver [$term getInst] }
    }
    if { $driver eq "" } { return "" }
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDFH|DLL)} $master] } { return $driver }
    if { ![regexp {^(BUF|HB)} $master] } { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order each chain anew by leaf of the tree. The band stitching joins neighbours in
# place, which are mostly on different leaf buffers, and hold repair padded three scan
# hops in four. Between the ends of each run of one clock, which stay where they are,
# the flops of one leaf now follow one another, the leaves in the order of their
# flops' mean place in the run. Given a latch cell, a lockup latch joins each hop that
# still passes between leaves: it is clocked by the leaf before it and open while that
# clock is low, so the next flop takes the value half a period later whatever the skew
# between the leaves, and the hop needs no hold buffer.
proc flow_scan_order_by_leaf { { lockup "" } } {
  set block [ord::get_db_block]
  set latches 0
  set next [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set pin [$inst findITerm SI]
    } elseif { [string match DLL* $master] } {
      set pin [$inst findITerm D]
    } else continue
    set source [flow_scan_source $pin]
    if { $source eq "" } { lappend heads $inst } else { dict set next $source $inst }
  }
  set moved 0
  set runs 0
  foreach head $heads {
    # the chain from its head, cut into runs of flops at the lockup latches
    set chain_runs {}
    set run {}
    set inst $head
    while { 1 } {
      if { [string match DLL* [[$inst getMaster] getName]] } {
        lappend chain_runs $run
        set run {}
      } else {
        lappend run $inst
      }
      if { ![dict exists $next $inst] } break
      set inst [dict get $next $inst]
    }
    lappend chain_runs $run
    foreach run $chain_runs {
      if { [llength $run] < 4 } continue
      incr runs
      set leaves [dict create]
      set index 0
      foreach inst [lrange $run 1 end-1] {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list [incr index] $inst]
      }
      set groups {}
      dict for {leaf members} $leaves {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend groups [list [expr { double($sum) / [llength $members] }] [lmap member $members { lindex $member 1 }]]
      }
      set order [list [lindex $run 0]]
      foreach group [lsort -real -index 0 $groups] { lappend order {*}[lindex $group 1] }
      lappend order [lindex $run end]
      for { set i 1 } { $i < [llength $order] } { incr i } {
        set inst [lindex $order $i]
        set last [lindex $order [expr { $i - 1 }]]
        set before [[$last findITerm QN] getNet]
        set leaf [[$last findITerm CLK] getNet]
        if { $lockup ne "" && $leaf ne [[$inst findITerm CLK] getNet] } {
          set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup] scan_lockup_leaf_[incr latches]]
          [$latch findITerm D] connect $before
          [$latch findITerm CLK] connect $leaf
          set before [odb::dbNet_create $block [$latch getName]_q]
          [$latch findITerm Q] connect $before
          $latch setLocation {*}[$last getLocation]
          $latch setPlacementStatus PLACED
        }
        set si [$inst findITerm SI]
        if { [$si getNet] eq $before } continue
        $si disconnect
        $si connect $before
        incr moved
      }
    }
  }

  # buffers that only fed the old scan inputs
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } continue
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1) } continue
      if { [$inst isDoNotTouch] } continue
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  puts "scan: [llength $heads] chains, $runs runs ordered by leaf, $moved scan inputs joined anew, $latches lockup latches between leaves, $removed buffers removed"
}
