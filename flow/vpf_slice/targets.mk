# Slice clock tree and detailed route, included by the Makefile after its level rules

.PHONY: clock-slice route-slice
clock-slice: $(slice_dir)/clock.odb
route-slice: $(slice_dir)/routed.odb

# clock tree from the globally routed placement, repair at both corners in both modes
$(slice_dir)/stamps/clock: $(slice_dir)/groute.odb FORCE
	$(call stamp,$(slice_dir)/groute.odb $(slice_flow) flow/vpf_slice/clock.tcl $(slice_sdc) constraints/vpf_slice.shift.sdc)

$(slice_dir)/clock.odb: $(slice_dir)/stamps/clock
	FLOW_DIR=$(slice_dir) $(call layout,flow/vpf_slice/clock.tcl) 2>&1 | tee $(slice_dir)/logs/clock.log

# global and detailed route, extracted timing at both corners
$(slice_dir)/stamps/route: $(slice_dir)/clock.odb FORCE
	$(call stamp,$(slice_dir)/clock.odb $(slice_flow) flow/vpf_slice/route.tcl $(slice_sdc) constraints/vpf_slice.shift.sdc)

$(slice_dir)/routed.odb: $(slice_dir)/stamps/route
	FLOW_DIR=$(slice_dir) THREADS=$(THREADS) $(call layout,flow/vpf_slice/route.tcl) 2>&1 | tee $(slice_dir)/logs/route.log
