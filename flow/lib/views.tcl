# Views of a routed level: its abstract, and its timing view and parasitics at one corner

# The abstract of a database. Layers listed in obstruct are blocked over the whole die,
# so that the level above crosses it only on the layers over them.
proc flow_write_abstract { db lef obstruct } {
  read_db $db
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer $obstruct {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef, [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
}

# The functional constraints for a view, without set_driving_cell, which
# write_timing_model would count into every arc, and without the case analysis of
# scan_en and test_mode, which would leave the scan arcs out. The view then holds the
# arcs of both modes, each with the delay that it has in either, and the level above
# reads it in both.
proc flow_write_view_sdc { sdc out_file } {
  set in [open $sdc]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out [open $out_file w]
  foreach line $lines {
    if { [regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line] } continue
    puts $out $line
  }
  close $out
}

# The clock pins of the registers that a pin reads or drives: a level's own port seen
# from inside (inside 1), or an instance's pin seen from the level above (inside 0)
proc flow_pin_registers { pin inside } {
  set input [expr { [get_property $pin direction] eq "input" }]
  if { $input == $inside } {
    set ends [get_fanout -from $pin -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $pin -startpoints_only -flat]
  }
  set clocks {}
  foreach end $ends {
    if { [get_property $end is_port] } continue
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name==CLK"]
    if { [llength $clock] } { lappend clocks $clock }
  }
  return $clocks
}

# For each pin of the level (the clock, reset and test pins left out), the earliest and
# the latest arrival of clk, midway between early and late as the flat clock check reads
# it, at the level's registers that the pin reads or drives, written to a file as lines
# of "pin min max" in ps, and the mean over all its flip-flops as "* mean": the level
# above balances its tree to them.
proc flow_write_port_register_insertion { file } {
  set out [open $file w]
  puts $out "# pin, earliest and latest clock arrival (ps) at the registers behind it, midway between early and late"
  set pins 0
  foreach port [get_ports *] {
    set name [get_property $port name]
    if { $name in { clk rst_n scan_en test_mode } } continue
    set arrivals {}
    foreach clock [flow_pin_registers $port 1] {
      with_output_to_variable text { report_arrival -digits 1 $clock }
      if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } { error "views: no clock arrival at [get_full_name $clock]" }
      lappend arrivals [expr { ($early + $late) / 2.0 }]
    }
    if { ![llength $arrivals] } continue
    set arrivals [lsort -real $arrivals]
    puts $out [format "%s %.1f %.1f" $name [lindex $arrivals 0] [lindex $arrivals end]]
    incr pins
  }
  # and the mean over all the level's flip-flops, as the line "* mean"
  set sum 0.0
  set count 0
  foreach clock [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -digits 1 $clock }
    if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } continue
    set sum [expr { $sum + ($early + $late) / 2.0 }]
    incr count
  }
  if { !$count } { error "views: no flip-flop clocked by clk" }
  puts $out [format "* %.1f" [expr { $sum / $count }]]
  close $out
  if { !$pins } { error "views: no register behind the pins" }
  puts "views: clock arrival at the registers behind $pins pins written to $file"
}

# The SPEF and Liberty view of a routed database at the corner whose libraries are read,
# into views/BLOCK_VIEW.*. set_rc is a command that sets the wire values; rules the
# extraction rules. With insertion 1 the arrival at the port registers is written too.
proc flow_write_timing_view { db views view set_rc rules insertion } {
  global flow
  read_db $db
  set sdc $views/$flow(block)_$view.sdc
  flow_write_view_sdc $flow(sdc) $sdc
  # the routed level has its tree: clocks propagate and the budgets follow it
  set ::clock_tree_built 1
  read_sdc $sdc
  eval $set_rc

  # The SPEF takes the couplings; the timing model needs the wires handed to the timer,
  # without which the slice's view read 65 ps short of its tree at SS.
  extract_parasitics -ext_model_file $rules
  write_spef $views/$flow(block)_$view.spef
  extract_parasitics -for_timing -ext_model_file $rules
  if { $insertion } { flow_write_port_register_insertion $views/$flow(block)_$view.insertion }
  write_timing_model -library_name $flow(block)_$view -cell_name $flow(block) $views/$flow(block)_$view.lib
  puts "views: wrote $views/$flow(block)_$view.lib and .spef"
}
