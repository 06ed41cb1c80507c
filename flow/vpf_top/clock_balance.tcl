# Slice clock balance at the top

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

# Balance each slice's clk pin to the top's registers. Each pin hangs on a buffer of
# its own beside it, which is tried one to four buffer levels up the tree and kept where
# the slice's registers come closest to the top's; the buffers left idle below come
# out. Lateness is timed on the parasitics at hand, plus each slice's correction (ps).
# Returns the nets whose pins changed.
proc flow_balance_block_clocks { target corrections report_name } {
  global flow
  set touched {}
  set report [open [flow_report_file $report_name] w]
  puts $report "slice levels lateness_before lateness_after"
  foreach inst [flow_insts_of $flow(slice)] {
    set name [$inst getName]
    set correction [expr { [dict exists $corrections $name] ? [dict get $corrections $name] : 0.0 }]
    set first [expr { [[ord::get_db_block] findInst clock_[regsub -all {[^A-Za-z0-9_]} $name _]] eq "NULL" }]
    set leaf [[$inst findITerm clk] getNet]
    lappend touched [$leaf getName]
    set late [expr { [flow_block_lateness $inst $target] + $correction }]
    set before $late
    puts [format "clock: %s as it stands, registers %.1f ps after the top's at SS" $name $late]

    # every level up to the limit while the slice is late, then back to the best one
    set lateness [list $late]
    set froms {}
    while { [llength $froms] < $flow(clock_levels_max) && ($late >= $flow(clock_level_step) / 2 || ($first && ![llength $froms])) } {
      set from [flow_block_clock_up $inst]
      if { $from eq "" } break
      lappend froms $from
      lappend touched [$from getName] [[[[ord::get_db_block] findInst clock_[regsub -all {[^A-Za-z0-9_]} $name _]] findITerm A] getNet] getName]
      estimate_parasitics -placement
      set late [expr { [flow_block_lateness $inst $target] + $correction }]
      lappend lateness $late
      puts [format "clock: %s %d levels up, registers %.1f ps after the top's at SS" $name [llength $froms] $late]
    }
    set best [expr { $first && [llength $froms] ? 1 : 0 }]
    foreach value $lateness index [lsearch -all $lateness *] {
      if { $index >= $best && abs($value) < abs([lindex $lateness $best]) } { set best $index }
    }
    while { [llength $froms] > $best } {
      flow_block_clock_down $inst [lindex $froms end] [expr { $first && [llength $froms] == 1 }]
      set froms [lrange $froms 0 end-1]
    }
    estimate_parasitics -placement
    if { [llength $froms] } { flow_remove_idle_clock_buffers [lindex $froms 0] }
    puts $report [format "%s %d %.1f %.1f" $name [llength $froms] $before [lindex $lateness $best]]
  }
  close $report
  return [lsort -unique $touched]
}
