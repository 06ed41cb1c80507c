# Tests of the project, included by the Makefile
#
# 'make test' runs every step through tests/ci.sh, which counts the steps that pass
# and fail. Each step is also a target of its own.

TEST_STEPS := lock bench-slice bench-top bench-slice-poppy bench-top-poppy formal kit kit-selftest \
  function-slice function-top groute-slice layout-slice layout-check-selftest early-slice \
  route-slice route-check-slice route-check-selftest equiv-slice final-slice pins-slice pins-selftest \
  frozen-places-selftest scan-slice scan-selftest handoff-selftest \
  views-slice groute-top fence-selftest layout-top measure-selftest early-top route-top route-check-top equiv-top

.PHONY: test lock formal bench-slice bench-top bench-slice-poppy bench-top-poppy function-slice function-top \
  layout-slice layout-top layout-check-selftest fence-selftest route-check-slice route-check-top route-check-selftest

test:
	tests/ci.sh $(TEST_STEPS)

lock:
	signoff lock

# the engine's bank ready under the pair rule, by k-induction, and its selftest
formal:
	OUT=$(BUILD)/formal/pair_rule tests/formal/run.sh
	OUT=$(BUILD)/formal/selftest tests/formal/selftest.sh

# benches on the RTL, in both simulators
bench-slice:
	tests/run_bench.sh vpf_slice verilator

bench-top:
	tests/run_bench.sh vpf_top verilator

bench-slice-poppy:
	tests/run_bench.sh vpf_slice poppy

bench-top-poppy:
	tests/run_bench.sh vpf_top poppy

# sign-off's function checks: design, bench, coverage and mutants
function-slice:
	signoff run signoff/vpf_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function-slice

function-top:
	signoff run signoff/vpf_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function-top

# floorplan and scan targets of each placed level
layout-slice: $(slice_dir)/placed.odb
	LAYOUT_BLOCK=vpf_slice LAYOUT_DEF=$(slice_dir)/placed.def LAYOUT_FLOORPLAN=$(slice_dir)/floorplan.def \
	  openroad -no_init -no_splash -exit tests/check_layout.tcl

layout-top: $(top_dir)/placed.odb $(slice_view_files)
	LAYOUT_BLOCK=vpf_top LAYOUT_DEF=$(top_dir)/placed.def LAYOUT_BLOCK_LEF=$(slice_views)/vpf_slice.lef \
	  openroad -no_init -no_splash -exit tests/check_layout.tcl

# the layout check must fail on a turned SRAM, a floorplan or settings off the utilization
# target, and a floorplan it cannot read
layout-check-selftest: $(slice_dir)/placed.odb
	tests/check_layout_selftest.sh $(slice_dir)/placed.def $(slice_dir)/floorplan.def

# a fence's pattern list with one pattern that matches nothing must fail
fence-selftest: $(top_dir)/floorplan.odb
	FENCE_DB=$< $(call layout,tests/fence_selftest.tcl)

# the routed slice after its ECO: no router violation and no negative slack that the pending list lacks
route-check-slice: $(slice_dir)/eco.odb
	tests/check_route.sh $(slice_dir)/reports vpf_slice

route-check-top: $(top_dir)/eco.odb
	tests/check_route.sh $(top_dir)/reports vpf_top

# the route check must fail on a report with a short and a hold miss
route-check-selftest:
	@if tests/check_route.sh tests/cases/route_bad vpf_slice; then \
	  echo "selftest: the route check passed a bad layout"; exit 1; \
	else \
	  echo "selftest: the route check failed the bad layout, as it must"; \
	fi
