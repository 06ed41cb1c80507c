# Slice views and the top level, included by the Makefile after its level rules
#
# The level rules build the top's stages. The rules here write the slice's views, which
# every stage of the top reads, and synthesize the top with each slice as a black box.

# views of the slice's final database: its LEF abstract, and one Liberty view and SPEF a corner
slice_views := $(slice_dir)/views
slice_view_files := $(slice_views)/vpf_slice.lef $(foreach corner,SS TT FF,$(slice_views)/vpf_slice_$(corner).lib)

.PHONY: views-slice
views-slice: $(slice_view_files)

# the views keep their stamp and logs in their own folder
$(slice_views)/stamps/views: $(slice_dir)/final/vpf_slice.odb FORCE
	$(call stamp,$(slice_dir)/final/vpf_slice.odb $(slice_flow) flow/vpf_slice/views.tcl $(slice_sdc))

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

# Clock tree from the globally routed placement, repair at both corners in both modes.
# The slices' clk pins are balanced to the arrival measured at the slice's registers.
$(top_dir)/stamps/clock: $(top_dir)/groute.odb $(slice_views)/vpf_slice_SS.lib FORCE
	$(call stamp,$(top_dir)/groute.odb $(top_flow) $(slice_views)/vpf_slice_SS.insertion flow/vpf_top/clock.tcl flow/vpf_top/clock_balance.tcl $(top_sdc) constraints/vpf_top.shift.sdc)

$(top_dir)/clock.odb: $(top_dir)/stamps/clock
	FLOW_DIR=$(top_dir) $(call layout,flow/vpf_top/clock.tcl) 2>&1 | tee $(top_dir)/logs/clock.log

# global and detailed route on M1 to M7, the slices' clocks balanced again on the
# routed layout, repair and extracted timing at both corners
$(top_dir)/stamps/route: $(top_dir)/clock.odb FORCE
	$(call stamp,$(top_dir)/clock.odb $(top_flow) $(slice_views)/vpf_slice_SS.insertion flow/vpf_top/route.tcl flow/vpf_top/clock_balance.tcl $(top_sdc) constraints/vpf_top.shift.sdc)

$(top_dir)/routed.odb: $(top_dir)/stamps/route
	FLOW_DIR=$(top_dir) THREADS=$(THREADS) $(call layout,flow/vpf_top/route.tcl) 2>&1 | tee $(top_dir)/logs/route.log

# Hold buffers that setup cannot afford taken out, and their nets routed again. A
# database copied unchanged keeps the routed one's date, so it is touched.
.PHONY: eco-top
eco-top: $(top_dir)/eco.odb

$(top_dir)/stamps/eco: $(top_dir)/routed.odb FORCE
	$(call stamp,$(top_dir)/routed.odb $(top_flow) $(slice_views)/vpf_slice_SS.insertion flow/vpf_top/eco.tcl flow/vpf_top/clock_balance.tcl flow/vpf_top/flat_budgets.tcl $(top_sdc) constraints/vpf_top.shift.sdc)

$(top_dir)/eco.odb: $(top_dir)/stamps/eco
	FLOW_DIR=$(top_dir) THREADS=$(THREADS) $(call layout,flow/vpf_top/eco.tcl) 2>&1 | tee $(top_dir)/logs/eco.log
	@touch $@

.PHONY: final-top gds-top feed-points-top
final-top: $(top_dir)/final/vpf_top.odb
gds-top: $(top_dir)/final/vpf_top.gds

# fill, supplies joined, final database, DEF and netlist
$(top_dir)/stamps/final: $(top_dir)/eco.odb FORCE
	$(call stamp,$(top_dir)/eco.odb $(top_flow) flow/vpf_top/final.tcl $(top_sdc))

$(top_dir)/final/vpf_top.odb: $(top_dir)/stamps/final
	FLOW_DIR=$(top_dir) THREADS=$(THREADS) $(call layout,flow/vpf_top/final.tcl) 2>&1 | tee $(top_dir)/logs/final.log

$(top_dir)/final/vpf_top.def $(top_dir)/final/vpf_top.v: $(top_dir)/final/vpf_top.odb

# the top's GDS: its final DEF with the cells' layouts and the slice's own GDS
$(top_dir)/stamps/gds: $(top_dir)/final/vpf_top.def $(slice_dir)/final/vpf_slice.gds FORCE
	$(call stamp,$(top_dir)/final/vpf_top.def $(slice_dir)/final/vpf_slice.gds $(slice_views)/vpf_slice.lef flow/lib/stream.py $(slice_lefs) $(slice_gds))

$(top_dir)/final/vpf_top.gds: $(top_dir)/stamps/gds
	$(PYTHON_EXE) flow/lib/stream.py --def $(top_dir)/final/vpf_top.def --top vpf_top \
	  --tech $(slice_platform)/KLayout/asap7.lyt --lef $(slice_lefs) $(abspath $(slice_views)/vpf_slice.lef) \
	  --gds $(slice_gds) $(slice_dir)/final/vpf_slice.gds \
	  --empty 'fakeram_256x64' --out $@ 2>&1 | tee $(top_dir)/logs/gds.log

# The top's IR-drop feed points for sign-off: the M9 straps under each bump pad.
# 16 um pads, each rail's pads on a 40 um grid, the closest that the rail allows.
feed-points-top: $(top_dir)/floorplan.odb
	python3 flow/lib/bump_points.py --def $(top_dir)/floorplan.def --pitch 40 --pad 16 --step 2 \
	  --out signoff/vpf_top.feed.toml

# the top's views for the chip, from its final database: its abstract, and one
# Liberty view and SPEF a corner, each in a session of its own
top_views := $(top_dir)/views
top_view_files := $(top_views)/vpf_top.lef $(foreach corner,SS TT FF,$(top_views)/vpf_top_$(corner).lib)

.PHONY: views-top
views-top: $(top_view_files)

$(top_views)/stamps/views: $(top_dir)/final/vpf_top.odb $(slice_view_files) FORCE
	$(call stamp,$(top_dir)/final/vpf_top.odb $(slice_view_files) $(top_flow) flow/vpf_top/views.tcl $(top_sdc))

$(top_views)/vpf_top.lef: $(top_views)/stamps/views
	@mkdir -p $(top_views)/logs
	FLOW_DIR=$(top_dir) VIEW=lef $(call layout,flow/vpf_top/views.tcl) 2>&1 | tee $(top_views)/logs/lef.log

$(top_views)/vpf_top_%.lib: $(top_views)/stamps/views
	@mkdir -p $(top_views)/logs
	FLOW_DIR=$(top_dir) VIEW=$* $(call layout,flow/vpf_top/views.tcl) 2>&1 | tee $(top_views)/logs/$*.log
