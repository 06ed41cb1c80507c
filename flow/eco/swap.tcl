# ECO swap of the banned cells
#
# From the signed-off database: the old fill comes out, each banned cell becomes the
# replacement that ECO_TABLE names, in place. A swap keeps the instance and its nets; a
# decomposition takes the instance out and puts its cells, named INSTANCE_eco_CELL, side
# by side from where it stood, joined by new nets INSTANCE_eco_WIRE. The legalizer finds
# them their sites. The names changed or added go to ECO_DIR/changed.txt.

source flow/eco/common.tcl
eco_threads
eco_load $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# the replacement of each banned master, from the table
set table [dict create]
set in [open $::env(ECO_TABLE)]
set header {}
while { [gets $in line] >= 0 } {
  if { [string match #* $line] || $line eq "" } continue
  set fields [split $line \t]
  if { ![llength $header] } {
    set header $fields
    continue
  }
  set row [dict create]
  foreach column $header value $fields { dict set row $column $value }
  dict set table [dict get $row banned] $row
}
close $in
foreach name [eco_banned] {
  if { ![dict exists $table $name] } { error "eco: banned cell $name has no row in $::env(ECO_TABLE)" }
}
puts "eco: [dict size $table] replacements from $::env(ECO_TABLE)"

# Ports, wires and cells of a decomposition module: one cell a line, .PIN(NET) joins
proc eco_read_decomposition { module } {
  set path flow/eco/decompositions/[regsub {^eco_} $module {}].v
  set in [open $path]
  set text [read $in]
  close $in
  set ports {}
  foreach kind { input output } {
    foreach { all names } [regexp -all -inline -line "^\\s*$kind\\s+(\[^;\]*);" $text] {
      foreach name [split $names ,] { lappend ports [string trim $name] }
    }
  }
  set wires {}
  foreach { all names } [regexp -all -inline -line {^\s*wire\s+([^;]*);} $text] {
    foreach name [split $names ,] { lappend wires [string trim $name] }
  }
  set cells {}
  foreach { all master name joins } [regexp -all -inline -line {^\s*(\w+)\s+(\w+)\s*\((.*)\);\s*$} $text] {
    if { $master in { module input output wire } } continue
    set pins {}
    foreach { all pin net } [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $joins] { lappend pins $pin $net }
    lappend cells [list $name $pins]
  }
  if { ![llength $cells] } { error "eco: $path has no cell" }
  return [list $ports $wires $cells]
}

# the old fill comes out: the fill stage lays it again with allowed cells
set fill 0
foreach inst [$block getInsts] {
  if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill and decap cells taken out"
eco_report_banned before

# cell area against the rows' area before the change
proc eco_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } continue
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}
set area_before [eco_cell_area]

# each banned instance, swapped or decomposed
set changed {}
set swapped [dict create]
set decomposed [dict create]
set added 0
set removed 0
set modules [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $table $name] } continue
  set row [dict get $table $name]
  set kind [dict get $row kind]
  set instance [$inst getName]
  if { [$inst isDoNotTouch] } { error "eco: $instance ($name) is dont_touch" }

  if { $kind eq "swap" } {
    set new [$db findMaster [dict get $row replacement]]
    if { $new eq "NULL" } { error "eco: no master [dict get $row replacement]" }
    if { ![$inst swapMaster $new] } { error "eco: $instance would not swap from $name to [$new getName]" }
    $inst setPlacementStatus PLACED
    lappend changed $instance
    dict incr swapped "$name [$new getName]"
    continue
  }
  if { $kind ne "decomposition" } { error "eco: $instance is of $name, whose row is of kind $kind" }

  # the nets on the banned cell's pins are the module's ports
  set module [dict get $row replacement]
  if { ![dict exists $modules $module] } { dict set modules $module [eco_read_decomposition $module] }
  lassign [dict get $modules $module] ports wires cells
  set masters [dict get $row check_or_cells]
  if { [llength $masters] != [llength $cells] } { error "eco: $module has [llength $cells] cells, the table [llength $masters]" }
  set signal [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin in $ports } { dict set signal $pin [$iterm getNet] }
  }
  foreach port $ports {
    if { ![dict exists $signal $port] } { error "eco: $instance ($name) has no pin $port of $module" }
  }
  foreach wire $wires {
    if { [$block findNet ${instance}_eco_$wire] ne "NULL" } { error "eco: net ${instance}_eco_$wire exists" }
    dict set signal $wire [odb::dbNet_create $block ${instance}_eco_$wire]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  incr removed

  # the new cells side by side from the old cell's place, in its row
  foreach cell $cells cell_master $masters {
    lassign $cell cell_name pins
    set new_master [$db findMaster $cell_master]
    if { $new_master eq "NULL" } { error "eco: no master $cell_master" }
    if { [$block findInst ${instance}_eco_$cell_name] ne "NULL" } { error "eco: instance ${instance}_eco_$cell_name exists" }
    set new [odb::dbInst_create $block $new_master ${instance}_eco_$cell_name]
    foreach { pin net_name } $pins {
      set net [dict get $signal $net_name]
      if { $net eq "NULL" } {
        # an open input would float; an open output of the old cell stays open
        if { [[$new_master findMTerm $pin] getIoType] eq "INPUT" } { error "eco: $instance ($name) pin $net_name is open" }
        continue
      }
      [$new findITerm $pin] connect $net
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set x [expr { $x + [$new_master getWidth] }]
    lappend changed [$new getName]
    incr added
  }
  dict incr decomposed "$name $module"
}

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# what changed, for the later stages and the record
set out [open $eco(dir)/changed.txt w]
foreach name $changed { puts $out $name }
close $out
set area_after [eco_cell_area]
set out [open [flow_report_file swap.rpt] w]
puts $out "fill and decaps taken out $fill"
puts $out "swapped [tcl::mathop::+ 0 {*}[dict values $swapped]]"
foreach pair [lsort [dict keys $swapped]] { puts $out [format "  %-28s -> %-26s %6d" {*}$pair [dict get $swapped $pair]] }
puts $out "decomposed [tcl::mathop::+ 0 {*}[dict values $decomposed]], cells added $added, cells removed $removed"
foreach pair [lsort [dict keys $decomposed]] { puts $out [format "  %-28s -> %-26s %6d" {*}$pair [dict get $decomposed $pair]] }
puts $out [format "cell area %.1f um2 before, %.1f um2 after (%+.1f%%); rows %.1f um2, filled %.1f%% before, %.1f%% after" \
  $area_before $area_after [expr { 100.0 * ($area_after - $area_before) / $area_before }] $row_area \
  [expr { 100.0 * $area_before / $row_area }] [expr { 100.0 * $area_after / $row_area }]]
close $out
puts [format "eco: %d swapped, %d decomposed into %d cells; rows %.1f%% filled, then %.1f%%; see %s" \
  [tcl::mathop::+ 0 {*}[dict values $swapped]] $removed $added \
  [expr { 100.0 * $area_before / $row_area }] [expr { 100.0 * $area_after / $row_area }] [flow_report_file swap.rpt]]
if { [eco_report_banned swap] } { error "eco: banned cells left after the swap" }
flow_save swap
