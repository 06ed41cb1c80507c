#!/bin/bash
# Test steps of the project, in the order that builds on each other.
# Each step is a make target; a step whose target fails is counted failed and the run goes on.
set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
failed_names=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  log="build/ci/${step}.log"
  echo "=== ${step} (log ${log})"
  start=$(date +%s)
  if make --no-print-directory "${step}" >"${log}" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names+=("${step}")
    tail -n 30 "${log}"
  fi
  echo "=== ${step}: ${result} in $(( $(date +%s) - start )) s"
done

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
