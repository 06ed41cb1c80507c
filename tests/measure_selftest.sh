#!/bin/bash
# The measurements, each seen failing on a bad input
set -u
cd "$(dirname "$0")/.."
slice_dir=${1:?usage: tests/measure_selftest.sh SLICE_DIR TOP_DIR WORK_DIR [SLICE_VIEWS]}
top_dir=${2:?usage: tests/measure_selftest.sh SLICE_DIR TOP_DIR WORK_DIR [SLICE_VIEWS]}
work=${3:?usage: tests/measure_selftest.sh SLICE_DIR TOP_DIR WORK_DIR [SLICE_VIEWS]}
views=${4:-${slice_dir}/views}
tool=${MEASURE_TOOL:?MEASURE_TOOL must give the command that runs a layout script}
: "${MEASURE_RULES:?MEASURE_RULES must name the extraction rules of the layouts}"
mkdir -p "${work}"
failures=0

source tests/selftest_lib.sh

# Run one measurement on a bad input: it must fail, and with the expected line.
# measure_failure NAME PATTERN SCRIPT [VARIABLE=VALUE ...]
measure_failure() {
  local name=$1 pattern=$2 script=$3
  shift 3
  expect_failure "${name}" "${pattern}" env "$@" MEASURE_REPORTS="${work}/${name}" THREADS="${THREADS:-2}" \
    ${tool} "${script}"
}

slice=( FLOW_DIR="${slice_dir}" MEASURE_BLOCK=vpf_slice MEASURE_DB="${slice_dir}/final/vpf_slice.odb"
  MEASURE_FLOORPLAN="${slice_dir}/floorplan.def" )
top=( FLOW_DIR="${top_dir}" MEASURE_BLOCK=vpf_top MEASURE_FLOORPLAN="${top_dir}/floorplan.def"
  MEASURE_SLICE_DEF="${slice_dir}/final/vpf_slice.def" MEASURE_VIEWS="${views}" )

# a database that is not there
measure_failure missing_database 'FAIL cannot read' tests/measure_layout.tcl \
  "${slice[@]}" MEASURE_DB="${work}/missing.odb"

# slice floorplan with every row a tenth longer
echo "selftest: writing ${work}/wide_floorplan.def with rows a tenth longer"
awk '/^ROW / { for (i = 1; i <= NF; i++) if ($i == "DO") $(i + 1) = int($(i + 1) * 1.1) } { print }' \
  "${slice_dir}/floorplan.def" > "${work}/wide_floorplan.def"
must_differ "${slice_dir}/floorplan.def" "${work}/wide_floorplan.def"
measure_failure wide_floorplan 'FAIL utilization of the floorplan' tests/measure_layout.tcl \
  "${slice[@]}" MEASURE_FLOORPLAN="${work}/wide_floorplan.def"

# SLVT limit lowered to 1%
measure_failure slvt_limit 'FAIL SLVT of vpf_slice' tests/measure_layout.tcl "${slice[@]}" SLVT_MAX=0.01

# banned cells with the ECO's limit
measure_failure banned_cells 'FAIL [0-9]+ banned cells in vpf_slice, limit 0' tests/measure_layout.tcl \
  "${slice[@]}" BANNED_MAX=0

# top floorplan with slice 3 6 um north and slice 4 6 um south
echo "selftest: writing ${work}/wide_channel.def with slices 3 and 4 12 um further apart"
awk '/^UNITS DISTANCE MICRONS/ { units = $4 }
  /^ *- / && $3 == "vpf_slice" {
    channel = $2
    gsub(/[^0-9]/, "", channel)
    if (channel == 3 || channel == 4) {
      for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 2) += (channel == 3 ? 6 : -6) * units; break }
    }
  }
  { print }' "${top_dir}/floorplan.def" > "${work}/wide_channel.def"
must_differ "${top_dir}/floorplan.def" "${work}/wide_channel.def"
measure_failure wide_channel 'FAIL widest channel between slices' tests/measure_layout.tcl \
  "${top[@]}" MEASURE_DB="${work}/wide_channel.def"

# top floorplan with a die twice as wide
echo "selftest: writing ${work}/wide_die.def with a die twice as wide"
awk '/^DIEAREA/ { $7 = 2 * $7 - $3 } { print }' "${top_dir}/floorplan.def" > "${work}/wide_die.def"
must_differ "${top_dir}/floorplan.def" "${work}/wide_die.def"
measure_failure wide_die 'FAIL aspect' tests/measure_layout.tcl "${top[@]}" MEASURE_DB="${work}/wide_die.def"

