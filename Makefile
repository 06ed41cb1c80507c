# Cagliari-VPF build

THREADS ?= 8
SYNTH_VTS ?= LVT RVT
BUILD := build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# source files of a level, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# A stage is redone when the content of its inputs changes, not their dates: each stage
# has a stamp with the hashes of its inputs, rewritten only when they differ.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# $(call level,LEVEL,BLOCK): the stages of one level
define level
$(1)_dir := $(BUILD)/$(2)
$(1)_flow := flow/lib/*.tcl flow/$(2)/setup.tcl
$(1)_sdc := constraints/$(2).func.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) groute-$(1) picture-$(1) early-$(1) clean-$(1)
synth-$(1): $$($(1)_dir)/synth/$(2).v
floorplan-$(1): $$($(1)_dir)/floorplan.odb
place-$(1): $$($(1)_dir)/placed.odb
groute-$(1): $$($(1)_dir)/groute.odb $$($(1)_dir)/reports/$(2).png
picture-$(1): $$($(1)_dir)/reports/$(2).png

# synthesis at the slow corner
$$($(1)_dir)/stamps/synth: FORCE
	$$(call stamp,$$(call design_files,$(2)) tools/synth.tcl $$($(1)_sdc),$$(SYNTH_VTS))

$$($(1)_dir)/synth/$(2).v: $$($(1)_dir)/stamps/synth
	@mkdir -p $$($(1)_dir)/logs
	$$(call synthesize,$(2),$$($(1)_sdc),$$@,$$($(1)_dir)/reports,$$(call design_files,$(2))) \
	  2>&1 | tee $$($(1)_dir)/logs/synth.log

# floorplan, pins, taps, power grid and scan flip-flops
$$($(1)_dir)/stamps/floorplan: $$($(1)_dir)/synth/$(2).v FORCE
	$$(call stamp,$$($(1)_dir)/synth/$(2).v $$($(1)_flow) flow/$(2)/floorplan.tcl flow/$(2)/pin_order.txt $$($(1)_sdc))

$$($(1)_dir)/floorplan.odb: $$($(1)_dir)/stamps/floorplan
	@mkdir -p $$($(1)_dir)/logs
	FLOW_DIR=$$($(1)_dir) $$(call layout,flow/$(2)/floorplan.tcl) 2>&1 | tee $$($(1)_dir)/logs/floorplan.log

# placement, scan stitching and repair
$$($(1)_dir)/stamps/place: $$($(1)_dir)/floorplan.odb FORCE
	$$(call stamp,$$($(1)_dir)/floorplan.odb $$($(1)_flow) flow/$(2)/place.tcl $$($(1)_sdc))

$$($(1)_dir)/placed.odb: $$($(1)_dir)/stamps/place
	FLOW_DIR=$$($(1)_dir) $$(call layout,flow/$(2)/place.tcl) 2>&1 | tee $$($(1)_dir)/logs/place.log

# global route and congestion
$$($(1)_dir)/stamps/groute: $$($(1)_dir)/placed.odb FORCE
	$$(call stamp,$$($(1)_dir)/placed.odb $$($(1)_flow) flow/$(2)/groute.tcl $$($(1)_sdc))

$$($(1)_dir)/groute.odb: $$($(1)_dir)/stamps/groute
	FLOW_DIR=$$($(1)_dir) $$(call layout,flow/$(2)/groute.tcl) 2>&1 | tee $$($(1)_dir)/logs/groute.log

# layout and congestion pictures
$$($(1)_dir)/stamps/picture: $$($(1)_dir)/groute.odb FORCE
	$$(call stamp,$$($(1)_dir)/groute.def $$($(1)_dir)/reports/groute_congestion.rpt $$($(1)_flow) flow/$(2)/picture.tcl)

$$($(1)_dir)/reports/$(2).png: $$($(1)_dir)/stamps/picture
	FLOW_DIR=$$($(1)_dir) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/$(2)/picture.tcl \
	  2>&1 | tee $$($(1)_dir)/logs/picture.log

# constraints and taps before routing, in both modes
early-$(1): $$($(1)_dir)/placed.odb
	signoff run signoff/$(2).toml --early $$($(1)_dir)/placed.def -j $(THREADS)

clean-$(1):
	rm -rf $$($(1)_dir)
endef

$(eval $(call level,slice,vpf_slice))
$(eval $(call level,top,vpf_top))

# the slice's clock tree and routing, its views and the top's use of them
include flow/vpf_slice/targets.mk
include flow/vpf_top/targets.mk

# tests of the project, and the project's own checks of what sign-off does not measure
include tests/tests.mk
include tests/measure.mk
include tests/scan.mk
include tests/flat.mk
include tests/pins.mk
include flow/kit/kit.mk
include flow/eco/eco.mk
include flow/handoff/handoff.mk

# Sign-off: every level to GDS, the sign-off command at each level, slice first, and the
# project's own checks; then the kit update's ECO at each level and the same for it
# (SIGNOFF_ECO_STEPS). Every step runs; the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars instead, which compare the figures
# with the record of an earlier run; SIGNOFF_FLAGS_NAME sets the flags of configuration
# NAME alone.
SIGNOFF_FLAGS ?= --record
signoff_flags = $(or $(SIGNOFF_FLAGS_$(1)),$(SIGNOFF_FLAGS))
SIGNOFF_STEPS := signoff-slice measure-slice scan-slice pins-slice signoff-top measure-top scan-top pins-top \
  flat-timing flat-clocks $(SIGNOFF_ECO_STEPS) handoff-sta measure-selftest scan-selftest flat-selftest pins-selftest \
  handoff-sta-selftest

.PHONY: signoff signoff-slice signoff-top
signoff:
	@failed=(); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed+=($$step); \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff: failed steps: $${failed[*]}"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-slice: $(slice_dir)/final/vpf_slice.gds $(slice_view_files)
	signoff run signoff/vpf_slice.toml -j $(THREADS) $(call signoff_flags,vpf_slice)

signoff-top: $(top_dir)/final/vpf_top.gds
	signoff run signoff/vpf_top.toml -j $(THREADS) $(call signoff_flags,vpf_top)

# pictures of each level's final layout
.PHONY: pictures-final
pictures-final: $(slice_dir)/final/vpf_slice.def $(top_dir)/final/vpf_top.def
	FLOW_DIR=$(slice_dir) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/vpf_slice/picture_final.tcl
	FLOW_DIR=$(top_dir) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/vpf_top/picture_final.tcl
