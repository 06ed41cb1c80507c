# Flat timing of the top with its slices, included by the Makefile
#
# Each corner and mode is timed in a laypnr session of its own from both levels' sign-off
# outputs (layout/final.v, parasitics/CORNER.spef). The summary table gathers a row for
# each class of path and session; flat-timing fails on negative slack, on any other fault
# that a session finds, and when a session cannot run. flat-clocks measures the clock
# arrival at every register of the top and of the slices, in the same kind of session.

SLICE_SIGNOFF ?= $(BUILD)/signoff/vpf_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/vpf_top
FLAT_OUT ?= $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_CLOCK_RUNS := SS_func FF_func

.PHONY: flat-timing flat-clocks flat-selftest flat-clocks-selftest

# $(call flat_session,RUN,TOP,SLICE,OUT,SCRIPT): one corner and mode, RUN as SS_func
flat_session = FLAT_CORNER=$${$(1)%_*} FLAT_MODE=$${$(1)\#*_} FLAT_TOP=$(2) FLAT_SLICE=$(3) FLAT_OUT=$(4) \
  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit $(5)

flat-timing:
	@mkdir -p $(FLAT_OUT)/logs
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  echo "flat-timing: $$run"; \
	  $(call flat_session,run,$(TOP_SIGNOFF),$(SLICE_SIGNOFF),$(FLAT_OUT),tests/flat_timing.tcl) 2>&1 \
	    | tee $(FLAT_OUT)/logs/$$run.log || failed=1; \
	done; \
	{ echo "Flat timing of vpf_top with its slices: worst slack in ps and ends with negative slack, by class"; \
	  echo "of path (the launching and the capturing register's level; top ports: paths from or to a port)"; \
	  printf '%-6s %-6s %-15s %9s %9s %7s %7s  %s\n' corner mode class setup hold "setup<0" "hold<0" verdict; \
	  for run in $(FLAT_RUNS); do \
	    cat $(FLAT_OUT)/$$run.row 2>/dev/null || echo "$${run%_*}     $${run#*_}   did not run"; \
	  done; \
	  echo "Notes and faults:"; \
	  for run in $(FLAT_RUNS); do cat $(FLAT_OUT)/$$run.notes 2>/dev/null; done; \
	  echo "Details: $(FLAT_OUT)/CORNER_MODE.rpt, five worst paths of each class: $(FLAT_OUT)/CORNER_MODE_paths.rpt"; \
	} > $(FLAT_OUT)/flat_timing.rpt; \
	cat $(FLAT_OUT)/flat_timing.rpt; \
	exit $$failed

flat-clocks:
	@mkdir -p $(FLAT_OUT)/logs
	@failed=0; \
	for run in $(FLAT_CLOCK_RUNS); do \
	  echo "flat-clocks: $$run"; \
	  $(call flat_session,run,$(TOP_SIGNOFF),$(SLICE_SIGNOFF),$(FLAT_OUT),tests/flat_clocks.tcl) 2>&1 \
	    | tee $(FLAT_OUT)/logs/clocks_$$run.log || failed=1; \
	done; \
	{ echo "Clock arrival in vpf_top with its slices, flat, in ps: spread over all registers and over the registers"; \
	  echo "across slice boundaries, earliest and latest register, port register farthest from its level's mean,"; \
	  echo "and pair farthest apart across a slice boundary (bounds: 30 ps each, unless FLAT_PORT_REGISTER_BOUND"; \
	  echo "or FLAT_CROSSING_BOUND sets another)"; \
	  printf '%-6s %-6s %-6s %8s %8s %8s %8s %9s %-22s %9s  %s\n' corner mode clock spread crossing earliest latest \
	    "port off" level pair verdict; \
	  for run in $(FLAT_CLOCK_RUNS); do \
	    cat $(FLAT_OUT)/clocks_$$run.row 2>/dev/null || echo "$${run%_*}     $${run#*_}   did not run"; \
	  done; \
	  echo "Each slice's registers across its boundary against the registers beyond (slice's minus other's):"; \
	  for run in $(FLAT_CLOCK_RUNS); do cat $(FLAT_OUT)/clocks_$$run.notes 2>/dev/null; done; \
	  echo "Details: $(FLAT_OUT)/clocks_CORNER_func.rpt"; \
	} > $(FLAT_OUT)/flat_clocks.rpt; \
	cat $(FLAT_OUT)/flat_clocks.rpt; \
	exit $$failed

# The flat check must fail on a slice without parasitics, on clock periods cut by
# 300 ps, on scan ports without delays in the shift mode, and on a setup uncertainty
# under the locked one, each for its own reason; the clock check's cases follow.
flat_selftest := $(FLAT_OUT)/selftest
flat_clocks_selftest = FLAT_TOOL="$(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit" \
  tests/flat_clocks_selftest.sh $(TOP_SIGNOFF) $(SLICE_SIGNOFF) $(FLAT_OUT)/clocks_selftest

# $(call flat_expect_failure,NAME,PATTERN,RUN,SLICE,VARIABLES): a session that must fail with PATTERN
define flat_expect_failure
run=$(3); \
echo "selftest: $(1)"; \
if $(5) $(call flat_session,run,$(TOP_SIGNOFF),$(4),$(flat_selftest)/$(1),tests/flat_timing.tcl) \
  > $(flat_selftest)/$(1).log 2>&1; then \
  echo "selftest: FAIL $(1): the flat check passed a bad input; see $(flat_selftest)/$(1).log"; failed=1; \
elif ! grep -m1 -E '$(2)' $(flat_selftest)/$(1).log; then \
  echo "selftest: FAIL $(1): the flat check failed for another reason; see $(flat_selftest)/$(1).log"; \
  tail -5 $(flat_selftest)/$(1).log; failed=1; \
fi
endef

flat-selftest:
	@rm -rf $(flat_selftest)
	@mkdir -p $(flat_selftest)/slice/layout
	@ln -s $(abspath $(SLICE_SIGNOFF))/layout/final.v $(flat_selftest)/slice/layout/final.v
	@sed -e 's/ scan_in\*}/}/' -e 's/ scan_out\*}/}/' constraints/vpf_top.shift.sdc > $(flat_selftest)/no_scan_delays.sdc
	@sed -e 's/set_clock_uncertainty -setup 21 /set_clock_uncertainty -setup 10 /' constraints/vpf_top.shift.sdc \
	  > $(flat_selftest)/low_uncertainty.sdc
	@failed=0; \
	for derived in no_scan_delays low_uncertainty; do \
	  if cmp -s constraints/vpf_top.shift.sdc $(flat_selftest)/$$derived.sdc; then \
	    echo "selftest: FAIL could not derive $$derived.sdc from constraints/vpf_top.shift.sdc"; failed=1; \
	  fi; \
	done; \
	$(call flat_expect_failure,no_spef,flat: cannot run: no SPEF,SS_func,$(flat_selftest)/slice,); \
	$(call flat_expect_failure,cut,flat: FAIL SS func: negative slack,SS_func,$(SLICE_SIGNOFF),FLAT_PERIOD_CUT=300); \
	if ! grep -q 'period of clk cut by 300 ps' $(flat_selftest)/cut.log; then \
	  echo "selftest: FAIL cut: the periods were not cut"; failed=1; \
	fi; \
	$(call flat_expect_failure,no_scan_delays,flat: FAIL scan_in\[6\] has no setup path that a clock times,SS_shift,$(SLICE_SIGNOFF),FLAT_TOP_SDC=$(flat_selftest)/no_scan_delays.sdc); \
	$(call flat_expect_failure,low_uncertainty,flat: FAIL the setup uncertainty of clk is 10.0 ps,SS_shift,$(SLICE_SIGNOFF),FLAT_TOP_SDC=$(flat_selftest)/low_uncertainty.sdc); \
	if [ $$failed -ne 0 ]; then echo "selftest: the flat check missed a bad input"; else \
	  echo "selftest: the flat check failed every bad input, as it must"; fi; \
	$(flat_clocks_selftest) || failed=1; \
	exit $$failed

flat-clocks-selftest:
	@$(flat_clocks_selftest)
