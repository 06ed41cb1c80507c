# Slice final picture

source flow/vpf_slice/setup.tcl
flow_picture_final $flow(dir)/final/vpf_slice.def {} $flow(reports)/vpf_slice 0.2
