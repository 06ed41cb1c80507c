# Top settings

set flow(block) vpf_top
set flow(dir) $::env(FLOW_DIR)
set flow(reports) $flow(dir)/reports
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(netlist) $flow(dir)/synth/vpf_top.v
set flow(sdc) constraints/vpf_top.func.sdc
set flow(shift_sdc) constraints/vpf_top.shift.sdc

# Hold keeps the slice's margin: the slice's views leave out its inner paths, which
# read a few ps worse in flat timing. Detailed routing that has not converged in an
# hour stops with its violations left.
set flow(hold_margin) 8
# Setup keeps 10 ps over the flow's own timer: its extraction leaves out coupling,
# and sign-off read the spine's long status wires up to 9.6 ps slower.
set flow(setup_margin) 10
set flow(route_time_limit) 3600

# cells: slow corner, LVT and RVT from synthesis, SLVT only where repair needs it
set flow(corner) SS
set flow(vts) { RVT LVT SLVT }
set flow(macros) {}
set flow(dont_use) { DFFHQx4_ASAP7_75t_* }

# the slices, hardened apart, read by their abstract and their views
set flow(blocks) { vpf_slice }
set flow(views) build/vpf_slice/views

# Signals route on M1 to M7; M8 and M9 carry power only. The platform gives these two
# no resistance, so they take the extraction rules' values. Clock nets above the
# registers route on M6 and M7, on which the estimate prices them; the nets at the
# registers route on the signal layers, mostly M3 and M4, which the estimate takes
# for them (set_wire_rc -clock).
set flow(signal_layers) M2-M7
set flow(clock_layers) M6-M7
set flow(clock_estimate_layers) { M3 M4 }
set flow(upper_rc) { M8 8.4e-3 M9 8.9e-3 }

# Outline: the slices in one column against the east edge, on a pitch of whole rows
# and M4 tracks (2.16 um) with channels of at least 8 um, and a strip for the port
# buffers beyond them. The width makes the outline three times as tall as wide, and
# the spine west of the slices takes what the column leaves.
set flow(slice) vpf_slice
set flow(channel) 8.0
set flow(slice_grid) 2.16
set flow(east_strip) 4.0
set flow(aspect) 3.0
set flow(halo) 1.0

# The clock tree is of BUFx12. A slice's clk pin hangs on a leaf buffer of its own, and
# gets up to four more such buffers before it (about 22 ps each at SS) where the slice
# comes early; a slice is set again when it is half a step (10 ps) or more off.
set flow(clock_buffer) BUFx12_ASAP7_75t_L
# Buffers of the trees below the top's clock gates are at most 60 um apart: with that
# step the worst clock pin read 65.5 ps at SS against 75.5 ps (route stage, flow's
# extraction), and 70.9 ps with the kit update's capacitance, under the SDCs' 71 ps.
set flow(gated_tree_step) 60
set flow(clock_level_step) 20
set flow(clock_delays_max) 4
# Registers across a slice's pins stay within 30 ps of each other (make flat-clocks);
# the balance keeps 5 ps of that for the estimate's error.
set flow(clock_pair_bound) 25

# taps every 25 um keep each cell within 30 um of one
set flow(tap) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25

# scan: six chains, synchronizer stages left out, a lockup latch at each change of clock
set flow(scan_chains) 6
set flow(scan_exclude) { *_sync.* }
set flow(lockup) DLLx1_ASAP7_75t_R

# A buffer beside each pin: the port's net is then one short wire to one gate, which
# the level's timing view describes as it is.
set flow(port_input_buffer) BUFx2_ASAP7_75t_R
set flow(port_output_buffer) BUFx4_ASAP7_75t_R
set flow(port_distance) 5.0

# The host ports' registers stand in a fence beside the west edge, spanning the host
# pins (um from the middle). A port register is a flip-flop within three gates of the
# port's buffer.
set flow(host_fence_span) { -52 52 }
set flow(port_fence_gates) 3

# placement, with fences for the leaves and the spine's second stages, and the share
# of each layer's tracks that global routing keeps free
set flow(density) 0.60
set flow(fence_density) 0.50
set flow(leaf_depth) 20.0
set flow(stage_height) 40.0
set flow(stage_depth) 10.0
set flow(layer_adjustment) 0.25

foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
