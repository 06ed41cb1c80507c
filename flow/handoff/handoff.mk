# Hand-off: each level's views for the chip, before and after the kit-update ECO
#
# Included by the Makefile after the levels' and the ECO's rules. make handoff builds
# whatever is missing and copies, for each level and state, all that an STA needs to time
# the level alone and the views for the level above into $(BUILD)/handoff/LEVEL/STATE/,
# with a MANIFEST.txt that names each file, its kind, its source, the make target that
# wrote it and the commit: the GDS, the abstract, the level's Liberty views at SS, TT and
# FF, the netlist, the parasitics of the final layout, the constraints of each mode and
# corner written from it (flow/handoff/write_sdc.tcl), the kit's libraries of the
# standard cells and the SRAM, for the top the slice's Liberty views of the same state,
# for the slice the clock arrival behind its pins beside each view, the pin order and
# the supply feed points. Work files go to $(BUILD)/handoff_work/BLOCK/STATE/.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# the sign-off installation's helper, which the committed constraints source
HANDOFF_HELPER ?= /opt/signoff/sdc.tcl
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_platform := $(FLOW_HOME)/platforms/asap7

# The standard cells of a corner, one library a group and threshold voltage, as the
# levels' setup files read them. Where the kit holds two of a group (SIMPLE RVT at FF:
# 211120 and 250407) the first by name is taken, the one that sign-off's timing reads.
# $(call handoff_cells,CORNER)
handoff_cells = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(handoff_platform)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
# the SRAM has one typical view, which the constraints derate
handoff_macro := $(handoff_platform)/lib/NLDM/fakeram_256x64.lib

# $(call handoff_views,FOLDER,BLOCK,STAGE): abstract and Liberty views of a views folder
handoff_views = lef=$(1)/$(2).lef=$(3) $(foreach corner,$(handoff_corners),liberty_$(corner)=$(1)/$(2)_$(corner).lib=$(3))

# $(call handoff_libraries,VIEWS): the kit's libraries, and for the top the slice's
# Liberty views with the clock arrival behind each of its pins, from the folder VIEWS
handoff_libraries = $(foreach corner,$(handoff_corners),$(foreach lib,$(call handoff_cells,$(corner)),cells_liberty_$(corner)=$(lib)=kit)) \
  macro_liberty=$(handoff_macro)=kit \
  $(if $(1),$(foreach corner,$(handoff_corners),block_liberty_$(corner)=$(1)/vpf_slice_$(corner).lib=views \
    block_insertion_$(corner)=$(1)/vpf_slice_$(corner).insertion=views))

# $(call handoff_written,WORK,BLOCK): the parasitics and the constraints of each mode and
# corner written from the final layout
handoff_written = spef=$(1)/$(2).spef=handoff \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),sdc_$(mode)_$(corner)=$(1)/$(2).$(mode).$(corner).sdc=handoff))

# $(call handoff_common,BLOCK): the pin order and the supply feed points
handoff_common = pin_order=flow/$(1)/pin_order.txt=committed feed_points=signoff/$(1).feed.toml=committed

# $(call handoff_sdc,STATE,BLOCK,FINAL,SLICE_VIEWS,MODE,CORNER): the constraints of one
# mode and corner, written from the final layout on the hand-off's parasitics. The
# session runs in openroad, as sign-off's timing does: laypnr's timer read the slice's
# reference register 4.2 ps later at SS on the same parasitics.
define handoff_sdc
$(HANDOFF_WORK)/$(2)/$(1)/stamps/sdc_$(5)_$(6): $(HANDOFF_WORK)/$(2)/$(1)/$(2).spef FORCE
	$$(call stamp,$(3)/$(2).def $(HANDOFF_WORK)/$(2)/$(1)/$(2).spef constraints/$(2).$(5).sdc \
	  $(if $(4),$(4)/vpf_slice.lef $(4)/vpf_slice_$(6).lib) $(call handoff_cells,$(6)) $(handoff_macro) \
	  flow/lib/platform.tcl flow/$(2)/setup.tcl $(HANDOFF_HELPER) flow/handoff/write_sdc.tcl)

$(HANDOFF_WORK)/$(2)/$(1)/$(2).$(5).$(6).sdc: $(HANDOFF_WORK)/$(2)/$(1)/stamps/sdc_$(5)_$(6)
	@mkdir -p $(HANDOFF_WORK)/$(2)/$(1)/logs
	FLOW_DIR=$(patsubst %/final,%,$(3)) HANDOFF_BLOCK=$(2) HANDOFF_DEF=$(3)/$(2).def $(if $(4),HANDOFF_VIEWS=$(4)) \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/$(2)/$(1)/$(2).spef HANDOFF_SDC=constraints/$(2).$(5).sdc \
	  HANDOFF_STATE=$(1) HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) \
	  HANDOFF_LIBS="$(call handoff_cells,$(6)) $(handoff_macro) $(if $(4),$(4)/vpf_slice_$(6).lib)" HANDOFF_OUT=$$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff/write_sdc.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/$(2)/$(1)/logs/sdc_$(5)_$(6).log
