#!/bin/bash
# Routed layout of a level after its ECO stage: no router violation and no negative slack,
# unless listed
set -u
cd "$(dirname "$0")/.."
reports=${1:?usage: tests/check_route.sh REPORTS_DIR BLOCK}
block=${2:?usage: tests/check_route.sh REPORTS_DIR BLOCK}
pending=signoff/pending
failures=0

# a miss may stand in the pending list under the key BLOCK-route-drc or BLOCK-route-slack
listed() {
  [ -f "${pending}" ] && grep -q "^${block}-route-$1[[:space:]]" "${pending}"
}

# report a miss, or count it
miss() {
  if listed "$1"; then
    echo "check_route: ${block} $2 (listed in ${pending})"
  else
    echo "check_route: FAIL ${block} $2"
    failures=$((failures + 1))
  fi
}

# The layout after the level's ECO stage: its reports where that stage wrote them, later
# than the route stage's; the stage writes none when it changes nothing and copies the
# routed database.
drc=${reports}/route_drc.rpt
corners=${reports}/route_corners.rpt
if [ -f "${reports}/eco_corners.rpt" ] && [ "${reports}/eco_corners.rpt" -nt "${corners}" ]; then
  corners=${reports}/eco_corners.rpt
fi
if [ -f "${reports}/eco_drc.rpt" ] && [ "${reports}/eco_drc.rpt" -nt "${drc}" ]; then
  drc=${reports}/eco_drc.rpt
fi
echo "check_route: ${block} from ${corners} and ${drc}"

# router violations: one marker a line in the router's report
for needed in "${drc}" "${corners}"; do
  if [ ! -f "${needed}" ]; then
    echo "check_route: FAIL ${needed} is missing"
    exit 1
  fi
done
violations=$(grep -c 'violation type' "${drc}")
if [ "${violations}" -gt 0 ]; then
  miss drc "has ${violations} router violations"
else
  echo "check_route: ${block} has no router violation"
fi

# worst slack of each scene and check
found=0
while read -r scene check _ _ value _; do
  found=$((found + 1))
  if awk -v v="${value}" 'BEGIN { exit !(v < 0) }'; then
    miss slack "${scene} ${check} slack ${value} ps"
  else
    echo "check_route: ${block} ${scene} ${check} slack ${value} ps"
  fi
done < <(grep 'worst slack' "${corners}")
if [ "${found}" -eq 0 ]; then
  echo "check_route: FAIL no slack in ${corners}"
  failures=$((failures + 1))
fi

if [ "${failures}" -gt 0 ]; then
  echo "check_route: ${block} FAIL (${failures})"
  exit 1
fi
echo "check_route: ${block} PASS"
