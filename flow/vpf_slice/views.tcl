# Slice views for the top

source flow/vpf_slice/setup.tcl
set view $::env(VIEW)
set views $flow(dir)/views
file mkdir $views

# the abstract: the slice routes on M1 to M5, so the top may cross it on M6 and up only
if { $view eq "lef" } {
  read_db $flow(dir)/eco.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer { M1 M2 M3 M4 M5 } {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$flow(block).lef
  puts "views: wrote $views/$flow(block).lef, [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
} else {
  # One corner a session: with several loaded, every view gets the slow clock to output.
  set flow(corner) $view
  flow_read_libs
  read_db $flow(dir)/eco.odb

  # The functional constraints without set_driving_cell, which write_timing_model
  # would count into every arc, and without the case analysis of scan_en and
  # test_mode, which would leave the scan arcs out. The view then holds the arcs of
  # both modes, each with the delay that it has in either, and the top reads it in
  # both.
  set in [open $flow(sdc)]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set sdc $views/$flow(block)_$view.sdc
  set out [open $sdc w]
  foreach line $lines {
    if { [regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line] } continue
    puts $out $line
  }
  close $out
  # the routed slice has its tree: clocks propagate and the budgets follow it
  set ::clock_tree_built 1
  read_sdc $sdc
  source $flow(platform)/setRC.tcl

  # The SPEF takes the couplings; the timing model needs the wires handed to the timer,
  # without which the view read 65 ps short of the slice's tree at SS.
  extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
  write_spef $views/$flow(block)_$view.spef
  extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules

  # the mean late arrival at the slice's registers from its clk pin, for the top's tree
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } continue
    with_output_to_variable text { report_arrival -digits 1 [get_pins [$inst getName]/CLK] }
    if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } { error "views: no clock arrival at [$inst getName]" }
    set sum [expr { $sum + $late }]
    incr count
  }
  set out [open $views/$flow(block)_$view.insertion w]
  puts $out [format "%.1f" [expr { $sum / $count }]]
  close $out
  puts [format "views: %d registers, mean clock arrival %.1f ps" $count [expr { $sum / $count }]]
  write_timing_model -library_name $flow(block)_$view -cell_name $flow(block) $views/$flow(block)_$view.lib
  puts "views: wrote $views/$flow(block)_$view.lib and .spef"
}
