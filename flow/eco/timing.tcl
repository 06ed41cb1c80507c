# ECO timing of a stage with the kit's wire values
#
# ECO_STAGE names a database in ECO_DIR, such as the signed-off one linked there as
# signed.odb: extracted with the kit's rules, timed at both corners in both modes.

source flow/eco/common.tcl
eco_load_modes $::env(ECO_STAGE)
eco_threads
eco_extract
flow_report_corners timing_$::env(ECO_STAGE)
flow_report_timing timing_$::env(ECO_STAGE)
eco_report_banned timing_$::env(ECO_STAGE)
