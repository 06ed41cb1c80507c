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

# The mean arrival of clk, midway between early and late as the flat clock check reads
# it, at the level's registers that talk across its pins (the clock, reset and test
# pins left out), written to a file: the level above balances its tree to it.
proc flow_write_port_register_insertion { file } {
  set registers [dict create]
  foreach port [get_ports *] {
    if { [get_property $port name] in { clk rst_n scan_en test_mode } } continue
    if { [get_property $port direction] eq "input" } {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if { [get_property $end is_port] } continue
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name==CLK"]
      if { [llength $clock] } { dict set registers [get_full_name $clock] 1 }
    }
  }
  set sum 0.0
  set count 0
  foreach pin [dict keys $registers] {
    with_output_to_variable text { report_arrival -digits 1 [get_pins $pin] }
    if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } { error "views: no clock arrival at $pin" }
    set sum [expr { $sum + ($early + $late) / 2.0 }]
    incr count
  }
  if { !$count } { error "views: no register across the pins" }
  set out [open $file w]
  puts $out [format "%.1f" [expr { $sum / $count }]]
  close $out
  puts [format "views: %d registers across the pins, mean clock arrival %.1f ps" $count [expr { $sum / $count }]]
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
