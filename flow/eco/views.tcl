# ECO slice views for the top
#
# As flow/vpf_slice/views.tcl makes them from eco.odb, here from the ECO's repaired
# database with the kit's wire values and extraction rules. VIEW is lef, SS, TT or FF;
# the views go to ECO_DIR/views. The ECO moves no pin, so the abstract keeps its pins.

source flow/eco/common.tcl
set view $::env(VIEW)
set views $eco(dir)/views
file mkdir $views

# the abstract: the slice routes on M1 to M5, so the top may cross it on M6 and up only
if { $view eq "lef" } {
  read_db $eco(dir)/repaired.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer { M1 M2 M3 M4 M5 } {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$flow(block).lef
  puts "views: wrote $views/$flow(block).lef"
  exit
}

# One corner a session: with several loaded, every view gets the slow clock to output.
set flow(corner) $view
flow_read_libs
read_db $eco(dir)/repaired.odb

# the functional constraints without set_driving_cell, which write_timing_model counts into every arc
set in [open $flow(sdc)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set sdc $views/$flow(block)_$view.sdc
set out [open $sdc w]
foreach line $lines {
  if { [regexp {^\s*set_driving_cell\s} $line] } continue
  puts $out $line
}
close $out

# the routed slice has its tree: clocks propagate and the budgets follow it
set ::clock_tree_built 1
read_sdc $sdc
eco_set_rc
extract_parasitics -ext_model_file $eco(rules)
write_spef $views/$flow(block)_$view.spef

# the timing model needs the wires handed to the timer
extract_parasitics -for_timing -ext_model_file $eco(rules)
write_timing_model -library_name $flow(block)_$view -cell_name $flow(block) $views/$flow(block)_$view.lib
puts "views: wrote $views/$flow(block)_$view.lib and .spef"
