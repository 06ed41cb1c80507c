# Measurements of the targets that sign-off does not take, included by the Makefile

.PHONY: measure-slice measure-top measure-selftest

# Banned cells are counted without a limit in the frozen design; the ECO sets 0.
BANNED_MAX ?=

measure_slice_reports ?= $(slice_dir)/reports
measure_top_reports ?= $(top_dir)/reports
measure_top_db ?= $(top_dir)/final/vpf_top.odb
measure_views ?= $(slice_dir)/views
# the platform's extraction rules, with which the frozen layouts were built
measure_rules ?= $(slice_platform)/rcx_patterns.rules

# $(call measure_clocks,BLOCK,FLOW_DIR,DATABASE,REPORTS,RULES,VARIABLES,SLICE_VIEWS): skew,
# insertion delay and clock-path slew in both modes at both corners, on parasitics that
# openroad extracts from the DEF beside DATABASE with RULES and the via resistance of the
# setRC.tcl beside them, as sign-off extracts a layout (the hand-off's extraction script;
# SLICE_VIEWS gives the top the slice's LEF); every run ends before a miss counts
define measure_clocks
mkdir -p $(4); \
echo "measure: $(1) parasitics from $(basename $(3)).def"; \
FLOW_DIR=$(2) HANDOFF_BLOCK=$(1) HANDOFF_DEF=$(basename $(3)).def HANDOFF_RC=$(dir $(5))setRC.tcl HANDOFF_RULES=$(5) \
  HANDOFF_OUT=$(4)/measure_clock.spef $(if $(7),HANDOFF_VIEWS=$(7)) \
  openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff/extract.tcl > $(4)/measure_clock_spef.log 2>&1 \
  || { echo "measure: FAIL, no parasitics; see $(4)/measure_clock_spef.log"; rm -f $(4)/measure_clock.spef; failed=1; }; \
for corner in SS FF; do \
  for mode in func shift; do \
    echo "measure: $(1) clocks, $$mode mode at $$corner"; \
    FLOW_DIR=$(2) MEASURE_BLOCK=$(1) MEASURE_DB=$(3) MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
      MEASURE_REPORTS=$(4) MEASURE_SPEF=$(4)/measure_clock.spef THREADS=$(THREADS) $(6) \
      $(call layout,tests/measure_clock.tcl) || failed=1; \
  done; \
done
endef

# utilization, SLVT share and banned cells of the slice, then its clocks
measure-slice: $(slice_dir)/final/vpf_slice.odb $(slice_dir)/floorplan.odb
	@failed=0; \
	echo "measure: vpf_slice layout"; \
	FLOW_DIR=$(slice_dir) MEASURE_BLOCK=vpf_slice MEASURE_DB=$(slice_dir)/final/vpf_slice.odb \
	  MEASURE_FLOORPLAN=$(slice_dir)/floorplan.def MEASURE_REPORTS=$(measure_slice_reports) BANNED_MAX=$(BANNED_MAX) \
	  $(call layout,tests/measure_layout.tcl) || failed=1; \
	$(call measure_clocks,vpf_slice,$(slice_dir),$(slice_dir)/final/vpf_slice.odb,$(measure_slice_reports),$(measure_rules)); \
	if [ $$failed -ne 0 ]; then echo "measure: vpf_slice FAIL; see $(measure_slice_reports)/measure_*.rpt"; exit 1; fi; \
	echo "measure: vpf_slice PASS"

# the top's layout with the slices' SLVT cells counted in, then its clocks with the slice's views
measure-top: $(measure_top_db) $(top_dir)/floorplan.odb $(slice_dir)/final/vpf_slice.def \
  $(measure_views)/vpf_slice.lef $(measure_views)/vpf_slice_SS.lib $(measure_views)/vpf_slice_FF.lib
	@failed=0; \
	echo "measure: vpf_top layout"; \
	FLOW_DIR=$(top_dir) MEASURE_BLOCK=vpf_top MEASURE_DB=$(measure_top_db) MEASURE_FLOORPLAN=$(top_dir)/floorplan.def \
	  MEASURE_SLICE_DEF=$(slice_dir)/final/vpf_slice.def MEASURE_VIEWS=$(measure_views) \
	  MEASURE_REPORTS=$(measure_top_reports) BANNED_MAX=$(BANNED_MAX) \
	  $(call layout,tests/measure_layout.tcl) || failed=1; \
	$(call measure_clocks,vpf_top,$(top_dir),$(measure_top_db),$(measure_top_reports),$(measure_rules),MEASURE_VIEWS=$(measure_views),$(measure_views)); \
	if [ $$failed -ne 0 ]; then echo "measure: vpf_top FAIL; see $(measure_top_reports)/measure_*.rpt"; exit 1; fi; \
	echo "measure: vpf_top PASS"

# every measurement on bad inputs from the slice's databases and the top's floorplan
measure-selftest: $(slice_dir)/final/vpf_slice.def $(slice_dir)/floorplan.odb $(slice_dir)/placed.odb \
  $(top_dir)/floorplan.odb $(measure_views)/vpf_slice.lef
	MEASURE_TOOL="$(call layout,)" MEASURE_RULES=$(measure_rules) THREADS=$(THREADS) \
	  tests/measure_selftest.sh $(slice_dir) $(top_dir) $(BUILD)/measure_selftest $(measure_views)

# hold buffers of each final netlist, by the first cell past each chain of them
.PHONY: hold-buffers
hold-buffers: $(slice_dir)/final/vpf_slice.v $(top_dir)/final/vpf_top.v
	python3 tests/hold_buffers.py $(slice_dir)/final/vpf_slice.v
	python3 tests/hold_buffers.py $(top_dir)/final/vpf_top.v
