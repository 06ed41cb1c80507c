#!/bin/bash
# The flat clock check, seen to pass and to fail
set -u
cd "$(dirname "$0")/.."
usage="usage: tests/flat_clocks_selftest.sh TOP_SIGNOFF SLICE_SIGNOFF WORK_DIR"
top=${1:?${usage}}
slice=${2:?${usage}}
work=${3:?${usage}}
tool=${FLAT_TOOL:?FLAT_TOOL must give the command that runs a laypnr script}
rm -rf "${work}"
mkdir -p "${work}"
failures=0

# run_check NAME SLICE VARIABLE=VALUE ...: one session at SS in the functional mode
run_check() {
  local name=$1 slice_dir=$2
  shift 2
  echo "selftest: clocks ${name}"
  env "$@" FLAT_CORNER=SS FLAT_MODE=func FLAT_TOP="${top}" FLAT_SLICE="${slice_dir}" FLAT_OUT="${work}/${name}" \
    ${tool} tests/flat_clocks.tcl > "${work}/${name}.log" 2>&1
}

# expect_failure NAME PATTERN ABSENT SLICE VARIABLE=VALUE ...: a session that must fail
# with a line that matches PATTERN and none that matches ABSENT
expect_failure() {
  local name=$1 pattern=$2 absent=$3 slice_dir=$4
  shift 4
  if run_check "${name}" "${slice_dir}" "$@"; then
    echo "selftest: FAIL clocks ${name}: the check passed a bad input; see ${work}/${name}.log"
    failures=$((failures + 1))
  elif ! grep -m1 -E "${pattern}" "${work}/${name}.log"; then
    echo "selftest: FAIL clocks ${name}: the check failed without the line '${pattern}'; see ${work}/${name}.log"
    tail -5 "${work}/${name}.log"
    failures=$((failures + 1))
  elif grep -q -E "${absent}" "${work}/${name}.log"; then
    echo "selftest: FAIL clocks ${name}: the check also failed for another bound; see ${work}/${name}.log"
    failures=$((failures + 1))
  fi
}

port_fault='flat: FAIL clk: registers on port paths of'
crossing_fault='flat: FAIL clk: registers across the boundary of'

# Bounds that no arrival reaches: the check must pass, and gives the widest pair
# across a slice boundary.
if ! run_check loose "${slice}" FLAT_PORT_REGISTER_BOUND=1000 FLAT_CROSSING_BOUND=1000; then
  echo "selftest: FAIL clocks loose: the check failed with bounds of 1000 ps; see ${work}/loose.log"
  tail -5 "${work}/loose.log"
  failures=$((failures + 1))
fi
widest=$(sed -n 's/^flat: clk: registers across a slice boundary at most \(-\{0,1\}[0-9.]*\) ps apart.*/\1/p' \
  "${work}/loose.log")
if [ -z "${widest}" ]; then
  echo "selftest: FAIL clocks loose: no widest pair across a slice boundary in ${work}/loose.log"
  failures=$((failures + 1))
  widest=0
fi
echo "selftest: registers across a slice boundary at most ${widest} ps apart"

# a bound of 1 ps on each in turn
expect_failure port_bound "${port_fault}" "${crossing_fault}" "${slice}" \
  FLAT_PORT_REGISTER_BOUND=1 FLAT_CROSSING_BOUND=1000
expect_failure crossing_bound "${crossing_fault}" "${port_fault}" "${slice}" \
  FLAT_PORT_REGISTER_BOUND=1000 FLAT_CROSSING_BOUND=1

# The slice's netlist with a hold buffer, tens of ps slower, in place of each buffer
# that its clock port drives: its registers move away from the top's, past a bound
# 5 ps over the widest pair of the real netlist.
mkdir -p "${work}/slow_slice/layout" "${work}/slow_slice/parasitics"
awk '/^ *BUF[A-Za-z0-9_]* [^ ]+ \(\.A\(clk\),/ { sub(/BUF[A-Za-z0-9_]*/, "HB4xp67_ASAP7_75t_R") } { print }' \
  "${slice}/layout/final.v" > "${work}/slow_slice/layout/final.v"
if cmp -s "${slice}/layout/final.v" "${work}/slow_slice/layout/final.v"; then
  echo "selftest: FAIL clocks slow_slice: no buffer on the slice's clock port in ${slice}/layout/final.v"
  failures=$((failures + 1))
fi
ln -s "$(realpath "${slice}/parasitics/SS.spef")" "${work}/slow_slice/parasitics/SS.spef"
bound=$(awk -v widest="${widest}" 'BEGIN { if (widest < 0) widest = -widest; print int(widest) + 5 }')
echo "selftest: slice clock behind a slower buffer, bound ${bound} ps"
expect_failure slow_slice "${crossing_fault}" "${port_fault}" "${work}/slow_slice" \
  FLAT_PORT_REGISTER_BOUND=1000 FLAT_CROSSING_BOUND="${bound}"

if [ ${failures} -ne 0 ]; then
  echo "selftest: the flat clock check missed ${failures} cases"
  exit 1
fi
echo "selftest: the flat clock check passed loose bounds and failed each bad input, as it must"
