# Slice placement

source flow/vpf_slice/setup.tcl
flow_load floorplan

# a first placement gives the flops' places for the scan order
global_placement -skip_io -density $flow(density)
flow_scan_stitch $flow(scan_chains) {scan_in[%d]} {scan_out[%d]}

# a buffer beside every pin, then the port registers fenced beside their edge
flow_port_buffers $flow(port_input_buffer) $flow(port_output_buffer)
set block [ord::get_db_block]
set width [um [[$block getDieArea] dx]]
set middle [expr { [um [[$block getDieArea] dy]] / 2 }]
foreach side { east west } patterns { { ch_* } { hs_* } } span $flow(port_fence_span) {
  set registers {}
  foreach inst [flow_port_registers $patterns $flow(port_fence_gates) $flow(scan_exclude)] {
    if { [$inst getGroup] eq "NULL" } { lappend registers $inst }
  }
  lassign $span from to
  set height [expr { $to - $from }]
  set depth [expr { max($flow(port_fence_depth), [flow_area_of $registers] / $height / $flow(fence_density)) }]
  set x1 [expr { $side eq "east" ? $width - $depth : 0 }]
  flow_fence ${side}_ports $registers $x1 [expr { $middle + $from }] [expr { $x1 + $depth }] [expr { $middle + $to }]
}

# Timing- and routability-driven placement from those places. The SRAMs block M1 to M4,
# so the placer spreads the cells of the band, where every east-west wire runs, by the
# same capacities that the global router uses.
set_global_routing_layer_adjustment M2-M5 $flow(layer_adjustment)
global_placement -timing_driven -routability_driven -skip_initial_place -density $flow(density)
flow_repair_placed placed
