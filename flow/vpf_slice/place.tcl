# Slice placement

source flow/vpf_slice/setup.tcl
flow_load floorplan

# a first placement gives the flops' places for the scan order
global_placement -skip_io -density $flow(density)
flow_scan_stitch $flow(scan_chains) {scan_in[%d]} {scan_out[%d]}

# Timing- and routability-driven placement from those places. The SRAMs block M1 to M4,
# so the placer spreads the cells of the band, where every east-west wire runs, by the
# same capacities that the global router uses.
set_global_routing_layer_adjustment M2-M5 $flow(layer_adjustment)
global_placement -timing_driven -routability_driven -skip_initial_place -density $flow(density)
flow_repair_placed placed
