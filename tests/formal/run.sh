#!/bin/bash
# Engine bank ready proof
set -u
here=$(cd "$(dirname "$0")" && pwd)

# Tasks of pair_rule.sby, prove and cover by default. prove passes only on a proof by
# k-induction and cover only with every cover statement reached; a counterexample, an
# undecided proof, a missing tool, an error or a time-out fails.
out=${OUT:-${here}/../../build/formal/pair_rule}
limit=${FORMAL_SECONDS:-1200}
tasks=("$@")
if [ ${#tasks[@]} -eq 0 ]; then
  tasks=(prove cover)
fi

# check the tools
for tool in sby yosys yosys-smtbmc z3; do
  if ! command -v "${tool}" >/dev/null; then
    echo "FORMAL FAIL: ${tool} not found"
    exit 1
  fi
done
mkdir -p "${out}"

failed=0
for task in "${tasks[@]}"; do
  log="${out}/${task}.log"
  echo "formal: running task ${task} (log ${log})"

  # run from this folder, where the [files] paths start
  (cd "${here}" && timeout "${limit}" sby -f -d "${out}/${task}" pair_rule.sby "${task}") >"${log}" 2>&1
  status=$?
  done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "${log}" | tail -n 1)
  failed_asserts=$(grep -o 'failed assertion [^ ]*' "${log}" | sed 's/failed assertion //' | sort -u | tr '\n' ' ')

  # read the verdict
  if [ "${task}" = cover ]; then
    if [ "${status}" -eq 0 ] && [ "${done_line}" = "DONE (PASS, rc=0)" ]; then
      echo "FORMAL COVERED ${task}: $(grep -c 'Reached cover statement' "${log}") cover statements reached"
      continue
    fi
    echo "FORMAL FAIL ${task}: ${done_line:-no verdict, exit ${status}}"
  elif [ "${status}" -eq 0 ] && [ "${done_line}" = "DONE (PASS, rc=0)" ] && \
      grep -q 'successful proof by k-induction' "${log}"; then
    echo "FORMAL PROVED ${task}: $(grep -c 'Checking assertions in step' "${log}") base steps checked, induction passed"
    continue
  elif [ -n "${failed_asserts}" ] && grep -q 'counterexample trace \[basecase\]\|counterexample trace:' "${log}"; then
    echo "FORMAL FAIL ${task}: counterexample, failed assertions: ${failed_asserts}"
  elif [ -n "${failed_asserts}" ]; then
    echo "FORMAL FAIL ${task}: undecided, induction failed on: ${failed_asserts}"
  else
    echo "FORMAL FAIL ${task}: ${done_line:-no verdict, exit ${status}}"
  fi
  grep -m 5 'ERROR\|error:' "${log}"
  failed=$((failed + 1))
done

[ "${failed}" -eq 0 ]
