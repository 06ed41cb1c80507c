# Top ECO

source flow/vpf_top/setup.tcl
source flow/vpf_top/clock_balance.tcl

set ::clock_tree_built 1
flow_load_modes routed
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
flow_eco M7

# The clock stage balances the slices' clk pins on estimated wires, which read the top's
# registers against the slices' pins up to 50 ps apart from the routed layout. Here
# each slice's lateness is taken from the extraction, the estimate's error at the
# slice's present level is kept as its correction, and the slice's buffer moves on.
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
flow_read_modes_again
set target [flow_register_arrival ss]
set extracted [dict create]
foreach inst [flow_insts_of $flow(slice)] { dict set extracted [$inst getName] [flow_block_lateness $inst $target] }
estimate_parasitics -placement
set estimate [flow_register_arrival ss]
set corrections [dict create]
set late 0
foreach inst [flow_insts_of $flow(slice)] {
  set name [$inst getName]
  dict set corrections $name [expr { [dict get $extracted $name] - [flow_block_lateness $inst $estimate] }]
  puts [format "eco: %s registers %.1f ps after the top's at SS, extracted" $name [dict get $extracted $name]]
  if { [dict get $extracted $name] >= $flow(clock_level_step) / 2 } { set late 1 }
}
if { !$late } {
  puts "eco: every slice's registers within half a buffer level of the top's"
} else {
  # move the buffers, then route the clock nets whose pins changed
  global_route -start_incremental
  set nets [flow_balance_block_clocks $estimate $corrections eco_blocks_balance.rpt]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  set report [flow_report_file eco_clock_drc.rpt]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
  set violations [flow_route_violations $report]
  puts "eco: [llength $nets] clock nets routed again, $violations violations; see $report"
  if { $violations } {
    puts "eco: clock balance given up for its router violations"
  } else {
    flow_save eco
    flow_report_extracted eco
  }
}
