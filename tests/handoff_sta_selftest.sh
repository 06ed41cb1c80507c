#!/bin/bash
# Selftest of the hand-off timing check
#
# tests/handoff_sta_selftest.sh FOLDER SIGNOFF WORK: FOLDER is the slice's hand-off
# folder before the ECO, SIGNOFF its sign-off output folder. A copy of the folder (its
# files linked) must pass the comparison; each case of tests/cases/handoff_sta applied
# to another copy must fail it, in the functional mode at SS.
set -o pipefail
folder=$(realpath "$1")
signoff=$2
work=$3
tolerance=${HANDOFF_TOLERANCE:-1.0}
rm -rf "$work"
mkdir -p "$work"

# A copy of the folder with its files linked, and the case's change.
copy() {
  local name=$1 case=$2
  mkdir -p "$work/$name/vpf_slice/pre_eco"
  local target=$work/$name/vpf_slice/pre_eco
  for file in "$folder"/*; do ln -s "$file" "$target/$(basename "$file")"; done
  [ -z "$case" ] && return 0
  grep -v '^#' "$case" | while read -r kind port bound delta; do
    local sdc
    sdc=$(awk -v kind="$kind" '$1 == kind { print $2 }' "$folder/MANIFEST.txt")
    [ -n "$sdc" ] || { echo "handoff-sta-selftest: no $kind in the manifest"; return 1; }
    rm "$target/$sdc"
    [ "$port" = remove ] && continue
    # add delta to the port's delay of that bound
    python3 - "$folder/$sdc" "$target/$sdc" "$port" "$bound" "$delta" <<'PY' || return 1
import re, sys
source, target, port, bound, delta = sys.argv[1:]
changed = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("set_input_delay ") and f" -{bound} " in line and line.rstrip().endswith(f"[get_ports {{{port}}}]"):
            value = float(line.split()[1])
            line = line.replace(line.split()[1], f"{value + float(delta):.3f}", 1)
            changed += 1
        out.write(line)
if changed != 1:
    sys.exit(f"handoff-sta-selftest: {changed} lines of {port} changed")
PY
  done
}

# Times a copy and compares it; prints the verdict and returns the comparison's status.
check() {
  local name=$1
  HANDOFF_DIR=$work/$name/vpf_slice/pre_eco HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_RESULT=$work/$name.result \
    sta -no_init -exit tests/handoff_sta.tcl > "$work/$name.log" 2>&1
  python3 tests/handoff_compare.py --result "$work/$name.result" --signoff vpf_slice/pre_eco="$signoff" \
    --tolerance "$tolerance" --table "$work/$name.table" >> "$work/$name.log" 2>&1
}

passed=0
failed=0
copy good "" || exit 1
if check good; then
  echo "handoff-sta-selftest: the unchanged folder agrees with sign-off"; passed=$((passed + 1))
else
  echo "handoff-sta-selftest: the unchanged folder does not agree with sign-off; see $work/good.log"; failed=$((failed + 1))
fi
for case in tests/cases/handoff_sta/*.txt; do
  name=$(basename "$case" .txt)
  copy "$name" "$case" || { failed=$((failed + 1)); continue; }
  if check "$name"; then
    echo "handoff-sta-selftest: $name was not found; see $work/$name.log"; failed=$((failed + 1))
  else
    echo "handoff-sta-selftest: $name fails the comparison: $(grep -m1 'FAIL\|handoff-compare: no\|Error' "$work/$name.log")"
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
