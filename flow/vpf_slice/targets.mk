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

# Hold buffers that setup cannot afford taken out, and their nets routed again. A
# database copied unchanged keeps the routed one's date, so it is touched.
.PHONY: eco-slice
eco-slice: $(slice_dir)/eco.odb

$(slice_dir)/stamps/eco: $(slice_dir)/routed.odb FORCE
	$(call stamp,$(slice_dir)/routed.odb $(slice_flow) flow/vpf_slice/eco.tcl $(slice_sdc) constraints/vpf_slice.shift.sdc)

$(slice_dir)/eco.odb: $(slice_dir)/stamps/eco
	FLOW_DIR=$(slice_dir) THREADS=$(THREADS) $(call layout,flow/vpf_slice/eco.tcl) 2>&1 | tee $(slice_dir)/logs/eco.log
	@touch $@

.PHONY: final-slice gds-slice
final-slice: $(slice_dir)/final/vpf_slice.odb
gds-slice: $(slice_dir)/final/vpf_slice.gds

# fill of every row, decap only clear of the wires, supplies joined, final database
$(slice_dir)/stamps/final: $(slice_dir)/eco.odb FORCE
	$(call stamp,$(slice_dir)/eco.odb $(slice_flow) flow/vpf_slice/final.tcl $(slice_sdc))

$(slice_dir)/final/vpf_slice.odb: $(slice_dir)/stamps/final
	FLOW_DIR=$(slice_dir) THREADS=$(THREADS) $(call layout,flow/vpf_slice/final.tcl) 2>&1 | tee $(slice_dir)/logs/final.log

$(slice_dir)/final/vpf_slice.def $(slice_dir)/final/vpf_slice.v: $(slice_dir)/final/vpf_slice.odb

# The GDS: the final DEF with the platform's cell layouts by KLayout. The platform has no
# layout of the SRAM, which stays an empty cell, a black box to the checks.
PYTHON_EXE ?= python3
slice_platform := $(FLOW_HOME)/platforms/asap7
slice_lefs := $(slice_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(slice_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(slice_platform)/lef/fakeram_256x64.lef
slice_gds := $(foreach vt,R L SL,$(slice_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(slice_dir)/stamps/gds: $(slice_dir)/final/vpf_slice.def FORCE
	$(call stamp,$(slice_dir)/final/vpf_slice.def flow/lib/stream.py $(slice_lefs) $(slice_gds))

$(slice_dir)/final/vpf_slice.gds: $(slice_dir)/stamps/gds
	$(PYTHON_EXE) flow/lib/stream.py --def $(slice_dir)/final/vpf_slice.def --top vpf_slice \
	  --tech $(slice_platform)/KLayout/asap7.lyt --lef $(slice_lefs) --gds $(slice_gds) \
	  --empty 'fakeram_256x64' --out $@ 2>&1 | tee $(slice_dir)/logs/gds.log

# The slice's IR-drop feed points for sign-off, where the top's M8 straps cross the
# slice's M5 straps, the same in every copy since the M8 mesh repeats with the slices.
.PHONY: feed-points-slice
feed-points-slice: $(slice_dir)/final/vpf_slice.def $(top_dir)/floorplan.odb
	python3 flow/lib/feed_points.py --top $(top_dir)/floorplan.def --slice $(slice_dir)/final/vpf_slice.def \
	  --copy 'g_channel[1].u_slice' --out signoff/vpf_slice.feed.toml
