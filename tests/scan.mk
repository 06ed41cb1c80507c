# Scan flush of each level's final netlist, included by the Makefile
#
# Each target traces the chains of the final netlist from scan_in to scan_out,
# compares them with the stitch report and shifts a random sequence through every
# chain in poppy (tests/scan_flush.sh). The top's run takes the slice's netlist for
# its eight slices.

SCAN_THREADS ?= 3

.PHONY: scan-slice scan-top scan-selftest

scan-slice: $(slice_dir)/final/vpf_slice.v
	SCAN_THREADS=$(SCAN_THREADS) tests/scan_flush.sh vpf_slice $(BUILD)/scan/vpf_slice \
	  $(slice_dir)/final/vpf_slice.v $(slice_dir)/reports/scan_chains.rpt

scan-top: $(top_dir)/final/vpf_top.v $(slice_dir)/final/vpf_slice.v
	SCAN_THREADS=$(SCAN_THREADS) tests/scan_flush.sh vpf_top $(BUILD)/scan/vpf_top \
	  $(top_dir)/final/vpf_top.v $(top_dir)/reports/scan_chains.rpt \
	  vpf_slice $(slice_dir)/final/vpf_slice.v $(slice_dir)/reports/scan_chains.rpt

# the flush must fail on slices with a scan input cut, a scan enable tied low, a
# stitch report that disagrees, and no netlist
scan-selftest: $(slice_dir)/final/vpf_slice.v
	SCAN_THREADS=$(SCAN_THREADS) tests/scan_flush.sh selftest $(BUILD)/scan/selftest \
	  $(slice_dir)/final/vpf_slice.v $(slice_dir)/reports/scan_chains.rpt
