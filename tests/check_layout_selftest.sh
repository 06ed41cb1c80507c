#!/bin/bash
# The layout check, seen failing on a slice with one SRAM turned the wrong way
set -u
cd "$(dirname "$0")/.."
def=${1:?usage: tests/check_layout_selftest.sh PLACED_DEF}
bad=build/ci/layout_selftest.def
mkdir -p build/ci

# turn the first bank 0 SRAM from MY to N
echo "selftest: writing ${bad} with the first bank 0 SRAM unmirrored"
awk 'BEGIN { done = 0 } /u_bank0.u_ram fakeram_256x64/ && !done { sub(/ FN /, " N "); done = 1 } { print }' \
  "${def}" > "${bad}"
if cmp -s "${def}" "${bad}"; then
  echo "selftest: could not change the DEF"
  exit 1
fi
if LAYOUT_BLOCK=vpf_slice LAYOUT_DEF="${bad}" openroad -no_init -no_splash -exit tests/check_layout.tcl \
    > build/ci/layout_selftest.log 2>&1; then
  echo "selftest: the check passed a bad layout"
  exit 1
fi
grep 'FAIL' build/ci/layout_selftest.log
echo "selftest: the check failed the bad layout, as it must"
