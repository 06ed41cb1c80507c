# Modes and corners of the stages after placement

# Setup is repaired at the slow corner and hold at both, in the functional mode and in
# scan shift, whose scan inputs have hold checks of their own. The SRAM has only a
# typical view, which both corners take (the constraints derate it). A level with
# hardened blocks reads each block's view of the corner.
proc flow_load_modes { stage } {
  global flow
  define_corners ss ff
  foreach corner { ss ff } {
    set libs($corner) {}
    foreach lib [flow_platform_libs [string toupper $corner]] {
      # the fast corner has two equal copies of one library
      if { [regexp {_FF_nldm_250407} $lib] } continue
      lappend libs($corner) $lib
    }
    foreach block [flow_blocks] { lappend libs($corner) $flow(views)/${block}_[string toupper $corner].lib }
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
  }
  read_db $flow(dir)/$stage.odb
  set_mode func
  flow_read_constraints
  flow_set_layers
  if { [llength [flow_blocks]] } { flow_set_upper_rc }
  read_sdc -mode shift $flow(shift_sdc)
  foreach corner { ss ff } { define_scene ${corner}_shift -mode shift -liberty $libs($corner) }
  set_scene ss
  set flow(modes) { func shift }
}

# the hardened blocks of the level, if any
proc flow_blocks {} {
  global flow
  if { [info exists flow(blocks)] } { return $flow(blocks) }
  return {}
}

# Port budgets follow the tree: both modes measure the registers' mean arrival again.
proc flow_read_modes_again {} {
  global flow
  set ::clock_tree_built 1
  read_sdc -mode func $flow(sdc)
  read_sdc -mode shift $flow(shift_sdc)
  # a stage that times some paths more tightly than the constraints sets this command
  if { [info exists flow(after_constraints)] } { eval $flow(after_constraints) }
  set_scene ss
}

# latency and skew at each corner, and the five worst ends of each scene
proc flow_report_corners { stage } {
  set file [flow_report_file ${stage}_corners.rpt]
  set out [open $file w]
  foreach { scene sides } { ss { max min } ff { max min } ss_shift min ff_shift min } {
    foreach side $sides {
      set check [dict get { max setup min hold } $side]
      set ends [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
      set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
      puts [format "timing: %s %s %s worst slack %.1f ps" $stage $scene $check $worst]
      puts $out [format "%s %s worst slack %.1f ps" $scene $check $worst]
      foreach end $ends {
        puts $out [format "  %-10.1f %s" [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  close $out
  foreach scene { ss ff } {
    report_clock_latency -scenes $scene >> $file
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_skew -hold -scenes $scene >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Slew and load repair on the nets that case analysis holds constant in every mode
# (scan_en's and test_mode's trees), whose slew the timer otherwise leaves unchecked,
# behind the ports' buffers too. The constraints are read again afterwards.
proc flow_repair_held_nets {} {
  global flow
  set held [get_ports { scan_en test_mode }]
  if { [info exists flow(modes)] } {
    foreach mode $flow(modes) {
      set_mode $mode
      unset_case_analysis $held
    }
    set_scene ss
  } else {
    unset_case_analysis $held
  }
  repair_design
  if { [info exists flow(modes)] } {
    flow_read_modes_again
  } else {
    read_sdc $flow(sdc)
  }
}
