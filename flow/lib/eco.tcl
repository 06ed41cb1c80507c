# ECO on the routed database

# Hold buffers that setup cannot afford. On each path under the setup margin at the
# slow corner, take out its hold buffers, the slowest first, while every hold check through
# each one keeps the margin at both corners in both modes. The paths are found again
# after each buffer comes out, since its pins are gone. masters matches the buffers'
# cells: the HB delay cells unless the caller names others. Returns the nets to route.
proc flow_eco_trim_hold_buffers { margin setup_margin { masters {^HB} } } {
  set nets {}
  set kept {}
  set removed 0
  while { 1 } {
    set ends [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1]
    if { !$removed } { puts "eco: [llength $ends] endpoints under the setup margin at SS" }
    set name [flow_eco_hold_buffer_to_remove $ends $margin kept $masters]
    if { $name eq "" } break

    # a load of the buffer finds the joined net once the buffer is out
    set load ""
    set output [[[ord::get_db_block] findInst $name] findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } { set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    remove_buffers [get_cells $name]
    if { [[ord::get_db_block] findInst $name] ne "NULL" } {
      # the resizer keeps a buffer whose nets it may not join
      puts "eco: $name stays, the resizer would not take it out"
      lappend kept $name
      continue
    }
    if { $load ne "" } {
      lappend nets [[[[ord::get_db_block] findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
    }
    incr removed
  }
  puts "eco: $removed hold buffers taken out"
  return $nets
}

# The first hold buffer on a failing path that can go with the hold margin kept, or ""
proc flow_eco_hold_buffer_to_remove { ends margin kept_name masters } {
  upvar $kept_name kept
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { ![llength $pin] || [get_property $pin direction] ne "output" } continue
      set inst [get_cells -quiet -of_objects $pin]
      if { ![llength $inst] } continue
      set master [get_lib_cells -quiet -of_objects $inst]
      if { ![llength $master] || ![regexp $masters [get_property $master name]] } continue
      set name [get_full_name $inst]

      # Only what hold repair put in: setup repair also uses delay cells as repeaters,
      # and one taken out left a NOR4xp25 on 8 fF of wire, 47 ps short.
      if { ![string match hold* $name] } continue
      if { [lsearch -exact $kept $name] >= 0 } continue
      set hold [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes { ff ss ff_shift ss_shift } \
        -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if { ![llength $hold] } continue
      set slack [get_property [lindex $hold 0] slack]
      set delay 0
      foreach hold_point [get_property [lindex $hold 0] points] {
        set hold_pin [get_full_name [get_property $hold_point pin]]
        if { $hold_pin eq "$name/A" } { set in [get_property $hold_point arrival] }
        if { $hold_pin eq "$name/Y" } { set delay [expr { [get_property $hold_point arrival] - $in }] }
      }
      if { $slack - $delay < $margin } {
        lappend kept $name
        continue
      }
      puts [format "eco: %s out of the path to %s, hold %.1f ps less %.1f ps" $name \
        [get_full_name [get_property $end endpoint]] $slack $delay]
      return $name
    }
  }
  return ""
}

# The same cell in the next flavour along steps, a list of suffix pairs, or "" for none
proc flow_next_flavour { name steps } {
  foreach { from to } $steps {
    if { [regsub "${from}\$" $name $to next] } {
      set master [[ord::get_db] findMaster $next]
      if { $master ne "NULL" } { return $master }
      return ""
    }
  }
  return ""
}

# the slower flavour of a cell: SLVT to LVT, LVT to RVT
proc flow_slower_master { name } {
  return [flow_next_flavour $name { _SL _L _L _R }]
}

# the faster flavour of a cell: RVT to LVT, LVT to SLVT
proc flow_faster_master { name } {
  return [flow_next_flavour $name { _R _L _L _SL }]
}

# the worst slack of a min or max path to a pin or through it, in ps, over scenes
proc flow_pin_slack { kind pin side scenes } {
  set paths [find_timing_paths -path_delay $side -$kind $pin -scenes $scenes -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $paths] } { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Timing checks under the margin mended by threshold voltage. Repair adds no hold
# buffer where its delay at SS would take setup under the setup margin, which left the
# slice's port registers 2 ps over hold by the flow's timer and 0.4 ps under it by
# sign-off's. On each such path a cell is swapped for the same cell of the next flavour,
# which keeps its footprint and wires: slower (SLVT to LVT to RVT) for hold, where the
# hold check gains and every setup path through the cell keeps the setup margin at SS;
# faster (RVT to LVT to SLVT) for setup at SS, where setup gains and every hold check
# through the cell keeps the hold margin at both corners in both modes. Returns the
# swapped cells' names.
proc flow_eco_by_vt { check margin other_margin } {
  set hold_scenes { ff ss ff_shift ss_shift }
  if { $check eq "hold" } {
    set side min
    set scenes $hold_scenes
    set other_side max
    set other_scenes ss
    set pick flow_slower_master
    set other setup
    set flavour slower
  } else {
    set side max
    set scenes ss
    set other_side min
    set other_scenes $hold_scenes
    set pick flow_faster_master
    set other hold
    set flavour faster
  }
  set swapped {}
  set refused [dict create]
  while { 1 } {
    set ends [find_timing_paths -path_delay $side -scenes $scenes -slack_max $margin -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1]
    set changed 0
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [flow_pin_slack to $endpoint $side $scenes]
      if { $slack >= $margin } continue
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if { ![llength $pin] || [get_property $pin direction] ne "output" || [get_property $pin is_port] } continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if { [dict exists $refused $name] } continue
        set inst [[ord::get_db_block] findInst $name]
        if { $inst eq "NULL" || [$inst isDoNotTouch] } continue
        set old [$inst getMaster]
        set new [$pick [$old getName]]
        if { $new eq "" } continue
        $inst swapMaster $new
        set gained [flow_pin_slack to $endpoint $side $scenes]
        set kept [flow_pin_slack through [get_full_name $pin] $other_side $other_scenes]
        if { $gained <= $slack || $kept < $other_margin } {
          $inst swapMaster $old
          dict set refused $name 1
          continue
        }
        puts [format "eco: %s %s to %s, %s at %s %.1f to %.1f ps, %s through it %.1f ps" $name \
          [$old getName] [$new getName] $check $endpoint $slack $gained $other $kept]
        lappend swapped $name
        set changed 1
        break
      }
    }
    if { !$changed } break
  }
  puts "eco: [llength $swapped] cells swapped to a $flavour flavour for $check"
  return $swapped
}

# The ECO stage: hold buffers that setup cannot afford come out, hold checks under the
# hold margin and setup checks under the setup margin are mended by threshold voltage
# (for hold a slower flavour rather than a longer hold cell, which setup cannot afford),
# and the nets that changed are routed again, with their old wires taken away. The
# incremental global route starts before the edits, so that it sees which nets they
# change. A layout that meets setup and hold passes through unchanged.
proc flow_eco { top_layer } {
  global flow
  extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
  flow_read_modes_again
  global_route -start_incremental
  set nets [flow_eco_trim_hold_buffers $flow(hold_margin) $flow(setup_margin)]
  set swapped [flow_eco_by_vt hold $flow(hold_margin) $flow(setup_margin)]
  lappend swapped {*}[flow_eco_by_vt setup $flow(setup_margin) $flow(hold_margin)]
  # A swap keeps the footprint, but the incremental session takes the detailed wires
  # off the nets of every cell whose master changed: a slice that had only swaps was
  # saved with eight open nets. Swapped cells' nets are routed again with the rest.
  if { ![llength $nets] && ![llength $swapped] } {
    global_route -end_incremental -allow_congestion
    file copy -force $flow(dir)/routed.odb $flow(dir)/eco.odb
    file copy -force $flow(dir)/routed.def $flow(dir)/eco.def
    puts "eco: nothing to change; $flow(dir)/eco.odb is the routed database"
    return
  }
  # Taking buffers out leaves every other cell where it is, so nothing is placed again:
  # legalizing here moved cells under their routed wires.
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion

  # Only the joined nets are routed: a repair round here would reroute its neighbours
  # as well and leave markers beside them.
  set report [flow_report_file eco_drc.rpt]
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report
  set violations [flow_route_violations $report]
  puts "eco: [llength $nets] joined nets and the nets of [llength $swapped] swapped cells routed again, $violations violations; see $report"

  # The router's clean-up after such a route can leave markers on nets nearby. The
  # edit is then given up and the routed database stands.
  if { $violations } {
    file copy -force $flow(dir)/routed.odb $flow(dir)/eco.odb
    file copy -force $flow(dir)/routed.def $flow(dir)/eco.def
    puts "eco: edit given up for its $violations router violations; $flow(dir)/eco.odb is the routed database"
    return
  }

  # saved ahead of extraction, which drops the router's patches
  flow_save eco
  flow_report_extracted eco
}
