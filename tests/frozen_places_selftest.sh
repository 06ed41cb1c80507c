#!/bin/bash
# The frozen-places check, seen passing a good pair and failing each bad one
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/frozen_places
lef=${cases}/cells.lef
passed=0
failed=0

# Run the check on one pair: it must end with the expected exit code and line, and a
# bad case with its one difference alone.
# expect NAME CODE PATTERN SIGNED ECO
expect() {
  local name=$1 code=$2 pattern=$3 signed=$4 eco=$5 output status
  echo "selftest: ${name}"
  output=$(python3 tests/frozen_places.py "${signed}" "${eco}" --lef "${lef}" 2>&1)
  status=$?
  if [ "${status}" -ne "${code}" ]; then
    printf '%s\n' "${output}"
    echo "selftest: FAIL ${name}: exit code ${status}, expected ${code}"
    failed=$((failed + 1))
  elif ! printf '%s\n' "${output}" | grep -E -- "${pattern}"; then
    printf '%s\n' "${output}"
    echo "selftest: FAIL ${name}: no line '${pattern}'"
    failed=$((failed + 1))
  elif [ "${code}" -eq 1 ] && ! printf '%s\n' "${output}" | grep -q -- '; 1 difference$'; then
    printf '%s\n' "${output}"
    echo "selftest: FAIL ${name}: more differences than its own"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
}

# the good pair passes: cells resized, moved, added and removed, macros and pins kept
expect good 0 'PASS: compared 2 macros \(ram 2\) and 3 pins, 4 ports with 4 shapes; 0 differences' \
  ${cases}/signed.def ${cases}/eco_good.def

# bad ECOs against the signed-off DEF
expect moved_macro 1 'FAIL moved macro: u_ram\[1\] \(ram\) from FIXED \(22.000 2.000\) FN to FIXED \(22.000 2.270\) FN' \
  ${cases}/signed.def ${cases}/moved_macro.def
expect flipped_macro 1 'FAIL flipped macro: u_ram\[1\] \(ram\) orientation FN, now N' ${cases}/signed.def ${cases}/flipped_macro.def
expect placed_macro 1 'FAIL status: u_ram\[1\] \(ram\) FIXED, now PLACED' ${cases}/signed.def ${cases}/placed_macro.def
expect missing_macro 1 'FAIL missing macro: u_ram\[1\] ' ${cases}/signed.def ${cases}/missing_macro.def
expect new_macro 1 'FAIL new macro: u_ram\[2\] ' ${cases}/signed.def ${cases}/new_macro.def
expect moved_pin 1 'FAIL pin: clk moved from \(10.000 0.000\) to \(10.540 0.000\) um' ${cases}/signed.def ${cases}/moved_pin.def
expect pin_layer 1 'FAIL pin: din layer M4 now M6' ${cases}/signed.def ${cases}/pin_layer.def
expect pin_shape 1 'FAIL pin: din shape LAYER M4 ' ${cases}/signed.def ${cases}/pin_shape.def
expect missing_pin 1 'FAIL missing pin: din ' ${cases}/signed.def ${cases}/missing_pin.def

# inputs that cannot be checked
expect no_pins 2 'ERROR .*no_pins.def: no PINS section' ${cases}/signed.def ${cases}/no_pins.def
expect no_components 2 'ERROR .*no_components.def: no COMPONENTS section' ${cases}/signed.def ${cases}/no_components.def
expect unparsed 2 'ERROR .*unparsed.def:12: text outside a COMPONENTS statement' ${cases}/signed.def ${cases}/unparsed.def
expect wrong_count 2 'ERROR .*wrong_count.def: COMPONENTS 7 but 5 statements read' ${cases}/signed.def ${cases}/wrong_count.def
expect unknown_master 2 'ERROR .*master BUFx2 of eco_buffer_1 is in none of the LEF files' \
  ${cases}/signed.def ${cases}/unknown_master.def
expect no_macros 2 'ERROR .*no_macros.def: no macro among its components' ${cases}/no_macros.def ${cases}/no_macros.def
expect missing_def 2 'ERROR cannot read .*missing.def' ${cases}/signed.def ${cases}/missing.def

if [ "${failed}" -ne 0 ]; then
  echo "selftest: FAIL, ${failed} cases of the frozen-places check went wrong"
else
  echo "selftest: PASS, the frozen-places check passed the good pair and failed every bad one for its reason"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
