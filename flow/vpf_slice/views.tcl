# Slice views for the top: VIEW is lef, SS, TT or FF, from the final database

source flow/vpf_slice/setup.tcl
set view $::env(VIEW)
set views $flow(dir)/views
file mkdir $views

if { $view eq "lef" } {
  # the slice routes on M1 to M5, so the top may cross it on M6 and up only
  flow_write_abstract $flow(dir)/final/$flow(block).odb $views/$flow(block).lef { M1 M2 M3 M4 M5 }
} else {
  # One corner a session: with several loaded, every view gets the slow clock to output.
  set flow(corner) $view
  flow_read_libs
  flow_write_timing_view $flow(dir)/final/$flow(block).odb $views $view "source $flow(platform)/setRC.tcl" \
    $flow(platform)/rcx_patterns.rules 1
}
