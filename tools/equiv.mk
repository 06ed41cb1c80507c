# Equivalence of each level's layout netlist and its RTL, included by tools.mk
#
# The rules are read before the level rules, so their inputs are named by path.

# the last stage of each level's layout flow, whose netlist is proved
EQUIV_STAGE_vpf_slice ?= eco
EQUIV_STAGE_vpf_top ?= eco
# wall-clock budget of one proof, in seconds
EQUIV_WALL ?= 900

# clock ports of a level, from its design description
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# $(call equiv,BLOCK,BLACKBOXES)
equiv = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) tools/equiv.sh -block $(1) -stage $(EQUIV_STAGE_$(1)) -dir $(BUILD)/$(1) -clocks "$(call design_clocks,$(1))" \
  -threads $(THREADS) -wall $(EQUIV_WALL) -macros fakeram_256x64 -blackbox "$(2)" $(call design_files,$(1))

# An edit of the sources during the build would show as a difference: refuse it.
# $(call equiv_sources_unchanged,BLOCK)
equiv_sources_unchanged = @head -n -1 $(BUILD)/$(1)/stamps/synth | sha256sum --check --quiet \
  || { echo "equiv: FAIL, the sources of $(1) changed after its synthesis; run make again"; exit 1; }

.PHONY: equiv-slice equiv-top

equiv-slice: $(BUILD)/vpf_slice/$(EQUIV_STAGE_vpf_slice).odb
	$(call equiv_sources_unchanged,vpf_slice)
	@mkdir -p $(BUILD)/vpf_slice/logs
	$(call equiv,vpf_slice,) 2>&1 | tee $(BUILD)/vpf_slice/logs/equiv.log

# the slices are black boxes, compared at their pins
equiv-top: $(BUILD)/vpf_top/$(EQUIV_STAGE_vpf_top).odb
	$(call equiv_sources_unchanged,vpf_top)
	@mkdir -p $(BUILD)/vpf_top/logs
	$(call equiv,vpf_top,vpf_slice) 2>&1 | tee $(BUILD)/vpf_top/logs/equiv.log
