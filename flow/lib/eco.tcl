# ECO on the routed database

# Hold buffers that setup cannot afford. On each path that misses setup at the slow
# corner, take out its hold buffers, the slowest first, while every hold check through
# each one keeps the margin at both corners in both modes. The paths are found again
# after each buffer comes out, since its pins are gone. Returns the nets to route.
proc flow_eco_trim_hold_buffers { margin } {
  set nets {}
  set kept {}
  set removed 0
  while { 1 } {
    set ends [find_timing_paths -path_delay max -scenes ss -slack_max 0 -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1]
    if { !$removed } { puts "eco: [llength $ends] endpoints miss setup at SS" }
    set name [flow_eco_hold_buffer_to_remove $ends $margin kept]
    if { $name eq "" } break

    # a load of the buffer finds the joined net once the buffer is out
    set load ""
    set output [[[ord::get_db_block] findInst $name] findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } { set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    remove_buffers [get_cells $name]
    if { $load ne "" } {
      lappend nets [[[[ord::get_db_block] findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
    }
    incr removed
  }
  puts "eco: $removed hold buffers taken out"
  return $nets
}

# The first hold buffer on a failing path that can go with the hold margin kept, or ""
proc flow_eco_hold_buffer_to_remove { ends margin kept_name } {
  upvar $kept_name kept
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } continue
      set inst [get_cells -of_objects $pin]
      if { ![regexp {^HB} [get_property [get_lib_cells -of_objects $inst] name]] } continue
      set name [get_full_name $inst]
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

# The ECO stage: hold buffers that setup cannot afford come out, and the nets that
# changed are routed again, with their old wires taken away. A layout that meets
# setup passes through unchanged.
proc flow_eco { top_layer } {
  global flow
  extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
  flow_read_modes_again
  set nets [flow_eco_trim_hold_buffers $flow(hold_margin)]
  if { ![llength $nets] } {
    # extraction drops the router's patches, so the routed files are copied as they are
    file copy -force $flow(dir)/routed.odb $flow(dir)/eco.odb
    file copy -force $flow(dir)/routed.def $flow(dir)/eco.def
    puts "eco: nothing to change; $flow(dir)/eco.odb is the routed database"
    return
  }
  flow_eco_route $nets $top_layer
  flow_save eco
}

proc flow_eco_route { nets top_layer } {
  global flow
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  flow_detailed_route_and_repair $top_layer
}
