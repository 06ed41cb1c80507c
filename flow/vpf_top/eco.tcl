# Top ECO

source flow/vpf_top/setup.tcl
source flow/vpf_top/clock_balance.tcl
source flow/vpf_top/flat_budgets.tcl

set ::clock_tree_built 1
flow_load_modes routed
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
flow_eco M7

# each slice's registers against the top's across its pins on the final extraction, for
# the record: the route stage balanced them and repaired timing after that
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
flow_read_modes_again
set offsets [flow_block_offsets]
foreach inst [flow_insts_of $flow(slice)] {
  set name [$inst getName]
  lassign [flow_common_share $inst] least mean
  puts [format "eco: %s %.1f ps late against the top's registers across its pins at SS, extracted; pair farthest apart at least %.1f ps; clock path in common with them %.0f%% on average, %.0f%% at least" \
    $name [flow_block_lateness $inst [dict get $offsets $name]] $flow(pair,$name) [expr { 100 * $mean }] [expr { 100 * $least }]]
}

# insertion and spread at SS over the top's flip-flops
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set arrival [flow_clock_arrival [$inst getName]/CLK ss]
  if { $arrival ne "" } { lappend arrivals $arrival }
}
puts [format "eco: the top's %d flip-flops at SS, extracted: mean %.1f ps, from %.1f to %.1f ps" [llength $arrivals] \
  [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
