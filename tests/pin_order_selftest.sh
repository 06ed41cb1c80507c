#!/bin/bash
# The pin-order check, seen passing a good example and failing each bad one
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/pin_order
failures=0

# Run the check on one case: it must end with the expected exit code and line, and a
# bad case with its one fault alone.
# expect NAME CODE PATTERN DEF ORDER
expect() {
  local name=$1 code=$2 pattern=$3 def=$4 order=$5 output status
  echo "selftest: ${name}"
  output=$(python3 tests/pin_order.py "${def}" "${order}" 2>&1)
  status=$?
  if [ "${status}" -ne "${code}" ]; then
    printf '%s\n' "${output}"
    echo "selftest: FAIL ${name}: exit code ${status}, expected ${code}"
    failures=$((failures + 1))
  elif ! printf '%s\n' "${output}" | grep -E -- "${pattern}"; then
    printf '%s\n' "${output}"
    echo "selftest: FAIL ${name}: no line '${pattern}'"
    failures=$((failures + 1))
  elif [ "${code}" -eq 1 ] && ! printf '%s\n' "${output}" | grep -q -- ', 1 fault$'; then
    printf '%s\n' "${output}"
    echo "selftest: FAIL ${name}: more faults than its own"
    failures=$((failures + 1))
  fi
}

# the good example passes
expect good 0 'pin_order: PASS: 18 signal pins' ${cases}/good.def ${cases}/pin_order.txt

# bad DEFs against the good pin-order file
expect swapped 1 'FAIL order: on the west edge in_data\[1\] lies before in_data\[2\]' \
  ${cases}/swapped.def ${cases}/pin_order.txt
expect wrong_edge 1 'FAIL edge: scan_in .* not on the south edge' ${cases}/wrong_edge.def ${cases}/pin_order.txt
expect missing_port 1 'FAIL missing: cfg\[6\] .* is not a signal pin of the DEF' \
  ${cases}/missing_port.def ${cases}/pin_order.txt
expect wrong_layer 1 'FAIL layer: clk .* is on M4, not M5' ${cases}/wrong_layer.def ${cases}/pin_order.txt

# bad pin-order files against the good DEF
expect twice 1 'FAIL twice: in_data\[0\] is listed on line 3 and again on line 8' ${cases}/good.def ${cases}/twice.txt
expect interleave 1 'FAIL order: on the west edge in_data\[2\] of line 4 .* so the lines interleave' \
  ${cases}/good.def ${cases}/interleave.txt
expect unlisted 1 'FAIL unlisted: signal pin test_mode' ${cases}/good.def ${cases}/unlisted.txt

# files that cannot be read
expect bad_edge 2 "ERROR .*bad_edge.txt:6: edge 'top'" ${cases}/good.def ${cases}/bad_edge.txt
expect missing_def 2 'ERROR cannot read .*missing.def' ${cases}/missing.def ${cases}/pin_order.txt

if [ "${failures}" -ne 0 ]; then
  echo "selftest: FAIL, ${failures} cases of the pin-order check went wrong"
  exit 1
fi
echo "selftest: PASS, the pin-order check passed the good example and failed every bad one for its reason"
