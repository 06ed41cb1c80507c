# Slice floorplan

source flow/vpf_slice/setup.tcl
flow_read_lefs
flow_read_libs
read_verilog $flow(netlist)
link_design $flow(block)
flow_read_constraints

# scan flip-flops in place of the plain ones, before the core is sized for them
flow_scan_swap scan_en $flow(scan_exclude)

# size the core from the cell and macro area with scan
lassign [flow_netlist_area] cell_area macro_area
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set ram [[ord::get_db] findMaster $flow(ram)]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set rows [expr { int(round((2 * $ram_height + $flow(band)) / $row_height)) }]
set height [expr { $rows * $row_height }]
set sites [expr { int(ceil(($cell_area + $macro_area) / $flow(utilization) / $height / $site_width)) }]
set width [expr { $sites * $site_width }]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 0
source $flow(platform)/openRoad/make_tracks.tcl
flow_set_layers

# pair each context's banks by name
set banks [dict create]
foreach inst [flow_insts_of $flow(ram)] {
  if { ![regexp {g_ctx\\?\[(\d+)\\?\].*u_bank(\d)} [$inst getName] -> ctx bank] } {
    error "floorplan: [$inst getName] is no context bank"
  }
  dict set banks $ctx $bank $inst
}
set pairs {}
foreach ctx [lsort -integer [dict keys $banks]] {
  lappend pairs [list [dict get $banks $ctx 0] [dict get $banks $ctx 1]]
}

# north and south rows of bank pairs, ending short of the east strip
set pair_width [expr { 2 * $ram_width + $flow(channel) }]
set north [lrange $pairs 0 [expr { ([llength $pairs] + 1) / 2 - 1 }]]
set south [lrange $pairs [llength $north] end]
foreach row [list $north $south] y [list [expr { $height - $ram_height }] 0] {
  set x [expr { $width - $flow(east_strip) - [llength $row] * $pair_width }]
  set x [expr { floor($x / $site_width) * $site_width }]
  flow_place_pair_row $row $x $y $flow(channel) 0
}
puts "floorplan: [llength $north] pairs north, [llength $south] south"

# Pins in the committed order. West edge: the write stream north of the clock, the
# read stream south of it, configuration and status north of both, resets, test
# controls and scan ends just south of the clock. East edge: the channel's write port
# north of the middle, its read port south. Each stream spreads over the band's height,
# so that its buffers and port registers stand one or two to a row.
set order [flow_read_pin_order flow/vpf_slice/pin_order.txt]
set middle [expr { $height / 2 }]
flow_place_pin_line $order configuration [expr { $middle + 40 }] [expr { $middle + 44 }]
flow_place_pin_line $order status [expr { $middle + 32 }] [expr { $middle + 39 }]
flow_place_pin_line $order host_write [expr { $middle + 3 }] [expr { $middle + 31 }]
flow_place_pin_line $order clock [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]
flow_place_pin_line $order test [expr { $middle - 2.5 }] [expr { $middle - 0.5 }]
flow_place_pin_line $order host_read [expr { $middle - 30 }] [expr { $middle - 3 }]
flow_place_pin_line $order channel_write [expr { $middle + 2 }] [expr { $middle + 30 }]
flow_place_pin_line $order channel_read [expr { $middle - 30 }] [expr { $middle - 2 }]
flow_check_pin_order $order

# taps, and those that short rows beside the macros miss
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap) -endcap_master $flow(tap) \
  -halo_width_x $flow(halo) -halo_width_y $flow(halo)
flow_tap_bare_rows $flow(tap) $flow(tap_distance)

# power grid: M1 and M2 rails, M5 straps over everything, down to the SRAMs' M4 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $flow(ram) -halo $flow(halo)
add_pdn_connect -grid rams -layers { M4 M5 }
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_report_cells floorplan
flow_save floorplan
