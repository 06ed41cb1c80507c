# Top fill and final database

source flow/vpf_top/setup.tcl
flow_load_with_blocks eco
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }
flow_final
