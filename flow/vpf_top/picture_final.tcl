# Top final picture

source flow/vpf_top/setup.tcl
flow_picture_final $flow(dir)/final/vpf_top.def [list $flow(views)/vpf_slice.lef] $flow(reports)/vpf_top 0.6