# The final slice's parasitics, extracted by openroad as tests/measure.mk extracts them
spef="${work}/vpf_slice.spef"
echo "selftest: writing ${spef}"
if ! FLOW_DIR="${slice_dir}" HANDOFF_BLOCK=vpf_slice HANDOFF_DEF="${slice_dir}/final/vpf_slice.def" \
  HANDOFF_RC="$(dirname "${MEASURE_RULES}")/setRC.tcl" HANDOFF_RULES="${MEASURE_RULES}" HANDOFF_OUT="${spef}" \
  openroad -no_splash -no_init -threads "${THREADS:-2}" -exit flow/handoff/extract.tcl > "${work}/vpf_slice_spef.log" 2>&1 \
  || [ ! -s "${spef}" ]; then
  echo "selftest: FAIL could not write ${spef}; see ${work}/vpf_slice_spef.log"
  exit 1
fi
slice_clock=( FLOW_DIR="${slice_dir}" MEASURE_BLOCK=vpf_slice MEASURE_CORNER=SS MEASURE_MODE=func MEASURE_SPEF="${spef}" )

# the placed slice, which has no clock tree
measure_failure no_tree 'FAIL clock clk has no tree' tests/measure_clock.tcl \
  "${slice_clock[@]}" MEASURE_DB="${slice_dir}/placed.odb"

# skew limit lowered to 1% of the period
measure_failure skew_limit 'FAIL clock clk register skew' tests/measure_clock.tcl \
  "${slice_clock[@]}" MEASURE_DB="${slice_dir}/final/vpf_slice.odb" SKEW_SHARE=0.01

# parasitics that are not there
measure_failure missing_spef 'FAIL cannot read' tests/measure_clock.tcl \
  "${slice_clock[@]}" MEASURE_DB="${slice_dir}/final/vpf_slice.odb" MEASURE_SPEF="${work}/missing.spef"

# parasitics with no net
echo "selftest: writing ${work}/empty.spef, the header of ${spef} alone"
sed '/^\*D_NET /,$d' "${spef}" > "${work}/empty.spef"
must_differ "${spef}" "${work}/empty.spef"
measure_failure empty_spef 'FAIL no net in' tests/measure_clock.tcl \
  "${slice_clock[@]}" MEASURE_DB="${slice_dir}/final/vpf_slice.odb" MEASURE_SPEF="${work}/empty.spef"

# functional constraints with a clock-path slew limit of 20 ps
echo "selftest: writing ${work}/slew_limit.sdc"
cat constraints/vpf_slice.func.sdc tests/cases/measure_clock_slew/slew_limit.sdc > "${work}/slew_limit.sdc"
measure_failure slew_limit 'FAIL clock clk slew at most' tests/measure_clock.tcl \
  "${slice_clock[@]}" MEASURE_DB="${slice_dir}/final/vpf_slice.odb" MEASURE_SDC="${work}/slew_limit.sdc"

# functional constraints without their clock-path slew limit
echo "selftest: writing ${work}/no_slew_limit.sdc"
grep -v 'set_max_transition -clock_path' constraints/vpf_slice.func.sdc > "${work}/no_slew_limit.sdc"
must_differ constraints/vpf_slice.func.sdc "${work}/no_slew_limit.sdc"
measure_failure no_slew_limit 'FAIL clock clk has no clock-path slew limit' tests/measure_clock.tcl \
  "${slice_clock[@]}" MEASURE_DB="${slice_dir}/final/vpf_slice.odb" MEASURE_SDC="${work}/no_slew_limit.sdc"

# the final slice with its busiest clock leaf buffer weakened, under the real limit
echo "selftest: writing ${work}/weak_clock_buffer.odb"
if ! CASE_INPUT="${slice_dir}/final/vpf_slice.odb" CASE_OUTPUT="${work}/weak_clock_buffer.odb" \
  ${tool} tests/cases/measure_clock_slew/weak_clock_buffer.tcl > "${work}/weak_clock_buffer_case.log" 2>&1; then
  echo "selftest: FAIL could not write ${work}/weak_clock_buffer.odb; see ${work}/weak_clock_buffer_case.log"
  failures=$((failures + 1))
else
  grep '^case:' "${work}/weak_clock_buffer_case.log"
  measure_failure weak_clock_buffer 'FAIL clock clk slew at most' tests/measure_clock.tcl \
    "${slice_clock[@]}" MEASURE_DB="${work}/weak_clock_buffer.odb"
fi

if [ "${failures}" -ne 0 ]; then
  echo "selftest: FAIL, ${failures} measurements passed a bad input or could not be tested"
  exit 1
fi
echo "selftest: PASS, every measurement failed its bad input, as it must"
