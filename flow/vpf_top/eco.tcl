# Top ECO

source flow/vpf_top/setup.tcl
source flow/vpf_top/clock_balance.tcl

set ::clock_tree_built 1
flow_load_modes routed
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
flow_eco M7

# each slice's registers against the top's across its pins on the final extraction, for
# the record: the route stage balanced them and repaired timing after that
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
flow_read_modes_again
set targets [flow_block_targets]
foreach inst [flow_insts_of $flow(slice)] {
  set name [$inst getName]
  puts [format "eco: %s registers %.1f ps after the top's across its pins at SS, extracted" $name \
    [flow_block_lateness $inst [dict get $targets $name]]]
}
