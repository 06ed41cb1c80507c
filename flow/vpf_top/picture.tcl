# Top pictures

source flow/vpf_top/setup.tcl
flow_read_lefs
flow_read_block_lefs
read_def $flow(dir)/groute.def
set prefix $flow(reports)/vpf_top

# The power mesh on M8 and M9 covers the whole die, so the layout is drawn without it
# and without the rails, and once more with the cells and slices alone.
set layout {}
foreach layer { M1 M2 M8 M9 V7 V8 } {
  lappend layout -display_option [list Layers/$layer false]
}
save_image -resolution 0.08 {*}$layout $prefix.png
puts "picture: $prefix.png"
set cells {}
foreach layer { M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 } {
  lappend cells -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$cells ${prefix}_cells.png
puts "picture: ${prefix}_cells.png"

# each gcell that lacks tracks as an obstruction, on M6 for one track and M7 for more
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set count 0
foreach box [flow_congestion_boxes $flow(reports)/groute_congestion.rpt] {
  lassign $box x1 y1 x2 y2 lack
  set layer [$tech findLayer [expr { $lack > 1 ? "M7" : "M6" }]]
  odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  incr count
}
set map {}
foreach layer { M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 } {
  lappend map -display_option [list Layers/$layer false]
}
save_image -resolution 0.08 {*}$map ${prefix}_congestion.png
puts "picture: ${prefix}_congestion.png, $count congested gcells"
