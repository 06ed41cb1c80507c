# Slice settings

set flow(block) vpf_slice
set flow(dir) $::env(FLOW_DIR)
set flow(reports) $flow(dir)/reports
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(netlist) $flow(dir)/synth/vpf_slice.v
set flow(sdc) constraints/vpf_slice.func.sdc

# cells: slow corner, LVT and RVT from synthesis, SLVT only where repair needs it
set flow(corner) SS
set flow(vts) { RVT LVT SLVT }
set flow(macros) { fakeram_256x64 }
set flow(dont_use) { DFFHQx4_ASAP7_75t_* }

# routing on M1 to M5
set flow(signal_layers) M2-M5
set flow(clock_layers) M2-M5

# Outline: two SRAM rows of 42 um and the middle band between them. Each context's
# readout word runs along the band to both ports, about 1,000 wires across its
# busiest cut, which a band of 16 um cannot carry: 28 um routes.
set flow(utilization) 0.63
set flow(ram) fakeram_256x64
set flow(band) 28.0
set flow(channel) 11.0
set flow(east_strip) 10.0
set flow(halo) 1.0

# taps every 25 um keep each cell within 30 um of one
set flow(tap) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25

# scan: eight chains, synchronizer stages left out
set flow(scan_chains) 8
set flow(scan_exclude) { *u_reset_sync.* *u_sync.* }

# placement
set flow(density) 0.60

foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
