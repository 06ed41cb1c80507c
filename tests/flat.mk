# Flat timing of the top with its slices, included by the Makefile
#
# Each corner and mode is timed in a laypnr session of its own from both levels' sign-off
# outputs (layout/final.v, parasitics/CORNER.spef). The summary table gathers one row a
# session; the target fails on negative slack and when a session cannot run.

SLICE_SIGNOFF ?= $(BUILD)/signoff/vpf_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/vpf_top
FLAT_OUT ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_RUNS := SS_func SS_shift FF_func FF_shift

.PHONY: flat-timing flat-selftest

# $(call flat_session,RUN,TOP,SLICE,OUT): time one corner and mode, RUN as SS_func
flat_session = FLAT_CORNER=$${$(1)%_*} FLAT_MODE=$${$(1)\#*_} FLAT_TOP=$(2) FLAT_SLICE=$(3) FLAT_OUT=$(4) \
  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit tests/flat_timing.tcl

flat-timing:
	@mkdir -p $(FLAT_OUT)/logs
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  echo "flat-timing: $$run"; \
	  $(call flat_session,run,$(TOP_SIGNOFF),$(SLICE_SIGNOFF),$(FLAT_OUT)) 2>&1 | tee $(FLAT_OUT)/logs/$$run.log \
	    || failed=1; \
	done; \
	{ echo "Flat timing of vpf_top with its slices: worst slack in ps, endpoints with negative slack"; \
	  printf '%-13s %19s %19s %19s %13s\n' "" "all paths" "crossing" "inside a slice" "negative"; \
	  printf '%-6s %-6s %9s %9s %9s %9s %9s %9s %6s %6s  %s\n' corner mode setup hold setup hold setup hold \
	    setup hold verdict; \
	  for run in $(FLAT_RUNS); do \
	    cat $(FLAT_OUT)/$$run.row 2>/dev/null || echo "$${run%_*}     $${run#*_}   did not run"; \
	  done; \
	  echo "Details: $(FLAT_OUT)/CORNER_MODE.rpt, five worst paths of each kind: $(FLAT_OUT)/CORNER_MODE_paths.rpt"; \
	} > $(FLAT_OUT)/flat_timing.rpt; \
	cat $(FLAT_OUT)/flat_timing.rpt; \
	exit $$failed

# The flat check must fail on a slice without parasitics, and on clock periods cut by
# 300 ps, each for its own reason.
flat_selftest := $(FLAT_OUT)/selftest

flat-selftest:
	@rm -rf $(flat_selftest)
	@mkdir -p $(flat_selftest)/slice/layout
	@ln -s $(abspath $(SLICE_SIGNOFF))/layout/final.v $(flat_selftest)/slice/layout/final.v
	@run=SS_func; \
	if $(call flat_session,run,$(TOP_SIGNOFF),$(flat_selftest)/slice,$(flat_selftest)/no_spef) \
	  > $(flat_selftest)/no_spef.log 2>&1; then \
	  echo "selftest: the flat check passed a slice without parasitics"; exit 1; \
	fi; \
	if ! grep -m1 'flat: cannot run: no SPEF' $(flat_selftest)/no_spef.log; then \
	  echo "selftest: the flat check failed a slice without parasitics for another reason"; \
	  tail -5 $(flat_selftest)/no_spef.log; exit 1; \
	fi; \
	if FLAT_PERIOD_CUT=300 $(call flat_session,run,$(TOP_SIGNOFF),$(SLICE_SIGNOFF),$(flat_selftest)/cut) \
	  > $(flat_selftest)/cut.log 2>&1; then \
	  echo "selftest: the flat check passed periods cut by 300 ps"; exit 1; \
	fi; \
	if ! grep -q 'period of clk cut by 300 ps' $(flat_selftest)/cut.log || \
	   ! grep -m1 'flat: FAIL' $(flat_selftest)/cut.log; then \
	  echo "selftest: the flat check failed periods cut by 300 ps for another reason"; \
	  tail -5 $(flat_selftest)/cut.log; exit 1; \
	fi; \
	echo "selftest: the flat check failed both bad inputs, as it must"
