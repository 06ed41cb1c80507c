# Kit update ECO of the signed-off levels
#
# Included by the Makefile after the level rules and the levels' targets. The late kit
# update bans cells and raises the wire capacitance. Each level's ECO starts from its
# signed-off database, build/BLOCK/final/BLOCK.odb, which it reads but never rebuilds,
# and writes build/BLOCK/kit_eco/: the replacement table for the kit's list, one
# database a stage (swap, legal, route, repaired), the final odb, def, v and gds,
# reports/ and logs/. The top reads the slice's ECO views. KIT names the kit's folder.
# The targets are named kit-eco-*: eco-slice and eco-top are the flow's own ECO stage.

KIT ?= $(BUILD)/kit
ECO_THREADS ?= 4
eco_kit := $(KIT)/banned_cells.txt $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules
eco_scripts := flow/eco/common.tcl flow/eco/replacements.py flow/eco/liberty.py $(wildcard flow/eco/decompositions/*.v)

# $(call eco_layout,SCRIPT): one ECO stage in a session of its own
eco_layout = $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit $(1)

# $(call eco_level,LEVEL,BLOCK,VIEWS,BOX_LIB,VIEW_FILES,CLOCKS): the ECO stages of one level. A level
# above the slice reads the slice's ECO views (VIEW_FILES) from VIEWS, and its equivalence
# check takes the slice as a box from BOX_LIB; CLOCKS are the level's clock ports.
define eco_level
$(1)_eco := $(BUILD)/$(2)/kit_eco
$(1)_eco_env = ECO_BLOCK=$(2) ECO_DIR=$$($(1)_eco) ECO_KIT=$(KIT) ECO_TABLE=$$($(1)_eco)/replacements.tsv \
  THREADS=$(ECO_THREADS) $(if $(3),ECO_VIEWS=$(3))

.PHONY: kit-eco-$(1) kit-eco-table-$(1) kit-eco-swap-$(1) kit-eco-legalize-$(1) kit-eco-route-$(1) kit-eco-repair-$(1) kit-eco-fill-$(1) \
  kit-eco-gds-$(1) kit-eco-equiv-$(1) kit-eco-baseline-$(1) kit-eco-selftest-$(1)
kit-eco-$(1): $$($(1)_eco)/final/$(2).gds kit-eco-equiv-$(1)
kit-eco-table-$(1): $$($(1)_eco)/replacements.tsv
kit-eco-swap-$(1): $$($(1)_eco)/swap.odb
kit-eco-legalize-$(1): $$($(1)_eco)/legal.odb
kit-eco-route-$(1): $$($(1)_eco)/route.odb
kit-eco-repair-$(1): $$($(1)_eco)/repaired.odb
kit-eco-fill-$(1): $$($(1)_eco)/final/$(2).odb
kit-eco-gds-$(1): $$($(1)_eco)/final/$(2).gds

# the replacement of each banned cell of the kit's list
$$($(1)_eco)/stamps/table: FORCE
	$$(call stamp,$(eco_kit) $(eco_scripts))

$$($(1)_eco)/replacements.tsv: $$($(1)_eco)/stamps/table
	@mkdir -p $$($(1)_eco)/logs
	python3 flow/eco/replacements.py --banned $(KIT)/banned_cells.txt --out $$@ 2>&1 | tee $$($(1)_eco)/logs/table.log

# The swap reads the signed-off database by its content: it is never rebuilt from here.
$$($(1)_eco)/stamps/swap: $$($(1)_eco)/replacements.tsv FORCE
	$$(call stamp,$$($(1)_dir)/final/$(2).odb $$($(1)_eco)/replacements.tsv $$($(1)_flow) flow/eco/swap.tcl $(eco_scripts) $(5))

$$($(1)_eco)/swap.odb: $$($(1)_eco)/stamps/swap
	@mkdir -p $$($(1)_eco)/logs
	$$($(1)_eco_env) ECO_INPUT=$$($(1)_dir)/final/$(2).odb $$(call eco_layout,flow/eco/swap.tcl) 2>&1 | tee $$($(1)_eco)/logs/swap.log

# legalization with the unchanged cells locked
$$($(1)_eco)/stamps/legalize: $$($(1)_eco)/swap.odb FORCE
	$$(call stamp,$$($(1)_eco)/swap.odb $$($(1)_eco)/changed.txt $$($(1)_flow) flow/eco/legalize.tcl $(eco_scripts))

$$($(1)_eco)/legal.odb: $$($(1)_eco)/stamps/legalize
	@mkdir -p $$($(1)_eco)/logs
	$$($(1)_eco_env) $$(call eco_layout,flow/eco/legalize.tcl) 2>&1 | tee $$($(1)_eco)/logs/legalize.log

# clock buffers whose input slew is over the limit on the kit's wires, and their moves
$$($(1)_eco)/stamps/clock_slew: $$($(1)_eco)/legal.odb FORCE
	$$(call stamp,$$($(1)_eco)/legal.odb $(eco_kit) $$($(1)_flow) $$($(1)_sdc) constraints/$(2).shift.sdc flow/eco/clock_slew.tcl $(eco_scripts) $(5))

$$($(1)_eco)/clock_moves.txt: $$($(1)_eco)/stamps/clock_slew
	@mkdir -p $$($(1)_eco)/logs
	$$($(1)_eco_env) $$(call eco_layout,flow/eco/clock_slew.tcl) 2>&1 | tee $$($(1)_eco)/logs/clock_slew.log

# the touched nets and those of moved clock buffers routed again
$$($(1)_eco)/stamps/route: $$($(1)_eco)/legal.odb $$($(1)_eco)/clock_moves.txt FORCE
	$$(call stamp,$$($(1)_eco)/legal.odb $$($(1)_eco)/clock_moves.txt $(eco_kit) $$($(1)_flow) $$($(1)_sdc) flow/eco/route.tcl $(eco_scripts) $(5))

$$($(1)_eco)/route.odb: $$($(1)_eco)/stamps/route
	@mkdir -p $$($(1)_eco)/logs
	$$($(1)_eco_env) $$(call eco_layout,flow/eco/route.tcl) 2>&1 | tee $$($(1)_eco)/logs/route.log

# setup, hold, slew and capacitance on the kit's wire values, allowed cells only
$$($(1)_eco)/stamps/repair: $$($(1)_eco)/route.odb FORCE
	$$(call stamp,$$($(1)_eco)/route.odb $(eco_kit) $$($(1)_flow) $$($(1)_sdc) constraints/$(2).shift.sdc flow/eco/repair.tcl $(eco_scripts) $(5))

$$($(1)_eco)/repaired.odb: $$($(1)_eco)/stamps/repair
	@mkdir -p $$($(1)_eco)/logs
	$$($(1)_eco_env) $$(call eco_layout,flow/eco/repair.tcl) 2>&1 | tee $$($(1)_eco)/logs/repair.log

# fill with allowed cells, final database, DEF and netlist
$$($(1)_eco)/stamps/fill: $$($(1)_eco)/repaired.odb FORCE
	$$(call stamp,$$($(1)_eco)/repaired.odb $(eco_kit) $$($(1)_flow) flow/eco/fill.tcl $(eco_scripts) $(5))

$$($(1)_eco)/final/$(2).odb: $$($(1)_eco)/stamps/fill
	@mkdir -p $$($(1)_eco)/logs
	$$($(1)_eco_env) $$(call eco_layout,flow/eco/fill.tcl) 2>&1 | tee $$($(1)_eco)/logs/fill.log

$$($(1)_eco)/final/$(2).def $$($(1)_eco)/final/$(2).v: $$($(1)_eco)/final/$(2).odb

# the ECO's netlist proved equal to the signed-off one, register by register
kit-eco-equiv-$(1): $$($(1)_eco)/final/$(2).v
	THREADS=$(ECO_THREADS) ECO_CLOCKS="$(6)" flow/eco/equiv.sh $(2) $$($(1)_dir)/final/$(2).v $$< $$($(1)_eco)/equiv $(4) \
	  2>&1 | tee $$($(1)_eco)/logs/equiv.log

# the equivalence check must fail on a netlist with one cell of another function
kit-eco-selftest-$(1): $$($(1)_eco)/final/$(2).v
	THREADS=$(ECO_THREADS) ECO_CLOCKS="$(6)" flow/eco/equiv.sh --selftest $(2) $$($(1)_dir)/final/$(2).v $$< $$($(1)_eco)/equiv_selftest $(4) \
	  2>&1 | tee $$($(1)_eco)/logs/equiv_selftest.log

# the signed-off database timed as the ECO's stages time theirs, on the kit's wire values
kit-eco-baseline-$(1):
	@mkdir -p $$($(1)_eco)/logs
	ln -sf $$(abspath $$($(1)_dir)/final/$(2).odb) $$($(1)_eco)/signed.odb
	$$($(1)_eco_env) ECO_VIEWS=$(BUILD)/vpf_slice/views ECO_STAGE=signed $$(call eco_layout,flow/eco/timing.tcl) 2>&1 | tee $$($(1)_eco)/logs/baseline.log
endef

# The slice's views after its ECO, which every ECO stage of the top reads
slice_eco_views := $(BUILD)/vpf_slice/kit_eco/views/vpf_slice.lef \
  $(foreach corner,SS TT FF,$(BUILD)/vpf_slice/kit_eco/views/vpf_slice_$(corner).lib)

$(eval $(call eco_level,slice,vpf_slice,,,,clk))
$(eval $(call eco_level,top,vpf_top,$(BUILD)/vpf_slice/kit_eco/views,$(BUILD)/vpf_slice/kit_eco/views/vpf_slice_SS.lib,$(slice_eco_views) flow/vpf_top/flat_budgets.tcl,clk pclk))

.PHONY: kit-eco-views-slice
kit-eco-views-slice: $(slice_eco_views)

$(slice_eco)/views/stamps/views: $(slice_eco)/final/vpf_slice.odb FORCE
	$(call stamp,$(slice_eco)/final/vpf_slice.odb $(eco_kit) $(slice_flow) $(slice_sdc) flow/eco/views.tcl)

$(slice_eco)/views/vpf_slice.lef: $(slice_eco)/views/stamps/views
	@mkdir -p $(slice_eco)/logs
	$(slice_eco_env) VIEW=lef $(call eco_layout,flow/eco/views.tcl) 2>&1 | tee $(slice_eco)/logs/views_lef.log

$(slice_eco)/views/vpf_slice_%.lib: $(slice_eco)/views/stamps/views
	@mkdir -p $(slice_eco)/logs
	$(slice_eco_env) VIEW=$* $(call eco_layout,flow/eco/views.tcl) 2>&1 | tee $(slice_eco)/logs/views_$*.log

$(top_eco)/stamps/swap $(top_eco)/stamps/route $(top_eco)/stamps/repair $(top_eco)/stamps/fill: $(slice_eco_views)

# the top's views after its ECO, for the chip
top_eco_views := $(top_eco)/views/vpf_top.lef $(foreach corner,SS TT FF,$(top_eco)/views/vpf_top_$(corner).lib)

.PHONY: kit-eco-views-top
kit-eco-views-top: $(top_eco_views)

$(top_eco)/views/stamps/views: $(top_eco)/final/vpf_top.odb $(slice_eco_views) FORCE
	$(call stamp,$(top_eco)/final/vpf_top.odb $(slice_eco_views) $(eco_kit) $(top_flow) $(top_sdc) flow/eco/views.tcl)

$(top_eco)/views/vpf_top.lef: $(top_eco)/views/stamps/views
	@mkdir -p $(top_eco)/logs
	$(top_eco_env) VIEW=lef $(call eco_layout,flow/eco/views.tcl) 2>&1 | tee $(top_eco)/logs/views_lef.log

$(top_eco)/views/vpf_top_%.lib: $(top_eco)/views/stamps/views
	@mkdir -p $(top_eco)/logs
	$(top_eco_env) VIEW=$* $(call eco_layout,flow/eco/views.tcl) 2>&1 | tee $(top_eco)/logs/views_$*.log

# GDS of each level: the final DEF with the cells' layouts, the top's with the slice's ECO GDS
$(slice_eco)/stamps/gds: $(slice_eco)/final/vpf_slice.def FORCE
	$(call stamp,$(slice_eco)/final/vpf_slice.def flow/lib/stream.py $(slice_lefs) $(slice_gds))

$(slice_eco)/final/vpf_slice.gds: $(slice_eco)/stamps/gds
	$(PYTHON_EXE) flow/lib/stream.py --def $(slice_eco)/final/vpf_slice.def --top vpf_slice \
	  --tech $(slice_platform)/KLayout/asap7.lyt --lef $(slice_lefs) --gds $(slice_gds) \
	  --empty 'fakeram_256x64' --out $@ 2>&1 | tee $(slice_eco)/logs/gds.log

$(top_eco)/stamps/gds: $(top_eco)/final/vpf_top.def $(slice_eco)/final/vpf_slice.gds FORCE
	$(call stamp,$(top_eco)/final/vpf_top.def $(slice_eco)/final/vpf_slice.gds $(slice_eco)/views/vpf_slice.lef flow/lib/stream.py $(slice_lefs) $(slice_gds))

$(top_eco)/final/vpf_top.gds: $(top_eco)/stamps/gds
	$(PYTHON_EXE) flow/lib/stream.py --def $(top_eco)/final/vpf_top.def --top vpf_top \
	  --tech $(slice_platform)/KLayout/asap7.lyt --lef $(slice_lefs) $(abspath $(slice_eco)/views/vpf_slice.lef) \
	  --gds $(slice_gds) $(slice_eco)/final/vpf_slice.gds \
	  --empty 'fakeram_256x64' --out $@ 2>&1 | tee $(top_eco)/logs/gds.log

# every replacement of the kit's list proved by eqcheck, and the proof's selftest
.PHONY: kit-eco-cells kit-eco-cells-selftest
kit-eco-cells: $(slice_eco)/replacements.tsv
	python3 tests/eco_cells.py --banned $(KIT)/banned_cells.txt --table $< --work $(slice_eco)/cells

kit-eco-cells-selftest:
	python3 tests/eco_cells.py --selftest --work $(BUILD)/eco_cells_selftest

# Sign-off of the kit update: the kit's own check, each level's ECO through the sign-off
# command with the update's own configuration (the same locked limits, the kit's
# extraction rules and a [frozen] table against the signed-off database), the project's
# count of banned cells in each ECO layout, which must be 0, and flat timing and clock
# arrival of the two ECO layouts. Every step runs; the target fails if any of them failed.
SIGNOFF_ECO_STEPS := kit signoff-eco-slice measure-eco-slice frozen-places-slice signoff-eco-top measure-eco-top \
  frozen-places-top flat-eco-timing flat-eco-clocks frozen-places-selftest

.PHONY: signoff-eco signoff-eco-slice signoff-eco-top measure-eco-slice measure-eco-top
signoff-eco:
	@failed=(); \
	for step in $(SIGNOFF_ECO_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed+=($$step); \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff-eco: failed steps: $${failed[*]}"; exit 1; fi; \
	echo "signoff-eco: every step passed"

signoff-eco-slice: $(slice_eco)/final/vpf_slice.gds kit-eco-equiv-slice
	signoff run signoff/vpf_slice_eco.toml -j $(THREADS) $(call signoff_flags,vpf_slice_eco)

signoff-eco-top: $(top_eco)/final/vpf_top.gds kit-eco-equiv-top
	signoff run signoff/vpf_top_eco.toml -j $(THREADS) $(call signoff_flags,vpf_top_eco)

# flat timing and clock arrival from the two ECO sign-off runs' outputs
.PHONY: flat-eco-timing flat-eco-clocks
flat-eco-timing flat-eco-clocks: flat-eco-%:
	$(MAKE) --no-print-directory flat-$* SLICE_SIGNOFF=$(BUILD)/signoff/vpf_slice_eco \
	  TOP_SIGNOFF=$(BUILD)/signoff/vpf_top_eco FLAT_OUT=$(BUILD)/flat_eco

# Each ECO layout's banned cells, utilization and SLVT share, then its clock skew,
# insertion and clock-path slew on wires extracted with the kit's rules and via resistance, the top's with
# the slice's ECO views.
measure-eco-slice: $(slice_eco)/final/vpf_slice.odb $(slice_dir)/floorplan.odb $(KIT)/rcx_patterns.rules
	@failed=0; \
	echo "measure: vpf_slice ECO layout"; \
	FLOW_DIR=$(slice_dir) MEASURE_BLOCK=vpf_slice MEASURE_DB=$< MEASURE_FLOORPLAN=$(slice_dir)/floorplan.def \
	  MEASURE_REPORTS=$(slice_eco)/reports BANNED_MAX=0 $(call layout,tests/measure_layout.tcl) || failed=1; \
	$(call measure_clocks,vpf_slice,$(slice_dir),$<,$(slice_eco)/reports,$(KIT)/rcx_patterns.rules); \
	if [ $$failed -ne 0 ]; then echo "measure: vpf_slice ECO FAIL; see $(slice_eco)/reports/measure_*.rpt"; exit 1; fi; \
	echo "measure: vpf_slice ECO PASS"

measure-eco-top: $(top_eco)/final/vpf_top.odb $(top_dir)/floorplan.odb $(slice_eco)/final/vpf_slice.def $(slice_eco_views) \
  $(KIT)/rcx_patterns.rules
	@failed=0; \
	echo "measure: vpf_top ECO layout"; \
	FLOW_DIR=$(top_dir) MEASURE_BLOCK=vpf_top MEASURE_DB=$< MEASURE_FLOORPLAN=$(top_dir)/floorplan.def \
	  MEASURE_SLICE_DEF=$(slice_eco)/final/vpf_slice.def MEASURE_VIEWS=$(slice_eco)/views \
	  MEASURE_REPORTS=$(top_eco)/reports BANNED_MAX=0 $(call layout,tests/measure_layout.tcl) || failed=1; \
	$(call measure_clocks,vpf_top,$(top_dir),$<,$(top_eco)/reports,$(KIT)/rcx_patterns.rules,MEASURE_VIEWS=$(slice_eco)/views,$(slice_eco)/views); \
	if [ $$failed -ne 0 ]; then echo "measure: vpf_top ECO FAIL; see $(top_eco)/reports/measure_*.rpt"; exit 1; fi; \
	echo "measure: vpf_top ECO PASS"

# Each ECO layout's macros and ports against the signed-off layout's: every macro (a
# master of LEF CLASS BLOCK, PAD, RING or COVER) keeps its origin, orientation and
# status, every port its layers, shapes, place and orientation, and none appears or goes.
.PHONY: frozen-places-slice frozen-places-top frozen-places-selftest
frozen-places-slice: $(slice_dir)/final/vpf_slice.def $(slice_eco)/final/vpf_slice.def
	python3 tests/frozen_places.py $^ --lef $(slice_lefs)

frozen-places-top: $(top_dir)/final/vpf_top.def $(top_eco)/final/vpf_top.def $(slice_eco)/views/vpf_slice.lef
	python3 tests/frozen_places.py $(top_dir)/final/vpf_top.def $(top_eco)/final/vpf_top.def \
	  --lef $(slice_lefs) $(slice_eco)/views/vpf_slice.lef

# the frozen-places check must pass the good pair of tests/cases/frozen_places and fail each bad case
frozen-places-selftest:
	tests/frozen_places_selftest.sh
