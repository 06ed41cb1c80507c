# Hand-off parasitics of a final layout
#
# Runs in openroad from the repository's root with these variables:
#   FLOW_DIR        the level's build folder
#   HANDOFF_BLOCK   vpf_slice or vpf_top
#   HANDOFF_DEF     the level's final DEF
#   HANDOFF_VIEWS   the slice's views folder of the same state (top only)
#   HANDOFF_RC      the kit's wire values (setRC.tcl), whose via resistances are taken
#   HANDOFF_RULES   the kit's extraction rules
#   HANDOFF_OUT     the SPEF to write
# The kit has one set of extraction rules, so one SPEF serves every corner. laypnr's
# extractor gave the slice 10% more capacitance than sign-off's (44.8 pF against 40.6),
# so the hand-off takes openroad's, which reads the final DEF, not laypnr's database.
# The clock measurements (tests/measure.mk and its selftest) time with this extraction too.

source flow/$::env(HANDOFF_BLOCK)/setup.tcl

# read the layout
foreach lef [flow_platform_lefs] { read_lef $lef }
foreach block [flow_blocks] { read_lef $::env(HANDOFF_VIEWS)/$block.lef }
read_def $::env(HANDOFF_DEF)

# The extractor takes a via's resistance from the database, whose technology LEF gives
# none; the kit's wire values give each cut layer's, in kilohm, so set those.
set vias 0
set in [open $::env(HANDOFF_RC)]
foreach line [split [read $in] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kilohm * 1000.0 }]
    incr vias
  }
}
close $in
if { !$vias } { error "handoff: no via resistance in $::env(HANDOFF_RC)" }

# extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT), $vias via layers from $::env(HANDOFF_RC)"
