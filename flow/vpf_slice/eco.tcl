# Slice ECO

source flow/vpf_slice/setup.tcl

set ::clock_tree_built 1
flow_load_modes routed
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
flow_eco M5
