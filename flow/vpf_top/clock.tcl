# Top clock tree

source flow/vpf_top/setup.tcl

# The tree is built within the slice's bound on skew. A slice's clk pin moves up the
# tree by up to four buffer levels, of about 20 ps each at SS.
set flow(clock_buffer) BUFx12_ASAP7_75t_L
set flow(clock_skew) 25
set flow(clock_levels_max) 4
set flow(clock_level_step) 20

flow_load_modes groute

# The platform prices clock wires at 51 ohm/um; the trunk runs on M5 and up, with 19 or less.
set_wire_rc -clock -layer M5

# One tree from clk down the spine to the slices' clk pins and the top's registers.
# The tree builder counts each slice's insertion delay from its view, whose
# max_clock_tree_path is 70 ps short of the slice's registers' mean arrival: flat, the
# slices' registers came 51 to 62 ps after the top's at SS. Each slice's pin is moved
# up the tree below, by the arrival measured in the slice.
clock_tree_synthesis -root_buf $flow(clock_buffer) -buf_list $flow(clock_buffer) -max_skew $flow(clock_skew)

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

# the late rising arrival of clk at a pin in ps, or "" on a pin of another clock
proc flow_clock_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 1 [get_pins $pin] }
  if { [regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } { return $late }
  if { [regexp {\((pclk) \^\)} $text] } { return "" }
  error "clock: no arrival at $pin: $text"
}

# the slice's mean late insertion to its registers at SS, measured on its routed layout
# when its views were written
proc flow_block_insertion { views block } {
  set file $views/${block}_SS.insertion
  if { ![file exists $file] } { error "clock: no $file" }
  set in [open $file]
  set insertion [string trim [read $in]]
  close $in
  return $insertion
}

# mean late arrival at the top's own registers
proc flow_register_arrival { scene } {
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

# Move a slice's clk pin one buffer level up the tree: the first time onto a buffer of
# its own beside the pin, fed from the net above the pin's leaf buffer, then that
# buffer's input one level further up. Returns the net that the pin or buffer left, or
# "" when no level is left above.
proc flow_block_clock_up { inst } {
  global flow
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set name clock_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set buffer [$block findInst $name]
  set from [expr { $buffer eq "NULL" ? [$pin getNet] : [[$buffer findITerm A] getNet] }]
  set driver [flow_driver_of $from]
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { return "" }
  set above [[$driver findITerm A] getNet]
  if { $buffer eq "NULL" } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(clock_buffer)] $name]
    set tap [odb::dbNet_create $block ${name}_clk]
    $tap setSigType CLOCK
    [$buffer findITerm Y] connect $tap
    $pin disconnect
    $pin connect $tap
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr { $x - [dbu $flow(halo)] - [[$buffer getMaster] getWidth] }] $y
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $above
  return $from
}

# Undo the last move: the buffer's input back on the net it left, or after the first
# move the pin back on its leaf and the buffer gone.
proc flow_block_clock_down { inst from first } {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set buffer [$block findInst clock_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]]
  if { $first } {
    set tap [[$buffer findITerm Y] getNet]
    $pin disconnect
    $pin connect $from
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap
  } else {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $from
  }
}

# how much later a slice's registers come than the top's mean, at SS
proc flow_block_lateness { inst target } {
  global flow
  set pin [$inst getName]/clk
  set insertion [flow_block_insertion $flow(views) $flow(slice)]
  return [expr { [flow_clock_arrival $pin ss] + $insertion - $target }]
}

# buffers that drive nothing any more, up the tree from a net
proc flow_remove_idle_clock_buffers { net } {
  while { [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
    set driver [flow_driver_of $net]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } return
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Each slice's clk pin should see the top's mean register arrival less the slice's
# own insertion at that slew. Its pin is moved up the tree one buffer level at a time
# while that brings the slice's registers closer to the top's, and the buffers left
# idle below it come out.
set target_top [flow_register_arrival ss]
set report [open [flow_report_file clock_blocks_balance.rpt] w]
puts $report "slice levels pin_ss insertion_ss registers_ss top_ss"
foreach inst [flow_insts_of $flow(slice)] {
  set pin [$inst getName]/clk
  set leaf [[$inst findITerm clk] getNet]
  set levels 0
  set late [flow_block_lateness $inst $target_top]
  puts [format "clock: %s on its leaf, registers %.1f ps after the top's at SS" [$inst getName] $late]
  while { $levels < $flow(clock_levels_max) && $late >= $flow(clock_level_step) / 2 } {
    set from [flow_block_clock_up $inst]
    if { $from eq "" } break
    estimate_parasitics -placement
    set moved [flow_block_lateness $inst $target_top]
    puts [format "clock: %s %d levels up, registers %.1f ps after the top's at SS" [$inst getName] [expr { $levels + 1 }] $moved]
    if { abs($moved) >= abs($late) } {
      flow_block_clock_down $inst $from [expr { $levels == 0 }]
      estimate_parasitics -placement
      break
    }
    incr levels
    set late $moved
  }
  if { $levels } { flow_remove_idle_clock_buffers $leaf }
  set insertion [flow_block_insertion $flow(views) $flow(slice)]
  puts $report [format "%s %d %.1f %.1f %.1f %.1f" [$inst getName] $levels [flow_clock_arrival $pin ss] $insertion \
    [expr { [flow_clock_arrival $pin ss] + $insertion }] $target_top]
}
close $report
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
