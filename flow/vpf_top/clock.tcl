# Top clock tree

source flow/vpf_top/setup.tcl

# The tree is built for skew alone (-no_timing), with no skew on purpose (-max_skew 0),
# and timing repair keeps it. Built to spend skew on the data paths within 25 ps, and
# repair left free to change it, the top's registers spread over 75 ps at SS before
# routing and up to 72 ps across its slices' pins; built this way, over 39 ps.
set flow(clock_skew) 0

flow_load_modes groute

# The platform prices clock wires at 51 ohm/um; the trunk runs on M5 and up, with 19 or less.
set_wire_rc -clock -layer M5

# One tree from clk down the spine to the slices' clk pins and the top's registers.
# The tree builder counts each slice's insertion delay from its view, which is not the
# arrival at the slice's registers that talk across its pins: each slice is delayed
# below by the arrival measured in the slice.
clock_tree_synthesis -root_buf $flow(clock_buffer) -buf_list $flow(clock_buffer) -max_skew $flow(clock_skew) -no_timing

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
# flops' mean place in the run.
proc flow_scan_order_by_leaf {} {
  set block [ord::get_db_block]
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
        set before [[[lindex $order [expr { $i - 1 }]] findITerm QN] getNet]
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
  puts "scan: [llength $heads] chains, $runs runs ordered by leaf, $moved scan inputs joined anew, $removed buffers removed"
}
flow_scan_order_by_leaf
detailed_placement
estimate_parasitics -placement
flow_read_modes_again

# Each slice's registers across its pins should see the clock midway between the
# earliest and the latest of the top's registers across them: the pin's arrival plus
# the slice's own insertion to them.
source flow/vpf_top/clock_balance.tcl
flow_balance_block_clocks [flow_block_offsets] {} clock_blocks_balance.rpt
detailed_placement
estimate_parasitics -placement
flow_read_modes_again

# latency at each slice's clk pin, with the slice's insertion delay beyond it
proc flow_report_block_clocks { stage } {
  global flow
  set out [open [flow_report_file ${stage}_blocks.rpt] w]
  foreach block $flow(blocks) {
    foreach inst [flow_insts_of $block] {
      set pin [get_pins [$inst getName]/clk]
      foreach scene { ss ff } {
        with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
        puts $out "[$inst getName] $scene"
        puts $out $text
      }
    }
  }
  close $out
}
flow_report_block_clocks clock_tree
flow_report_corners clock_tree

flow_repair_clocked clock
