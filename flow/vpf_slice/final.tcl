# Slice fill and final database

source flow/vpf_slice/setup.tcl
flow_load eco
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
flow_final
