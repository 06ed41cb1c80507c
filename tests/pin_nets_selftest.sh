#!/bin/bash
# The port net check, seen failing on bad copies of a routed slice
#
# Each bad copy changes one port that the base database passes in the changed respect,
# so the failure for that port is the change's own, whether or not the base passes
# as a whole.
set -u
cd "$(dirname "$0")/.."
base=${1:?usage: tests/pin_nets_selftest.sh BASE_DB WORK_DIR}
work=${2:?usage: tests/pin_nets_selftest.sh BASE_DB WORK_DIR}
tool=${PIN_NETS_TOOL:-laypnr -threads ${THREADS:-4} -no_splash -exit}
export FLOW_DIR=${FLOW_DIR:-build/vpf_slice}
mkdir -p "${work}"
failures=0

# run the check on a database into work/NAME.log and work/NAME.rpt; its exit code
run_check() {
  local name=$1 db=$2
  PIN_NETS_DB="${db}" PIN_NETS_REPORT="${work}/${name}.rpt" ${tool} tests/pin_nets.tcl > "${work}/${name}.log" 2>&1
}

# Run the check on a bad input: it must fail, and with the expected line.
# expect_failure NAME DATABASE PATTERN
expect_failure() {
  local name=$1 db=$2 pattern=$3
  echo "selftest: ${name}"
  if run_check "${name}" "${db}"; then
    echo "selftest: FAIL ${name}: the check passed a bad input; see ${work}/${name}.log"
    failures=$((failures + 1))
  elif ! grep -E -- "${pattern}" "${work}/${name}.log"; then
    echo "selftest: FAIL ${name}: the check failed without the line '${pattern}'; see ${work}/${name}.log"
    failures=$((failures + 1))
  fi
}

# Write a bad copy of the base; an empty name or a script that fails counts as a failure.
# bad_copy NAME CHANGE [VARIABLE=VALUE ...]
bad_copy() {
  local name=$1 change=$2
  shift 2
  echo "selftest: writing ${work}/${name}.odb (${change})"
  if ! env "$@" PIN_NETS_CHANGE="${change}" PIN_NETS_BASE="${base}" PIN_NETS_COPY="${work}/${name}.odb" \
      ${tool} tests/cases/pin_nets/bad_copy.tcl > "${work}/${name}_copy.log" 2>&1 \
      || [ ! -s "${work}/${name}.odb" ]; then
    echo "selftest: FAIL could not write ${work}/${name}.odb; see ${work}/${name}_copy.log"
    failures=$((failures + 1))
    return 1
  fi
  grep '^bad_copy:' "${work}/${name}_copy.log"
}

# Pick the first port of the base report whose row matches an awk condition; the
# fields are verdict, port, direction, pins, first cell pin, master, kind, and the
# reasons last.
pick() {
  awk -v want="$1" '
    $1 != "PASS" && $1 != "FAIL" { next }
    { reasons = ($1 == "FAIL") ? $NF : "" }
    want == "near" && $4 == 1 && reasons !~ /distance/ { print $2, $5; exit }
    want == "single_input" && $3 == "input" && $4 == 1 && reasons !~ /pins|cell/ { print $2, $5; exit }
    want == "strong_driver" && $3 == "output" && $6 ~ /^BUFx/ && reasons !~ /cell/ { print $2, $5; exit }
  ' "${work}/base.rpt"
}

# regular expression of a port name
quote() {
  printf '%s' "$1" | sed 's/[][\.*^$]/\\&/g'
}

# the base database, which may pass or fail, but must be read
echo "selftest: the check on ${base}"
run_check base "${base}"
status=$?
tail -1 "${work}/base.log"
if [ "${status}" -gt 1 ] || [ ! -s "${work}/base.rpt" ]; then
  echo "selftest: FAIL the check cannot run on ${base}; see ${work}/base.log"
  exit 1
fi

# a database that is not there
expect_failure missing_database "${work}/missing.odb" 'pin_nets: ERROR cannot read'

# the first cell of a port within the limit moved 30 um away
port=""
read -r port pin < <(pick near)
if [ -z "${port}" ]; then
  echo "selftest: FAIL no port of the base has its first cell within the limit"
  failures=$((failures + 1))
elif bad_copy moved move PIN_NETS_PORT="${port}" PIN_NETS_INSTANCE="${pin%/*}"; then
  expect_failure moved "${work}/moved.odb" "pin_nets: FAIL $(quote "${port}"): distance: "
fi

# a second gate input on an input with one
port=""
read -r port pin < <(pick single_input)
if [ -z "${port}" ]; then
  echo "selftest: FAIL no input of the base reaches a single buffer or D pin"
  failures=$((failures + 1))
elif bad_copy extra_gate extra_gate PIN_NETS_PORT="${port}" PIN_NETS_INSTANCE="${pin%/*}"; then
  expect_failure extra_gate "${work}/extra_gate.odb" \
    "pin_nets: FAIL $(quote "${port}"): pins: 2 instance pins on the net, one gate input allowed"
fi

# an output's BUF driver swapped for HB1xp67
port=""
read -r port pin < <(pick strong_driver)
if [ -z "${port}" ]; then
  echo "selftest: FAIL no output of the base is driven by a BUF of x2 or more"
  failures=$((failures + 1))
elif bad_copy weak_driver weak_driver PIN_NETS_PORT="${port}" PIN_NETS_INSTANCE="${pin%/*}"; then
  expect_failure weak_driver "${work}/weak_driver.odb" \
    "pin_nets: FAIL $(quote "${port}"): cell: driver .* of HB1xp67 \(buffer\) is neither a flip-flop nor a BUF"
fi

# a port net without its wire
port=""
read -r port pin < <(pick near)
if [ -n "${port}" ] && bad_copy unrouted unrouted PIN_NETS_PORT="${port}"; then
  expect_failure unrouted "${work}/unrouted.odb" "pin_nets: ERROR net .* of port $(quote "${port}") is not routed"
fi

# no wire at all, so no parasitics
if bad_copy no_wires no_wires; then
  expect_failure no_wires "${work}/no_wires.odb" 'pin_nets: ERROR no routed net in .*, so no parasitics'
fi

if [ "${failures}" -ne 0 ]; then
  echo "selftest: FAIL, ${failures} bad inputs passed, failed for another reason or could not be made"
  exit 1
fi
echo "selftest: PASS, the port net check failed every bad input for its own reason"
