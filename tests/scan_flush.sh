#!/bin/bash
# Scan chain flush of a final netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

usage="usage: tests/scan_flush.sh LEVEL OUT NETLIST REPORT [BLOCK BLOCK_NETLIST BLOCK_REPORT]...
       tests/scan_flush.sh selftest OUT SLICE_NETLIST SLICE_REPORT"
level=${1:?${usage}}
out=${2:?${usage}}
netlist=${3:?${usage}}
report=${4:?${usage}}
shift 4
threads=${SCAN_THREADS:-2}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
design=designs/${level}.json

fail() {
  echo "scan flush: FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# The selftest: the good slice must pass, and each bad input derived from it must fail.
if [ "${level}" = selftest ]; then
  [ -f "${netlist}" ] || fail "missing netlist ${netlist}"
  mkdir -p "${out}"
  failures=0

  # $1 name, $2 the verdict it must get, then the runner's arguments
  expect() {
    local name=$1 verdict=$2
    shift 2
    echo "selftest: ${name}"
    if tests/scan_flush.sh vpf_slice "${out}/${name}" "$@" > "${out}/${name}.log" 2>&1; then
      outcome=passes
    else
      outcome=fails
    fi
    grep -m 3 'FAIL\|: error' "${out}/${name}.log" | sed 's/^/  /'
    if [ "${outcome}" = "${verdict}" ]; then
      echo "selftest: ${name}: ${outcome}, as it must (log ${out}/${name}.log)"
    else
      echo "selftest: FAIL ${name} ${outcome} (log ${out}/${name}.log)"
      failures=$((failures + 1))
    fi
  }

  # $1 pin, $2 the nth scan flip-flop: the netlist with that pin tied low
  tie_low() {
    awk -v pin="$1" -v n="$2" '
      /^ SDFH/ { count++ }
      count == n && index($0, "." pin "(") && !done { sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)"); done = 1 }
      { print }' "${netlist}"
  }

  expect good passes "${netlist}" "${report}"

  # the scan input of one flip-flop cut: the chain stops there
  tie_low SI 3000 > "${out}/cut_si.v"
  cmp -s "${netlist}" "${out}/cut_si.v" && fail "could not cut a scan input"
  expect cut_si fails "${out}/cut_si.v" "${report}"

  # the scan enable of one flip-flop tied low: the chain traces, and does not shift
  tie_low SE 3000 > "${out}/enable_low.v"
  cmp -s "${netlist}" "${out}/enable_low.v" && fail "could not tie a scan enable"
  expect enable_low fails "${out}/enable_low.v" "${report}"

  # a pin that the cell lacks: the bench does not compile
  awk '/^ SDFH/ { count++ } count == 3000 && !done && sub("\\.SE\\(", ".SEX(") { done = 1 } { print }' \
    "${netlist}" > "${out}/compile_error.v"
  cmp -s "${netlist}" "${out}/compile_error.v" && fail "could not rename a pin"
  expect compile_error fails "${out}/compile_error.v" "${report}"

  # a stitch report one flip-flop longer on chain 2 than the netlist
  awk '$1 == 2 && !done { $2 = $2 + 1; done = 1 } { print }' "${out}/good/traced_chains.rpt" > "${out}/long_report.rpt"
  expect long_report fails "${netlist}" "${out}/long_report.rpt"

  # a missing netlist
  expect missing_netlist fails "${out}/missing.v" "${report}"

  if [ "${failures}" -gt 0 ]; then
    echo "selftest: the scan flush judged ${failures} inputs wrong"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "selftest: the scan flush passed the good slice and failed each bad input"
  echo "1 passed, 0 failed"
  exit 0
fi

# the level's and each block's netlist and stitch report
netlists=(--netlist "${netlist}")
reports=(--report "${level}=${report}")
while [ $# -gt 0 ]; do
  if [ $# -lt 3 ]; then
    fail "a block needs a name, a netlist and a stitch report; ${usage}"
  fi
  netlists+=(--netlist "$2")
  reports+=(--report "$1=$3")
  shift 3
done
for needed in "${design}" "${models}" tb/models/fakeram_256x64.sv; do
  [ -e "${needed}" ] || fail "missing ${needed}"
done
for ((i = 1; i < ${#netlists[@]}; i += 2)); do
  [ -f "${netlists[i]}" ] || fail "missing netlist ${netlists[i]}"
done
rm -rf "${out}"
mkdir -p "${out}"

# trace the chains and write the bench
echo "scan flush: tracing the chains of ${level} into ${out}"
if ! python3 tests/scan_flush.py --top "${level}" "${netlists[@]}" "${reports[@]}" --design "${design}" \
    --models "${models}" --extra-model tb/models/fakeram_256x64.sv --out "${out}" 2>&1 | tee "${out}/trace.log"; then
  fail "the chains of ${level} do not trace as the stitch report says; see ${out}/trace.log"
fi

# Flush with every clock in phase; with a second clock, also with it a quarter period
# late and a quarter period early, where a missing or misplaced lockup latch shows.
skews="0"
if [ "$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["clocks"]))' "${design}")" -gt 1 ]; then
  skews="0 2500 7500"
fi
passed=0
failed=0
for skew in ${skews}; do
  log=${out}/flush_skew${skew}.log
  echo "scan flush: simulating ${level} with poppy, other clocks ${skew} ps late (log ${log})"
  start=$(date +%s.%N)
  poppy sim -f "${out}/files.f" --top scan_flush_tb --seed 1 -nospecify --threads "${threads}" \
    --build-threads "${threads}" "+skew_ps=${skew}" > "${log}" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - ${start}" | bc)
  grep '^scan flush: cycle\|^SCAN CHAIN .* FAIL' "${log}"
  chains_passed=$(grep -c '^SCAN CHAIN .* PASS' "${log}")
  chains_failed=$(grep -c '^SCAN CHAIN .* FAIL' "${log}")
  last=$(grep -v 'warning' "${log}" | tail -n 1)
  if [ "${status}" -eq 0 ] && [ "${last}" = "SCAN FLUSH PASS" ] && [ "${chains_failed}" -eq 0 ] && \
      [ "${chains_passed}" -gt 0 ] && ! grep -q '^ERROR\|^FATAL\|: error' "${log}"; then
    printf 'scan flush: PASS %s, other clocks %s ps late: %d chains shift (%.1f s)\n' \
      "${level}" "${skew}" "${chains_passed}" "${seconds}"
    passed=$((passed + chains_passed))
  else
    grep -m 10 '^ERROR\|^FATAL\|: error\|SCAN FLUSH FAIL' "${log}"
    if [ $((chains_passed + chains_failed)) -eq 0 ]; then
      printf 'scan flush: FAIL %s, other clocks %s ps late: the bench did not compile or run to its end, exit %d (%.1f s)\n' \
        "${level}" "${skew}" "${status}" "${seconds}"
    else
      printf 'scan flush: FAIL %s, other clocks %s ps late: %d chains shift, %d do not, exit %d (%.1f s)\n' \
        "${level}" "${skew}" "${chains_passed}" "${chains_failed}" "${status}" "${seconds}"
    fi
    passed=$((passed + chains_passed))
    failed=$((failed + (chains_failed > 0 ? chains_failed : 1)))
  fi
done

# summary per chain, from the run with the clocks in phase
echo "scan flush: ${level} summary"
grep '^SCAN CHAIN' "${out}/flush_skew0.log" | sed 's/^/  /'
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
