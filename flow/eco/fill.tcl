# ECO fill and final database
#
# The flow's fill and final stage (flow_final) with its fill masters less the kit's
# banned cells, writing ECO_DIR/final. The installed kit bans no filler, so FILLERxp5 still
# closes one-site gaps. A gap that no allowed filler fits stays empty and fails the stage,
# since a kit that banned FILLERxp5 would leave gaps of an odd number of sites.

source flow/eco/common.tcl
eco_load $eco(dir)/repaired.odb
flow_read_constraints
flow_set_layers
if { [llength [flow_blocks]] } { flow_set_upper_rc }
eco_threads

# the flow's fill masters, less the banned ones
rename flow_fill_masters flow_platform_fill_masters
proc flow_fill_masters {} {
  global flow
  flow_platform_fill_masters
  set banned [eco_banned]
  foreach kind { decaps fillers } {
    set allowed {}
    foreach master $flow($kind) {
      if { $master ni $banned } { lappend allowed $master }
    }
    set flow($kind) $allowed
  }
  puts "eco: fill with [llength $flow(decaps)] decaps and [llength $flow(fillers)] fillers: $flow(fillers)"
}
flow_final

# Sites of the rows that no cell covers
proc eco_row_gaps {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
  }
  set height [[[lindex [$block getRows] 0] getBBox] dy]
  set covered [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } continue
    set box [$inst getBBox]
    set span [list [$box xMin] [$box xMax]]
    if { [$box dy] == $height && [dict exists $rows [$box yMin]] } {
      dict lappend covered [$box yMin] $span
      continue
    }
    # macros and cells off the row grid: every row they overlap
    dict for { y row } $rows {
      if { $y + $height > [$box yMin] && $y < [$box yMax] } { dict lappend covered $y $span }
    }
  }
  set gaps 0
  set sites 0
  dict for { y row } $rows {
    lassign $row x_min x_max site
    set x $x_min
    set spans [expr { [dict exists $covered $y] ? [lsort -integer -index 0 [dict get $covered $y]] : {} }]
    foreach span $spans {
      lassign $span left right
      if { $left > $x } {
        incr gaps
        incr sites [expr { (min($left, $x_max) - $x) / $site }]
      }
      set x [expr { max($x, $right) }]
      if { $x >= $x_max } break
    }
    if { $x < $x_max } {
      incr gaps
      incr sites [expr { ($x_max - $x) / $site }]
    }
  }
  return [list $gaps $sites]
}
lassign [eco_row_gaps] gaps sites
puts "eco: $gaps gaps of $sites sites left empty after fill"
set banned [eco_report_banned final]
set out [open [flow_report_file eco_fill.rpt] w]
puts $out "gaps left empty $gaps, $sites sites"
puts $out "banned instances $banned"
close $out
if { $gaps } { error "eco: $gaps gaps ($sites sites) that no allowed filler fits" }
if { $banned } { error "eco: $banned banned instances in the final database" }