endef

# $(call handoff_set,LEVEL,STATE,BLOCK,FINAL,VIEWS,SLICE_VIEWS,RC,RULES,GDS_STAGE,FINAL_STAGE,VIEWS_STAGE)
# writes the parasitics and constraints of one level and state from its final layout
# (FINAL: folder of BLOCK.odb, .def, .v and .gds) and copies its hand-off folder. VIEWS
# holds the level's own views; SLICE_VIEWS the slice's of the same state, for the top.
define handoff_set
handoff_$(1)_$(2)_work := $(HANDOFF_WORK)/$(3)/$(2)
handoff_$(1)_$(2)_env = FLOW_DIR=$(patsubst %/final,%,$(4)) HANDOFF_BLOCK=$(3) $(if $(6),HANDOFF_VIEWS=$(6))
handoff_$(1)_$(2) := gds=$(4)/$(3).gds=$(9) netlist=$(4)/$(3).v=$(10) \
  $(call handoff_views,$(5),$(3),$(11)) \
  $(if $(filter vpf_slice,$(3)),$(foreach corner,$(handoff_corners),insertion_$(corner)=$(5)/$(3)_$(corner).insertion=$(11))) \
  $(call handoff_libraries,$(6)) $$(call handoff_written,$$(handoff_$(1)_$(2)_work),$(3)) $(call handoff_common,$(3))

# parasitics of the final layout at every corner
$$(handoff_$(1)_$(2)_work)/stamps/spef: $(4)/$(3).def FORCE
	$$(call stamp,$(4)/$(3).def $(7) $(8) $(if $(6),$(6)/vpf_slice.lef) flow/$(3)/setup.tcl flow/handoff/extract.tcl)

$$(handoff_$(1)_$(2)_work)/$(3).spef: $$(handoff_$(1)_$(2)_work)/stamps/spef
	@mkdir -p $$(handoff_$(1)_$(2)_work)/logs
	$$(handoff_$(1)_$(2)_env) HANDOFF_DEF=$(4)/$(3).def HANDOFF_RC=$(7) HANDOFF_RULES=$(8) HANDOFF_OUT=$$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/handoff/extract.tcl 2>&1 | tee $$(handoff_$(1)_$(2)_work)/logs/spef.log

.PHONY: handoff-$(1)-$(firstword $(subst _, ,$(2)))
handoff-$(1)-$(firstword $(subst _, ,$(2))): $$(call handoff_sources,$$(handoff_$(1)_$(2)))
	python3 flow/handoff/manifest.py --level $(3) --state $(2) --out $(HANDOFF)/$(3)/$(2) \
	  $$(foreach item,$$(handoff_$(1)_$(2)),--file $$(item))
endef

# the files each set needs, built first by their own targets
handoff_sources = $(foreach item,$(1),$(word 2,$(subst =, ,$(item))))

$(eval $(call handoff_set,slice,pre_eco,vpf_slice,$(slice_dir)/final,$(slice_views),,$(handoff_platform)/setRC.tcl,$(handoff_platform)/rcx_patterns.rules,gds-slice,final-slice,views-slice))
$(eval $(call handoff_set,slice,post_eco,vpf_slice,$(slice_eco)/final,$(slice_eco)/views,,$(KIT)/setRC.tcl,$(KIT)/rcx_patterns.rules,kit-eco-gds-slice,kit-eco-fill-slice,kit-eco-views-slice))
$(eval $(call handoff_set,top,pre_eco,vpf_top,$(top_dir)/final,$(top_views),$(slice_views),$(handoff_platform)/setRC.tcl,$(handoff_platform)/rcx_patterns.rules,gds-top,final-top,views-top))
$(eval $(call handoff_set,top,post_eco,vpf_top,$(top_eco)/final,$(top_eco)/views,$(slice_eco)/views,$(KIT)/setRC.tcl,$(KIT)/rcx_patterns.rules,kit-eco-gds-top,kit-eco-fill-top,kit-eco-views-top))

# constraints of each mode and corner, one session each
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_sdc,pre_eco,vpf_slice,$(slice_dir)/final,,$(mode),$(corner))) \
  $(eval $(call handoff_sdc,post_eco,vpf_slice,$(slice_eco)/final,,$(mode),$(corner))) \
  $(eval $(call handoff_sdc,pre_eco,vpf_top,$(top_dir)/final,$(slice_views),$(mode),$(corner))) \
  $(eval $(call handoff_sdc,post_eco,vpf_top,$(top_eco)/final,$(slice_eco)/views,$(mode),$(corner)))))

.PHONY: handoff
handoff: handoff-slice-pre handoff-slice-post handoff-top-pre handoff-top-post

