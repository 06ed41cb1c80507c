#!/bin/bash
# The layout check, seen failing on bad inputs
set -u
cd "$(dirname "$0")/.."
def=${1:?usage: tests/check_layout_selftest.sh PLACED_DEF FLOORPLAN_DEF}
floorplan=${2:?usage: tests/check_layout_selftest.sh PLACED_DEF FLOORPLAN_DEF}
work=build/ci/layout_selftest
mkdir -p "${work}"
failures=0

source tests/selftest_lib.sh

# Run the layout check on a bad input: it must fail, and with the expected line.
# layout_failure NAME PATTERN VARIABLE=VALUE ...
layout_failure() {
  local name=$1 pattern=$2
  shift 2
  expect_failure "${name}" "${pattern}" env LAYOUT_BLOCK=vpf_slice LAYOUT_DEF="${def}" LAYOUT_FLOORPLAN="${floorplan}" \
    "$@" openroad -no_init -no_splash -exit tests/check_layout.tcl
}

# turn the first bank 0 SRAM from MY to N
awk 'BEGIN { done = 0 } /u_bank0.u_ram fakeram_256x64/ && !done { sub(/ FN /, " N "); done = 1 } { print }' \
  "${def}" > "${work}/unmirrored.def"
must_differ "${def}" "${work}/unmirrored.def"
layout_failure unmirrored 'FAIL .*bank 0 must be mirrored' LAYOUT_DEF="${work}/unmirrored.def"

# every row segment 10% shorter and nearer the west edge: the same cells at about 70%
awk '/^ROW / { $4 = int($4 * 0.9); for (i = 1; i <= NF; i++) if ($i == "DO") $(i + 1) = int($(i + 1) * 0.9) } { print }' \
  "${floorplan}" > "${work}/narrow_floorplan.def"
must_differ "${floorplan}" "${work}/narrow_floorplan.def"
layout_failure narrow_floorplan 'FAIL utilization of the floorplan' LAYOUT_FLOORPLAN="${work}/narrow_floorplan.def"

# settings that place the slice at 70%
sed 's/^set flow(utilization) .*/set flow(utilization) 0.70/' flow/vpf_slice/setup.tcl > "${work}/setup.tcl"
must_differ flow/vpf_slice/setup.tcl "${work}/setup.tcl"
layout_failure utilization_setting 'FAIL flow settings .* utilization 0.70' LAYOUT_SETTINGS="${work}/setup.tcl"

# a floorplan that cannot be read
layout_failure missing_floorplan 'FAIL utilization of the floorplan not read' LAYOUT_FLOORPLAN="${work}/none.def"

if [ ${failures} -gt 0 ]; then
  echo "selftest: ${failures} bad inputs were not failed as they must be"
  exit 1
fi
echo "selftest: the check failed every bad input, as it must"
