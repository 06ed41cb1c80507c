# Block synthesis

# read the words
array set opt { -threads 8 -vts {LVT RVT} -corner SS -block_lib {} -blackbox {} }
while { [string match -* [lindex $argv 0]] } {
  set argv [lassign $argv name value]
  set opt($name) $value
}
set files $argv
foreach name { -top -sdc -netlist -reports } {
  if { ![info exists opt($name)] } { error "synth.tcl needs $name" }
}
set top $opt(-top)
set reports $opt(-reports)
file mkdir $reports [file dirname $opt(-netlist)]
puts "synth: $top at $opt(-corner) in $opt(-vts), [llength $files] files, $opt(-threads) threads"
set_thread_count $opt(-threads)

# libraries: cells first, since the first sets the units, then the SRAM
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt $opt(-vts) {
  foreach group { AO INVBUF OA SEQ SIMPLE } {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$opt(-corner)_nldm_*.lib*]
  }
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 has no scan twin; scan flops come only from the scan swap
read_liberty -dont_use { DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* } {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $opt(-vts) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map { VT {} } $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# hardened blocks stay black boxes, timed by their slow views
foreach lib $opt(-block_lib) { read_liberty $lib }
foreach module $opt(-blackbox) { read_rtl -blackbox $module }

# sources
read_rtl -top $top -unit_per_file {*}$files
set_reset_inputs rst_n
set_flatten_separator .

# keep every register of the text, so that the sign-off check of the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The CRC is written as 64 serial steps; build its XOR network anew as balanced trees.
set_design_rules -rebuild parities
set_tie_cells -per_port

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $opt(-sdc)

synthesize -effort high
report_results > $reports/synth_results.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
report_cell_usage -flat > $reports/synth_cell_usage.rpt
write_netlist $opt(-netlist)

# count cells by threshold and the cells that the late kit update bans
set counts [dict create total 0 macro 0 LVT 0 RVT 0 SLVT 0]
set banned [dict create]
set vt_of { R RVT L LVT SL SLVT }
set in [open $reports/synth_cell_usage.rpt]
while { [gets $in line] >= 0 } {
  if { ![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_\S+)$} $line -> count cell] } continue
  dict incr counts total $count
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $cell -> tag] } {
    dict incr counts [dict get $vt_of $tag] $count
  } else {
    dict incr counts macro $count
  }
  # SLVT XOR2 and XNOR2, and every cell below x1 drive in all thresholds
  if { [regexp {^X(N)?OR2.*_SL$} $cell] } {
    dict incr banned "[regsub {_ASAP7_75t_SL$} $cell {}] (SLVT)" $count
  } elseif { [regexp {x0?p\d+_ASAP7} $cell] } {
    dict incr banned [regsub {_ASAP7_75t_.*$} $cell {}] $count
  }
}
close $in

set out [open $reports/synth_cells.rpt w]
set cells [dict get $counts total]
puts $out "cells $cells"
foreach key { LVT RVT SLVT macro } {
  puts $out [format "%-6s %7d  %5.1f%%" $key [dict get $counts $key] [expr { 100.0 * [dict get $counts $key] / max($cells, 1) }]]
}
set banned_total 0
foreach kind [lsort [dict keys $banned]] { incr banned_total [dict get $banned $kind] }
puts $out "banned $banned_total"
foreach kind [lsort [dict keys $banned]] {
  puts $out [format "  %-20s %6d" $kind [dict get $banned $kind]]
}
close $out
puts "synth: $cells cells, SLVT [dict get $counts SLVT], banned $banned_total; see $reports/synth_cells.rpt"
