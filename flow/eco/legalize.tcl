# ECO legalization of the changed cells
#
# Every cell that the swap left as it was is LOCKED while the legalizer runs, and PLACED
# again after it, so that only swapped and new cells move, unless that leaves a changed
# cell no room: then the unchanged cells near it are freed, and listed in moved.txt,
# whose nets are routed again. Macros, taps and other fixed cells keep their own status.

source flow/eco/common.tcl
eco_threads
file delete -force $eco(dir)/moved.txt [flow_report_file legalize.rpt]
eco_load $eco(dir)/swap.odb
set changed [eco_changed]

# legalize with the unchanged cells locked
set before [eco_places]
set freed [eco_place_changed $changed]
check_placement

# cells moved and how far; a locked cell that moved is an error
set freed_moved [eco_report_displacement legalize.rpt $before $changed $freed]
if { [llength $freed_moved] } {
  set out [open $eco(dir)/moved.txt w]
  foreach name $freed_moved { puts $out $name }
  close $out
}
puts "eco: [llength $freed_moved] of [dict size $freed] freed unchanged cells moved; listed in $eco(dir)/moved.txt"
flow_save legal
