# Port nets and pin order of each level, a make include
#
# pins-slice checks the nets behind the slice's ports in its final database
# (tests/pin_nets.tcl) and the pins of its final DEF against flow/vpf_slice/pin_order.txt
# (tests/pin_order.py); pins-top checks the top's final DEF against
# flow/vpf_top/pin_order.txt. A pin-order file that is not there fails the target.

.PHONY: pins-slice pins-top pins-selftest

pins_reports ?= $(slice_dir)/reports
pins_selftest_dir ?= $(BUILD)/pins_selftest

# both checks run; the target fails if either failed
pins-slice: $(slice_dir)/final/vpf_slice.odb $(slice_dir)/final/vpf_slice.def
	@failed=0; \
	echo "pins: vpf_slice port nets"; \
	FLOW_DIR=$(slice_dir) PIN_NETS_DB=$(slice_dir)/final/vpf_slice.odb PIN_NETS_REPORT=$(pins_reports)/pin_nets.rpt \
	  THREADS=$(THREADS) $(call layout,tests/pin_nets.tcl) || failed=1; \
	echo "pins: vpf_slice pin order"; \
	python3 tests/pin_order.py $(slice_dir)/final/vpf_slice.def flow/vpf_slice/pin_order.txt || failed=1; \
	if [ $$failed -ne 0 ]; then echo "pins: vpf_slice FAIL"; exit 1; fi; \
	echo "pins: vpf_slice PASS"

pins-top: $(top_dir)/final/vpf_top.def
	@echo "pins: vpf_top pin order"
	python3 tests/pin_order.py $(top_dir)/final/vpf_top.def flow/vpf_top/pin_order.txt

# bad copies of the slice's final database, and the hand-written pin-order cases
pins-selftest: $(slice_dir)/final/vpf_slice.odb
	@failed=0; \
	PIN_NETS_TOOL="$(call layout,)" FLOW_DIR=$(slice_dir) THREADS=$(THREADS) \
	  tests/pin_nets_selftest.sh $(slice_dir)/final/vpf_slice.odb $(pins_selftest_dir) || failed=1; \
	tests/pin_order_selftest.sh || failed=1; \
	if [ $$failed -ne 0 ]; then echo "pins: selftest FAIL"; exit 1; fi; \
	echo "pins: selftest PASS"
