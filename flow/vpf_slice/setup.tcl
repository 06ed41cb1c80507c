# Slice settings

set flow(block) vpf_slice
set flow(dir) $::env(FLOW_DIR)
set flow(reports) $flow(dir)/reports
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(netlist) $flow(dir)/synth/vpf_slice.v
set flow(sdc) constraints/vpf_slice.func.sdc
set flow(shift_sdc) constraints/vpf_slice.shift.sdc

# Hold keeps a margin for the top's flat timing, which reads 4 to 6 ps worse than the
# block alone. Detailed routing that has not converged in an hour stops with its
# violations left.
set flow(hold_margin) 8
# Setup keeps 5 ps over the flow's own timer, whose extraction leaves out coupling:
# sign-off read the slice 5.2 ps worse.
set flow(setup_margin) 5
set flow(route_time_limit) 3600

# cells: slow corner, LVT and RVT from synthesis, SLVT only where repair needs it
set flow(corner) SS
set flow(vts) { RVT LVT SLVT }
set flow(macros) { fakeram_256x64 }
set flow(dont_use) { DFFHQx4_ASAP7_75t_* }

# Signals route on M1 to M5. Clocks keep to M4 and M5, whose wires cost about the same,
# so that the tree's estimate on M5 is what routing builds: on M2 to M5 the clock wires
# took M2 and M3 at twice the resistance.
set flow(signal_layers) M2-M5
set flow(clock_layers) M4-M5

# Outline: two SRAM rows of 42 um and the middle band between them. The SRAMs block M1
# to M4, so every east-west wire of the slice runs in the band: the write and read buses,
# the two shared readout buses and the read port's head, about 390 signals. Global
# routing overflowed by 27,975 tracks at 16 um, 2,780 at 22, 230 to 494 at 25 and 123
# at 28 with channels of 12 um, what is left lying at the mouths of the west channels.
set flow(utilization) 0.63
set flow(ram) fakeram_256x64
set flow(band) 28.0
set flow(channel) 12.0
set flow(east_strip) 10.0
set flow(halo) 1.0

# taps every 25 um keep each cell within 30 um of one
set flow(tap) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25

# scan: eight chains, synchronizer stages left out, a lockup latch where a chain
# passes between leaves of the tree
set flow(scan_chains) 8
set flow(lockup) DLLx1_ASAP7_75t_R
set flow(scan_exclude) { *u_reset_sync.* *u_sync.* }

# A buffer beside each pin: the port's net is then one short wire to one gate, which
# the level's timing view describes as it is.
set flow(port_input_buffer) BUFx2_ASAP7_75t_R
set flow(port_output_buffer) BUFx4_ASAP7_75t_R
set flow(port_distance) 5.0

# Port registers stand in fences beside their pins: the east strip for the channel's
# ports, a strip of the west edge for the leaves' ports. A port register is a flip-flop
# within three gates of the port's buffer. Each fence spans its edge's pins (um from
# the middle) and is as deep as its cells need at the fence density.
set flow(port_fence_span) { { -32 32 } { -32 32 } }
set flow(port_fence_gates) 3
set flow(port_fence_depth) 4.0
set flow(fence_density) 0.5

# placement, and the share of each layer's tracks that global routing keeps free
set flow(density) 0.60
set flow(layer_adjustment) 0.25

foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