# each slice views session writes the clock arrival behind the pins beside its Liberty view
$(slice_views)/vpf_slice_%.insertion: $(slice_views)/vpf_slice_%.lib ;
$(slice_eco)/views/vpf_slice_%.insertion: $(slice_eco)/views/vpf_slice_%.lib ;

# The manifest's writer must refuse a missing file and copy a present one whole.
.PHONY: handoff-selftest
handoff-selftest:
	@work=$(BUILD)/handoff_selftest; rm -rf $$work; mkdir -p $$work; \
	echo "one line" > $$work/present.txt; \
	if python3 flow/handoff/manifest.py --level selftest --state pre_eco --out $$work/out \
	    --file text=$$work/present.txt=selftest --file text=$$work/missing.txt=selftest >$$work/missing.log 2>&1; then \
	  echo "handoff-selftest: a missing file was not refused"; echo "0 passed, 1 failed"; exit 1; fi; \
	python3 flow/handoff/manifest.py --level selftest --state pre_eco --out $$work/out \
	  --file text=$$work/present.txt=selftest >$$work/present.log 2>&1 \
	  && cmp -s $$work/present.txt $$work/out/present.txt \
	  && grep -q "^text  present.txt  $$(sha256sum $$work/present.txt | cut -d' ' -f1)  9  " $$work/out/MANIFEST.txt \
	  || { echo "handoff-selftest: a present file was not copied and listed"; echo "0 passed, 1 failed"; exit 1; }; \
	echo "handoff-selftest: missing file refused, present file copied and listed"; echo "1 passed, 0 failed"

# Each hand-off folder timed alone by plain sta (tests/handoff_sta.tcl), one session a
# level, state, mode and corner, and compared with sign-off's timing of the same
# configuration: setup at SS, hold at FF, both at TT. Where the hand-off is whole, the
# timer reads the same netlist and parasitics as sign-off and a port delay written to
# 0.001 ps, so the two agree to the rounding of sign-off's report (0.001 ps); the
# tolerance of 1 ps still finds a budget moved by 1 ps, a fifth of the slice's setup
# margin. The libraries are the kit's, whose clock gates carry when conditions on their
# clock arcs that sign-off's copies leave out, so the shift mode's hold can differ by more.
# HANDOFF_SIGNOFF_NAME names the sign-off output folder of a configuration.
HANDOFF_TOLERANCE := 1.0
HANDOFF_STA_JOBS ?= 4
HANDOFF_SIGNOFF_vpf_slice_pre_eco ?= $(BUILD)/signoff/vpf_slice
HANDOFF_SIGNOFF_vpf_slice_post_eco ?= $(BUILD)/signoff/vpf_slice_eco
HANDOFF_SIGNOFF_vpf_top_pre_eco ?= $(BUILD)/signoff/vpf_top
HANDOFF_SIGNOFF_vpf_top_post_eco ?= $(BUILD)/signoff/vpf_top_eco
handoff_sets := vpf_slice/pre_eco vpf_slice/post_eco vpf_top/pre_eco vpf_top/post_eco
handoff_sessions := $(foreach set,$(handoff_sets),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(set)/$(mode)/$(corner))))

.PHONY: handoff-sta handoff-sta-selftest
handoff-sta: handoff
	@rm -rf $(BUILD)/handoff_sta; mkdir -p $(BUILD)/handoff_sta
	@printf '%s\n' $(handoff_sessions) | xargs -P $(HANDOFF_STA_JOBS) -I{} sh -c 'set -- $$(echo {} | tr / " "); \
	  HANDOFF_DIR=$(HANDOFF)/$$1/$$2 HANDOFF_MODE=$$3 HANDOFF_CORNER=$$4 HANDOFF_RESULT=$(BUILD)/handoff_sta/$$1.$$2.$$3.$$4.txt \
	  sta -no_init -exit tests/handoff_sta.tcl > $(BUILD)/handoff_sta/$$1.$$2.$$3.$$4.log 2>&1 \
	  || echo "handoff-sta: $$* failed; see $(BUILD)/handoff_sta/$$1.$$2.$$3.$$4.log"'
	python3 tests/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --table $(BUILD)/handoff_sta/table.txt \
	  $(foreach session,$(handoff_sessions),--result $(BUILD)/handoff_sta/$(subst /,.,$(session)).txt) \
	  $(foreach set,$(handoff_sets),--signoff $(set)=$(HANDOFF_SIGNOFF_$(subst /,_,$(set))))

# the check must fail on a folder without its SDC and on a port delay moved by 50 ps
handoff-sta-selftest: handoff-slice-pre
	HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) tests/handoff_sta_selftest.sh $(HANDOFF)/vpf_slice/pre_eco \
	  $(HANDOFF_SIGNOFF_vpf_slice_pre_eco) $(BUILD)/handoff_sta_selftest
