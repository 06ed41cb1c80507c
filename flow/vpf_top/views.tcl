# Top views for the chip: VIEW is lef, SS, TT or FF; they go to FLOW_DIR/views
#
# The abstract and, one corner a session, the Liberty view and SPEF of the final
# database, with the slices as blocks read by their own views of the corner.

source flow/vpf_top/setup.tcl
set view $::env(VIEW)
set views $flow(dir)/views
file mkdir $views

if { $view eq "lef" } {
  flow_write_abstract $flow(dir)/final/$flow(block).odb $views/$flow(block).lef {}
} else {
  # One corner a session: with several loaded, every view gets the slow clock to output.
  set flow(corner) $view
  flow_read_libs
  flow_read_block_libs
  flow_write_timing_view $flow(dir)/final/$flow(block).odb $views $view \
    "source $flow(platform)/setRC.tcl; flow_set_upper_rc" $flow(platform)/rcx_patterns.rules 0
}
