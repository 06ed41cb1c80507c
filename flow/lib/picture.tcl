# Layout pictures

# Congested gcells from the router's congestion report, as boxes in microns with
# the tracks that each lacks.
proc flow_congestion_boxes { report } {
  set boxes {}
  if { ![file exists $report] } { return $boxes }
  set in [open $report]
  set lack 1
  while { [gets $in line] >= 0 } {
    regexp {congestion:(\d+)} $line -> lack
    if { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] } {
      lappend boxes [list $x1 $y1 $x2 $y2 $lack]
      set lack 1
    }
  }
  close $in
  return $boxes
}

# Draw the layout without the rails, and the congestion map: each gcell that lacks
# tracks becomes an obstruction on a layer that the block leaves free (M6 for a lack
# of one track, M7 for more), drawn over the macros alone.
proc flow_pictures { def congestion prefix } {
  global flow
  flow_read_lefs
  read_def $def
  set rails [list -display_option [list Layers/M1 false] -display_option [list Layers/M2 false]]
  save_image -resolution 0.08 {*}$rails $prefix.png
  puts "picture: $prefix.png"

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach box [flow_congestion_boxes $congestion] {
    lassign $box x1 y1 x2 y2 lack
    set layer [$tech findLayer [expr { $lack > 1 ? "M7" : "M6" }]]
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    incr count
  }
  # the viewer's options do not hide cells in a saved image, so this session drops them
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { odb::dbInst_destroy $inst }
  }
  set hidden {}
  foreach layer { M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6 } {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -resolution 0.08 {*}$hidden ${prefix}_congestion.png
  puts "picture: ${prefix}_congestion.png, $count congested gcells"
}

# The final layout, without the layers that cover it all: the rails and, at a level
# with an M8 and M9 mesh, the mesh.
proc flow_picture_final { def lefs prefix resolution } {
  flow_read_lefs
  foreach lef $lefs { read_lef $lef }
  read_def $def
  set hidden {}
  foreach layer { M1 M2 M8 M9 V7 V8 } {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -resolution $resolution {*}$hidden ${prefix}_final.png
  puts "picture: ${prefix}_final.png"
}
