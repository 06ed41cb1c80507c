# Top placement

source flow/vpf_top/setup.tcl
flow_load_with_blocks floorplan

# a first placement gives the flops' places for the scan order
global_placement -timing_driven -density $flow(density)
flow_scan_stitch_bands $flow(scan_chains) {scan_in[%d]} {scan_out[%d]} $flow(lockup)

# the constraints name the lockup latches, which exist from here on
read_sdc $flow(sdc)

# a buffer beside every pin, then the host ports' registers fenced beside the west edge
flow_port_buffers $flow(port_input_buffer) $flow(port_output_buffer)
set block [ord::get_db_block]
set middle [expr { [um [[$block getDieArea] dy]] / 2 }]
# The core's reset synchronizer joins them: its output gates host_wr_ready and
# host_rd_valid, and rst_n enters beside the host pins.
set registers [flow_insts_named { u_reset_sync.* }]
foreach inst [flow_port_registers { host_* } $flow(port_fence_gates) $flow(scan_exclude)] {
  if { [$inst getGroup] eq "NULL" } { lappend registers $inst }
}
lassign $flow(host_fence_span) from to
set depth [expr { [flow_area_of $registers] / ($to - $from) / $flow(fence_density) }]
flow_fence host_ports $registers 0 [expr { $middle + $from }] $depth [expr { $middle + $to }]

# timing-driven placement from those places
global_placement -timing_driven -skip_initial_place -density $flow(density)
flow_repair_placed placed
