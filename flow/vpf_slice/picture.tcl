# Slice pictures

source flow/vpf_slice/setup.tcl
flow_pictures $flow(dir)/groute.def $flow(reports)/groute_congestion.rpt $flow(reports)/vpf_slice
