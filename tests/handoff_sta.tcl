# Timing of one hand-off folder alone
#
# Runs in sta with these variables, and reads nothing but the files that the folder's
# MANIFEST.txt names, from the folder itself:
#   HANDOFF_DIR      the hand-off folder, build/handoff/LEVEL/STATE
#   HANDOFF_MODE     func or shift
#   HANDOFF_CORNER   SS, TT or FF
#   HANDOFF_RESULT   the file that gets the session's figures
# It prints, in ps, the worst setup and hold slack of the design, of paths that end at an
# output port and of paths whose worst path starts at an input port, one path an end as
# sign-off's timing counts them.

set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# the folder's files by kind
set manifest [open $folder/MANIFEST.txt]
set files {}
set design ""
foreach line [split [read $manifest] \n] {
  if { [regexp {^# Hand-off of (\S+),} $line -> design] } continue
  if { $line eq "" || [string index $line 0] eq "#" } continue
  lassign $line kind name
  if { [string first / $name] >= 0 } { error "handoff-sta: $name lies outside the folder" }
  dict lappend files $kind $folder/$name
}
close $manifest
if { $design eq "" } { error "handoff-sta: $folder/MANIFEST.txt names no design" }
proc handoff_files { kind } {
  global files folder
  if { ![dict exists $files $kind] } { error "handoff-sta: $folder has no file of kind $kind" }
  return [dict get $files $kind]
}

# read libraries, netlist, parasitics and constraints
foreach library [concat [handoff_files cells_liberty_$corner] [handoff_files macro_liberty]] { read_liberty $library }
if { [dict exists $files block_liberty_$corner] } {
  foreach library [handoff_files block_liberty_$corner] { read_liberty $library }
}
read_verilog [handoff_files netlist]
link_design $design
read_spef [handoff_files spef]
read_sdc [handoff_files sdc_${mode}_$corner]

# Recovery, removal and clock-gating checks are off by default in sta; sign-off turns
# them on.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# unannotated nets
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# The worst slack of a list of path ends, in ps, or "none".
proc handoff_worst { paths } {
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "none" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

# worst slacks, one path an end
set out [open $::env(HANDOFF_RESULT) w]
foreach { side check } { max setup min hold } {
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000]
  set at_outputs {}
  set from_inputs {}
  foreach path $paths {
    if { [[get_property $path endpoint] is_top_level_port] } { lappend at_outputs $path }
    if { [[get_property $path startpoint] is_top_level_port] } { lappend from_inputs $path }
  }
  set worst [handoff_worst $paths]
  if { $worst eq "none" } { error "handoff-sta: no $check check in $folder, mode $mode, corner $corner" }
  set line [format "%s %s %s %s %s %s %s" [file tail [file dirname $folder]] [file tail $folder] $mode $corner \
    $check $worst "[handoff_worst $at_outputs] [handoff_worst $from_inputs]"]
  puts "handoff-sta: $line"
  puts $out $line
}
close $out
