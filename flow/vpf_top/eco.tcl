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
set offsets [flow_block_offsets]
foreach inst [flow_insts_of $flow(slice)] {
  set name [$inst getName]
  puts [format "eco: %s %.1f ps late against the top's registers across its pins at SS, extracted; pair farthest apart at least %.1f ps" \
    $name [flow_block_lateness $inst [dict get $offsets $name]] $flow(pair,$name)]
}
