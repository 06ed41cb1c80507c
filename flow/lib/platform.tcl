# Platform, design and database

# ASAP7 files of the cell library and of the macros named in flow(macros)
proc flow_platform_lefs {} {
  global flow
  set lefs [list $flow(platform)/lef/asap7_tech_1x_201209.lef]
  foreach vt $flow(vts) {
    lappend lefs $flow(platform)/lef/asap7sc7p5t_28_[string map { VT {} } $vt]_1x_220121a.lef
  }
  foreach macro $flow(macros) { lappend lefs $flow(platform)/lef/$macro.lef }
  return $lefs
}

proc flow_platform_libs { corner } {
  global flow
  set libs {}
  foreach vt $flow(vts) {
    foreach group { AO INVBUF OA SEQ SIMPLE } {
      lappend libs {*}[glob $flow(platform)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  # the macros have a typical view only, which the constraints derate
  foreach macro $flow(macros) { lappend libs $flow(platform)/lib/NLDM/$macro.lib }
  return $libs
}

# read the cells of the slow corner; the first library sets the units
proc flow_read_libs {} {
  global flow
  foreach lib [flow_platform_libs $flow(corner)] { read_liberty $lib }
}

proc flow_read_lefs {} {
  foreach lef [flow_platform_lefs] { read_lef $lef }
}

# constraints, wire values and the cells that no step may pick
proc flow_read_constraints {} {
  global flow
  read_sdc $flow(sdc)
  source $flow(platform)/setRC.tcl
  set_dont_use $flow(dont_use)
}

# routing layers, once the tracks exist
proc flow_set_layers {} {
  global flow
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

# open the database of a stage
proc flow_load { stage } {
  global flow
  puts "flow: $flow(block) from $stage"
  flow_read_libs
  read_db $flow(dir)/$stage.odb
  flow_read_constraints
  flow_set_layers
}

# save a stage as database and DEF
proc flow_save { stage } {
  global flow
  write_db $flow(dir)/$stage.odb
  write_def $flow(dir)/$stage.def
  puts "flow: wrote $flow(dir)/$stage.odb and .def"
}

proc flow_matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

proc flow_report_file { name } {
  global flow
  file mkdir $flow(reports)
  return $flow(reports)/$name
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}
