# Top floorplan

source flow/vpf_top/setup.tcl
flow_read_lefs
flow_read_block_lefs
flow_read_libs
flow_read_block_libs
read_verilog $flow(netlist)
link_design $flow(block)
flow_read_constraints
flow_set_upper_rc

# slices by channel number
set slices [dict create]
foreach inst [flow_insts_of $flow(slice)] {
  if { ![regexp {^g_channel\\\[(\d+)\\\]\.} [$inst getName] -> channel] } { error "floorplan: [$inst getName] has no channel number" }
  dict set slices $channel $inst
}
set slices [lmap channel [lsort -integer [dict keys $slices]] { dict get $slices $channel }]

# outline from the slice's size
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set master [[ord::get_db] findMaster $flow(slice)]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]
set pitch [flow_snap [expr { $slice_height + $flow(channel) }] $flow(slice_grid)]
set height [expr { ([llength $slices] - 1) * $pitch + $slice_height }]
set rows [expr { int(round($height / $row_height)) }]
set strip [flow_snap $flow(east_strip) $site_width]
set spine [flow_snap [expr { $height / $flow(aspect) - $slice_width - $strip }] [expr { 8 * $site_width }]]
set width [expr { $spine + $slice_width + $strip }]
set sites [expr { int(round($width / $site_width)) }]
puts [format "floorplan: slice %.2f x %.2f um, channels %.2f um, spine %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $slice_width $slice_height [expr { $pitch - $slice_height }] $spine $width $height [expr { $height / $width }]]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 0
source $flow(platform)/openRoad/make_tracks.tcl
flow_set_layers

# slices in one column against the strip, slice 0 in the north
foreach inst $slices index [lsearch -all $slices *] {
  set y [expr { $height - $slice_height - $index * $pitch }]
  place_macro -macro_name [$inst getName] -location [list $spine $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Pins in the committed order. West edge: clock in the middle, host write port north
# of it, read port south, resets, test controls and the top's scan ends just south of
# the clock, and each slice's scan ends level with its own. North edge: APB over the
# spine, between the spine's M5 straps. East edge: each channel's ports level with its
# slice's pins.
set order [flow_read_pin_order flow/vpf_top/pin_order.txt]
set middle [expr { $height / 2 }]
flow_place_pin_line $order clock [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]
flow_place_pin_line $order test [expr { $middle - 6 }] [expr { $middle - 0.5 }]
flow_place_pin_line $order host_write [expr { $middle + 4 }] [expr { $middle + 50 }]
flow_place_pin_line $order host_read [expr { $middle - 50 }] [expr { $middle - 8 }]
foreach inst $slices {
  flow_pins_level_with $inst { scan_in* scan_out* } left M4
  flow_pins_level_with $inst { ch_* } right M4
}

# The north edge's M5 pins keep clear of the spine's M5 straps, which the grid below
# puts every m5_pitch from m5_offset: each pair of straps, with room for the pin's
# spacing, is kept out.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set pin_clearance 0.1
set straps {}
for { set x $m5_offset } { $x < $width } { set x [expr { $x + $m5_pitch }] } {
  lappend straps [list [expr { $x - $pin_clearance }] [expr { $x + 2 * $m5_width + $m5_spacing + $pin_clearance }]]
}
# The APB pins end short of slice 0's leaf fence, which keeps their buffers out.
flow_place_pin_line $order apb [expr { 0.1 * $spine }] [expr { 0.8 * $spine }] $straps
flow_check_pin_order $order

# Taps, and those that the short rows of the strip miss. The halo above and below the
# slices spans the channels, so these keep no rows and stay plain.
set channel_halo [expr { ($pitch - $slice_height) / 2 + $row_height }]
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap) -endcap_master $flow(tap) \
  -halo_width_x $flow(halo) -halo_width_y $channel_halo
flow_tap_bare_rows $flow(tap) $flow(tap_distance)

# Power grid: in the spine M1 and M2 rails and M5 straps as in the slice, over the
# whole die an M8 and M9 mesh, which drops to the spine's M5 straps and to every M5
# strap of a slice that it crosses; M6 and M7 hold only the vias between. pdngen's
# own cut pitch in these vias breaks the kit's cut spacing on V5, V6 and V8, so the
# connections give a wider one. M8 and M9 are at most 2 um wide, and long straps must
# stand 1 um apart (M8.S.8, M9.S.8). pdngen puts a VSS strap at a layer's offset and
# the VDD strap half a pitch beyond it.
#
# The static drop check feeds the top at its bump pads and draws each slice's whole
# current from the middle of the slice's M5 supply straps, so the drop at a slice is
# set by the M9 straps from its nearest pads and by the few stacks nearest that row,
# whose M5 between stack and middle is most of the drop.
#
# Place M9 under the bump pads. The pads (16 um, each rail on a 40 um grid, the rails
# half a pitch apart, the array centred on the die) stand in columns 20 um apart, VDD
# in the odd ones. Seven pairs of M9 straps to the bump pitch put three straps of a
# pad's own net under every pad, where six pairs of 2 um straps gave some pads two.
set bump_pitch 40.0
set bump_pad 16.0
set bump_columns [expr { int(($width - $bump_pad) / ($bump_pitch / 2)) + 1 }]
set vdd_column [expr { ($width - ($bump_columns - 1) * $bump_pitch / 2) / 2 + $bump_pitch / 2 }]
set m9_pitch [expr { round($bump_pitch / 7 * 1000) / 1000.0 }]
set m9_width [expr { floor(($m9_pitch / 2 - 1.0) * 500) / 500 }]
set m9_offset [expr { round(fmod($vdd_column - $m9_pitch / 2, $m9_pitch) * 1000) / 1000.0 }]

# Place M8 by the slices' middle rows. The straps are 0.68 um, 36 pairs to a slice
# pitch, so that a slice's M5 strap meets a stack of eight rows of cuts every 3.36 um
# (33 pairs of 0.83 um straps gave one every 3.67 um). The VDD and VSS middle rows lie
# 0.13 um apart and the straps of the two nets 1.68 um apart, so only one net can
# have a strap on its middle row. The pads fall 0.96 um further south on each slice
# to the north (slice pitch 120.96 um, three bump pitches 120 um): the VDD pads lie
# farthest from the southmost slice's middle row and the VSS pads from the
# northmost's. The M8 pitch is therefore 3 nm longer than 1/36 of the slice pitch,
# which moves the straps 0.108 um north on each slice to the north: over the
# southmost slice a VDD strap runs 0.7 um north of the middle row, over the
# northmost a VSS strap 0.2 um south of it.
set m8_width 0.68
set m8_pitch [expr { round(($pitch + 0.108) / 36 * 1000) / 1000.0 }]
set south_middle [expr { $height - ([llength $slices] - 1) * $pitch - $slice_height / 2 }]
set m8_offset [expr { round(fmod($south_middle + 0.7 - $m8_pitch / 2, $m8_pitch) * 1000) / 1000.0 }]
puts [format "floorplan: M9 %.3f um straps, pitch %.3f um, offset %.3f um; M8 %.2f um straps, pitch %.3f um, offset %.3f um" \
  $m9_width $m9_pitch $m9_offset $m8_width $m8_pitch $m8_offset]

# The stacks from M5 to M8 hold eight rows of cuts: their M6 pads are then 0.60 um
# tall, within M6's largest width of 0.64 um, and each row of V7 lies inside the M7
# pad that the V6 rows below it give. With the M8 strap's full width the pads broke
# both rules. Eight rows of the three cuts are about 3.5 ohm a stack.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M8 } -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers { M8 M9 } -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $flow(slice) -halo $flow(halo)
add_pdn_connect -grid slices -layers { M5 M8 } -cut_pitch 0.078 -max_rows 8
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning


# scan flip-flops in place of the plain ones
flow_scan_swap scan_en $flow(scan_exclude)

# Fences. Each channel's leaves and the first stage of its status sit beside its
# slice's west edge, as deep as their cells need at the fence density. The second
# spine stage of each half, which feeds the half's leaves and the configuration of
# its slices, sits midway along the half.
set column_edge [expr { $spine - $flow(halo) }]
set stage_edge $column_edge
foreach inst $slices index [lsearch -all $slices *] {
  set channel [format {g_channel\\\[%d\\\]} $index]
  set cells [flow_insts_named [list "$channel.u_dist_leaf.*" "$channel.u_coll_leaf.*" "u_collector.$channel.sts_stage1*"]]
  set depth [expr { max($flow(leaf_depth), [flow_area_of $cells] / $slice_height / $flow(fence_density)) }]
  set y [expr { $height - $slice_height - $index * $pitch }]
  flow_fence leaf_$index $cells [expr { $column_edge - $depth }] $y $column_edge [expr { $y + $slice_height }]
  set stage_edge [expr { min($stage_edge, $column_edge - $depth) }]
}
set half [expr { [llength $slices] / 2 }]
foreach side { north south } first [list 0 $half] {
  # Bus bits carry escaped brackets in the database's names, hence the patterns' \\\[.
  set patterns [list "u_distributor.${side}_stage2*" "u_distributor.${side}_cfg_wr_ctx*" [format {u_distributor.%s_abort_ctx\\\[*} $side]]
  for { set index $first } { $index < $first + $half } { incr index } {
    lappend patterns [format {u_distributor.leaf_write\\\[%d\\\]*} $index] [format {u_distributor.slice_abort_valid\\\[%d\\\]*} $index]
  }
  set cells [flow_insts_named $patterns]
  set depth [expr { max($flow(stage_depth), [flow_area_of $cells] / $flow(stage_height) / $flow(fence_density)) }]
  set y [expr { $height - ($first + $half / 2) * $pitch + ($pitch - $slice_height) / 2 }]
  flow_fence ${side}_stage $cells [expr { $stage_edge - $depth }] [expr { $y - $flow(stage_height) / 2 }] \
    $stage_edge [expr { $y + $flow(stage_height) / 2 }]
}

flow_report_cells floorplan
flow_save floorplan
