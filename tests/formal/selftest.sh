#!/bin/bash
# Engine bank ready proof, seen failing on three bad inputs
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${OUT:-${here}/../../build/formal/pair_rule}

# bank0 is the same mutant on bank 0, which does change behaviour: an even write word waits
# while the engine clears or reads out. no_pair_rule lets an odd word come first.
# split_pair lets a clear start between the two words of a write pair.
failed=0
for task in bank0 no_pair_rule split_pair; do
  echo "selftest: ${task} must fail"
  verdict=$(OUT="${out}" "${here}/run.sh" "${task}")
  status=$?
  echo "${verdict}"
  if [ "${status}" -eq 0 ]; then
    echo "selftest: ${task} passed, but it must fail"
    failed=$((failed + 1))
  elif ! echo "${verdict}" | grep -q 'FORMAL FAIL .*counterexample, failed assertions:.*survivor_ready_equal'; then
    echo "selftest: ${task} failed, but not with a counterexample to survivor_ready_equal"
    failed=$((failed + 1))
  else
    echo "selftest: ${task} failed with a counterexample to the claim, as it must"
  fi
done

echo "selftest: ${failed} of 3 bad inputs not caught"
[ "${failed}" -eq 0 ]
