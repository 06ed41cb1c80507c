# Areas of a layout by kind of cell

# fill, decap, tap, macro or cell, by master name
proc kind_of { master } {
  if { [string match FILLER* $master] } { return fill }
  if { [string match DECAP* $master] } { return decap }
  if { [string match TAPCELL* $master] } { return tap }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master] } { return cell }
  return macro
}

# The masters of a DEF with their counts, and its core from the rows, read as text. An
# unreadable file or an unparsed component is an error.
proc read_def_summary { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  set in [open $file]
  set counts [dict create]
  set units 0
  set expected -1
  set parsed 0
  set core {}
  set in_components 0
  while { [gets $in line] >= 0 } {
    if { $in_components } {
      if { [regexp {^\s*END COMPONENTS} $line] } break
      if { [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] } {
        dict incr counts $master
        incr parsed
      }
      continue
    }
    if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] } continue
    if { [regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site_name x y columns rows step_x step_y] } {
      set site ""
      foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if { $site ne "NULL" } break
      }
      if { $site eq "" || $site eq "NULL" } {
        close $in
        error "$file: unknown site $site_name"
      }
      set box [list $x $y [expr { $x + ($columns - 1) * $step_x + [$site getWidth] }] \
        [expr { $y + ($rows - 1) * $step_y + [$site getHeight] }]]
      if { ![llength $core] } {
        set core $box
      } else {
        set core [list [expr { min([lindex $core 0], [lindex $box 0]) }] [expr { min([lindex $core 1], [lindex $box 1]) }] \
          [expr { max([lindex $core 2], [lindex $box 2]) }] [expr { max([lindex $core 3], [lindex $box 3]) }]]
      }
      continue
    }
    if { [regexp {^COMPONENTS (\d+)} $line -> expected] } { set in_components 1 }
  }
  close $in
  if { $units == 0 || ![llength $core] || $expected <= 0 || $parsed != $expected } {
    error "$file: units $units, [expr { [llength $core] ? {rows} : {no rows} }], $parsed of $expected components parsed"
  }
  lassign $core x0 y0 x1 y1
  set core_area [expr { double($x1 - $x0) * ($y1 - $y0) / $units / $units }]
  return [list $counts $core_area]
}

# area by kind in um2 from master counts; an unknown master is an error
proc areas_of { counts } {
  set areas [dict create fill 0.0 decap 0.0 tap 0.0 macro 0.0 cell 0.0]
  foreach master [dict keys $counts] {
    set found [[ord::get_db] findMaster $master]
    if { $found eq "NULL" } {
      error "master $master is unknown"
    }
    set kind [kind_of $master]
    if { $kind eq "cell" && [$found isBlock] } { set kind macro }
    set area [expr { [def_um [$found getWidth]] * [def_um [$found getHeight]] * [dict get $counts $master] }]
    dict set areas $kind [expr { [dict get $areas $kind] + $area }]
  }
  return $areas
}

# Utilization counts cells, taps and macros, and leaves fill and decap aside.
proc used_area { areas } {
  expr { [dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro] }
}

proc def_um { dbu } {
  expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }
}
