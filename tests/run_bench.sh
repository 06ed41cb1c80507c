#!/bin/bash
# Bench runner
set -u
cd "$(dirname "$0")/.."

level=${1:?usage: tests/run_bench.sh LEVEL [verilator|poppy]}
simulator=${2:-verilator}

# sources in tb/LEVEL.f; the runs are the bench's plusargs in the level's design description
files=tb/${level}.f
design=designs/${level}.json
top=${level}_tb
period="+period_ns=0.714"
build=build/bench/${level}

for needed in "${files}" "${design}"; do
  if [ ! -f "${needed}" ]; then
    echo "missing ${needed}"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "${build}/logs"

# build once
case "${simulator}" in
  verilator)
    echo "building ${top} with Verilator in ${build}"
    if ! verilator --binary --timing -j 4 -O2 -Wno-fatal --timescale 1ns/1ps --top-module "${top}" \
        -Mdir "${build}/obj" -f "${files}" >"${build}/build.log" 2>&1; then
      tail -n 40 "${build}/build.log"
      echo "build failed"
      echo "0 passed, 1 failed"
      exit 1
    fi
    ;;
  poppy)
    ;;
  *)
    echo "unknown simulator ${simulator}"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

# run each entry
passed=0
failed=0
index=0
while IFS= read -r entry || [ -n "${entry}" ]; do
  entry=${entry%%#*}
  if [ -z "${entry// }" ]; then
    continue
  fi
  index=$((index + 1))
  name=$(echo "${entry}" | sed 's/^ *+//; s/ *+/,/g; s/ *$//')
  log="${build}/logs/${index}_${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  case "${simulator}" in
    verilator)
      "${build}/obj/V${top}" ${entry} ${period} >"${log}" 2>&1
      ;;
    poppy)
      poppy sim --threads 4 --build-threads 4 -f "${files}" --top "${top}" ${entry} ${period} >"${log}" 2>&1
      ;;
  esac
  status=$?
  seconds=$(echo "$(date +%s.%N) - ${start}" | bc)
  last=$(grep -v '^- \|^$' "${log}" | tail -n 1)
  if [ "${status}" -eq 0 ] && [ "${last}" = "BENCH PASS" ] && \
      ! grep -q 'BENCH FAIL\|%Error\|^ERROR: \|Assertion failed\|assertion failed' "${log}"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "${log}"
  printf '%s %s (%.1f s, log %s)\n' "${result}" "${name}" "${seconds}" "${log}"
  if [ "${result}" = FAIL ]; then
    grep -m 5 'MISMATCH\|BENCH FAIL\|%Error\|^ERROR: \|watchdog\|ssertion' "${log}"
  fi
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "${design}")

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
