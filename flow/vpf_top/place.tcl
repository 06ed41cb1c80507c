# Top placement

source flow/vpf_top/setup.tcl
flow_load_with_blocks floorplan

# a first placement gives the flops' places for the scan order
global_placement -timing_driven -density $flow(density)
flow_scan_stitch_bands $flow(scan_chains) {scan_in[%d]} {scan_out[%d]} $flow(lockup) M4

# the constraints name the lockup latches, which exist from here on
read_sdc $flow(sdc)

# A buffer at each port, in the strip for the channel ports. buffer_ports passes over
# scan_en and test_mode, which are constant in this mode, and the repairs would size
# or remove the buffers, so they are kept as they are.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
foreach port { scan_en test_mode } {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_input -net_name ${port}_buffered
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R" } { lappend port_buffers [$inst getName] }
  }
}
set_dont_touch $port_buffers

# timing-driven placement from those places
global_placement -timing_driven -skip_initial_place -density $flow(density)
flow_repair_placed placed
