# Views of a level after the ECO
#
# As flow/vpf_slice/views.tcl and flow/vpf_top/views.tcl make them before the ECO, here
# with the kit's wire values and extraction rules, each from the level's final database
# (filled), which the hand-off delivers: the slice's for the top's ECO stages and the
# chip, the top's for the chip.
# VIEW is lef, SS, TT or FF; the views go to ECO_DIR/views. The ECO moves no pin, so
# the abstract keeps its pins.

source flow/eco/common.tcl
set view $::env(VIEW)
set views $eco(dir)/views
file mkdir $views

set db $eco(dir)/final/$flow(block).odb
set set_rc eco_set_rc
if { $eco(block) eq "vpf_slice" } {
  # the slice routes on M1 to M5, so the top may cross it on M6 and up only
  set obstruct { M1 M2 M3 M4 M5 }
} else {
  set obstruct {}
}

if { $view eq "lef" } {
  flow_write_abstract $db $views/$flow(block).lef $obstruct
} else {
  # One corner a session: with several loaded, every view gets the slow clock to output.
  set flow(corner) $view
  flow_read_libs
  if { [llength [flow_blocks]] } { flow_read_block_libs }
  flow_write_timing_view $db $views $view $set_rc $eco(rules) [expr { $eco(block) eq "vpf_slice" }]
}
