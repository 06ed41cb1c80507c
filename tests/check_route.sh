#!/bin/bash
# Routed layout of a level: no router violation and no negative slack, unless listed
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

# router violations: one marker a line in the router's report
drc=${reports}/route_drc.rpt
corners=${reports}/route_corners.rpt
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
