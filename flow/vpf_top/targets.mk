# Slice views and the top level, included by the Makefile after its level rules
#
# The level rules build the top's stages. The rules here write the slice's views, which
# every stage of the top reads, and synthesize the top with each slice as a black box.

# views of the placed slice: its LEF abstract and one Liberty view a corner
slice_views := $(slice_dir)/views
slice_view_files := $(slice_views)/vpf_slice.lef $(foreach corner,SS TT FF,$(slice_views)/vpf_slice_$(corner).lib)

.PHONY: views-slice
views-slice: $(slice_view_files)

# the views keep their stamp and logs in their own folder
$(slice_views)/stamps/views: $(slice_dir)/placed.odb FORCE
	$(call stamp,$(slice_dir)/placed.odb $(slice_flow) flow/vpf_slice/views.tcl $(slice_sdc))

$(slice_views)/vpf_slice.lef: $(slice_views)/stamps/views
	@mkdir -p $(slice_views)/logs
	FLOW_DIR=$(slice_dir) VIEW=lef $(call layout,flow/vpf_slice/views.tcl) 2>&1 | tee $(slice_views)/logs/lef.log

# With several corners in one session, every view gets the slow clock to output, so
# each corner is written in a session of its own.
$(slice_views)/vpf_slice_%.lib: $(slice_views)/stamps/views
	@mkdir -p $(slice_views)/logs
	FLOW_DIR=$(slice_dir) VIEW=$* $(call layout,flow/vpf_slice/views.tcl) 2>&1 | tee $(slice_views)/logs/$*.log

# The top's synthesis keeps each slice a black box, timed by its slow view.
$(top_dir)/stamps/synth-views: $(slice_views)/vpf_slice_SS.lib FORCE
	$(call stamp,$(slice_views)/vpf_slice_SS.lib)

$(top_dir)/synth/vpf_top.v: $(top_dir)/stamps/synth-views
$(top_dir)/synth/vpf_top.v: synthesize = $(call synthesize_with_blocks,$(1),$(2),$(3),$(4),$(5),$(slice_views)/vpf_slice_SS.lib,vpf_slice)

# every later stage of the top reads the abstract and the views
top_flow += $(slice_view_files)
$(top_dir)/stamps/floorplan: $(slice_view_files)

# Top clock tree and detailed route

.PHONY: clock-top route-top
clock-top: $(top_dir)/clock.odb
route-top: $(top_dir)/routed.odb

# clock tree from the globally routed placement, repair at both corners in both modes
$(top_dir)/stamps/clock: $(top_dir)/groute.odb FORCE
	$(call stamp,$(top_dir)/groute.odb $(top_flow) flow/vpf_top/clock.tcl $(top_sdc) constraints/vpf_top.shift.sdc)

$(top_dir)/clock.odb: $(top_dir)/stamps/clock
	FLOW_DIR=$(top_dir) $(call layout,flow/vpf_top/clock.tcl) 2>&1 | tee $(top_dir)/logs/clock.log

# global and detailed route on M1 to M7, extracted timing at both corners
$(top_dir)/stamps/route: $(top_dir)/clock.odb FORCE
	$(call stamp,$(top_dir)/clock.odb $(top_flow) flow/vpf_top/route.tcl $(top_sdc) constraints/vpf_top.shift.sdc)

$(top_dir)/routed.odb: $(top_dir)/stamps/route
	FLOW_DIR=$(top_dir) THREADS=$(THREADS) $(call layout,flow/vpf_top/route.tcl) 2>&1 | tee $(top_dir)/logs/route.log
