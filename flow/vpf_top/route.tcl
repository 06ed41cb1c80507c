# Top detailed route

source flow/vpf_top/setup.tcl
source flow/vpf_top/clock_balance.tcl

set ::clock_tree_built 1
flow_load_modes clock
set_wire_rc -clock -layers $flow(clock_estimate_layers)
if { [info exists ::env(THREADS)] } { set_thread_count $::env(THREADS) }

# Setup repair at high effort: at normal effort the collector's grant to its port
# registers, an 8:1 select over the spine, kept 5 ps by the flow's timer and missed by
# 0.1 ps on sign-off's.
set_effort high

# M8 and M9 hold the power mesh alone. The slices' clocks are balanced again on the
# routed layout, ahead of the repair on its extraction.
flow_global_route_and_repair M2-M7 $flow(layer_adjustment)
flow_detailed_route_and_repair M7 { flow_balance_routed_clocks M7 route_blocks_balance.rpt }
flow_save routed
flow_report_extracted route
