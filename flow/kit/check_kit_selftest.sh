#!/bin/bash
# Kit check, seen failing on bad copies
set -u
cd "$(dirname "$0")/../.."
kit=${1:?usage: flow/kit/check_kit_selftest.sh KIT_DIR WORK_DIR}
work=${2:?usage: flow/kit/check_kit_selftest.sh KIT_DIR WORK_DIR}
platform=${FLOW_HOME:?FLOW_HOME must be set}/platforms/asap7
failures=0
cases=0

# A fresh copy of the good folder for one case
fresh() {
  rm -rf "${work:?}/$1"
  mkdir -p "${work}"
  cp -r "${kit}" "${work}/$1"
}

# Run the check on a bad copy: it must fail, and with the expected line.
# expect_failure NAME PATTERN
expect_failure() {
  local name=$1 pattern=$2
  local log=${work}/$1.log
  cases=$((cases + 1))
  echo "selftest: ${name}"
  if python3 flow/kit/check_kit.py "${work}/${name}" > "${log}" 2>&1; then
    echo "selftest: FAIL ${name}: the check passed a bad copy; see ${log}"
    failures=$((failures + 1))
  elif ! grep -E -- "${pattern}" "${log}"; then
    echo "selftest: FAIL ${name}: the check failed without the line '${pattern}'; see ${log}"
    failures=$((failures + 1))
  fi
}

# a bad copy must differ from the good folder
must_differ() {
  if diff -rq "${kit}" "${work}/$1" > /dev/null; then
    echo "selftest: FAIL could not make the bad copy $1"
    failures=$((failures + 1))
  fi
}

# Line of the first row of a table in the generated rules, and the same row in the kit's
# (the generated file has one comment line more)
first_row() {
  local header
  header=$(grep -n -E -m 1 "^$1 *$" "${kit}/rcx_patterns.rules" | cut -d: -f1)
  echo $((header + 2))
}

# $(kit_word LINE FIELD): a word of the kit's rules, at the generated file's line number
kit_word() {
  awk -v line=$(($1 - 1)) -v field="$2" 'NR == line { print $field }' "${platform}/rcx_patterns.rules"
}

# set_word FILE LINE FIELD VALUE
set_word() {
  awk -v line="$2" -v field="$3" -v value="$4" 'NR == line { $field = value } { print }' "$1" > "$1.new"
  mv "$1.new" "$1"
}

# the good folder must pass first, or the failures below prove nothing
echo "selftest: good folder ${kit}"
mkdir -p "${work}"
if ! python3 flow/kit/check_kit.py "${kit}" > "${work}/good.log" 2>&1; then
  echo "selftest: FAIL the check fails on the good folder; see ${work}/good.log"
  echo "selftest: FAIL, the good folder does not pass"
  exit 1
fi

# one M3 coupling value scaled by 1.0
fresh m3_coupling_unscaled
row=$(first_row "Metal 3 OVER 1")
set_word "${work}/m3_coupling_unscaled/rcx_patterns.rules" "${row}" 2 "$(kit_word "${row}" 2)"
must_differ m3_coupling_unscaled
expect_failure m3_coupling_unscaled "line ${row}: Metal 3 OVER 1 coupling .* is not 1.10 times the kit's"

# one M5 ground value rounded to four digits
fresh m5_ground_rounded
row=$(first_row "Metal 5 UNDER 6")
value=$(awk -v line="${row}" 'NR == line { printf "%.4g", $3 }' "${kit}/rcx_patterns.rules")
set_word "${work}/m5_ground_rounded/rcx_patterns.rules" "${row}" 3 "${value}"
must_differ m5_ground_rounded
expect_failure m5_ground_rounded "line ${row}: Metal 5 UNDER 6 ground .* is not 1.10 times the kit's"

# one M8 coupling value scaled although M8 keeps the kit's
fresh m8_coupling_scaled
row=$(first_row "Metal 8 OVER 7")
value=$(awk -v line="${row}" 'NR == line { printf "%.6g", $2 * 1.1 }' "${kit}/rcx_patterns.rules")
set_word "${work}/m8_coupling_scaled/rcx_patterns.rules" "${row}" 2 "${value}"
must_differ m8_coupling_scaled
expect_failure m8_coupling_scaled "line ${row}: Metal 8 OVER 7 coupling .* changed from the kit's"

# one M3 resistance scaled with the capacitance
fresh m3_resistance_scaled
row=$(first_row "Metal 3 UNDER 4")
value=$(awk -v line="${row}" 'NR == line { printf "%.6g", $4 * 1.1 }' "${kit}/rcx_patterns.rules")
set_word "${work}/m3_resistance_scaled/rcx_patterns.rules" "${row}" 4 "${value}"
must_differ m3_resistance_scaled
expect_failure m3_resistance_scaled "line ${row}: Metal 3 UNDER 4 resistance .* changed from the kit's"

# a number that cannot be read
fresh rules_unparsable
row=$(first_row "Metal 2 OVER 1")
set_word "${work}/rules_unparsable/rcx_patterns.rules" "${row}" 3 "1.2.3e-05"
must_differ rules_unparsable
expect_failure rules_unparsable "line ${row}: cannot read '1.2.3e-05' as a number"

# rules cut short
fresh rules_truncated
head -n -10 "${kit}/rcx_patterns.rules" > "${work}/rules_truncated/rcx_patterns.rules"
expect_failure rules_truncated "rcx_patterns.rules has [0-9]+ lines, the kit's [0-9]+"

# rules missing
fresh rules_missing
rm "${work}/rules_missing/rcx_patterns.rules"
expect_failure rules_missing "missing file .*rules_missing/rcx_patterns.rules"

# an SLVT XOR2 cell taken off the list
fresh banned_removed
grep -v -x "XOR2x1_ASAP7_75t_SL" "${kit}/banned_cells.txt" > "${work}/banned_removed/banned_cells.txt"
must_differ banned_removed
expect_failure banned_removed "XOR2x1_ASAP7_75t_SL is banned by the rule \(slvt_xor\) but not listed"

# an SRAM-Vt cell below x1 taken off the list
fresh below_x1_removed
grep -v -x "INVxp33_ASAP7_75t_SRAM" "${kit}/banned_cells.txt" > "${work}/below_x1_removed/banned_cells.txt"
must_differ below_x1_removed
expect_failure below_x1_removed "INVxp33_ASAP7_75t_SRAM is banned by the rule \(below_x1\) but not listed"

# an allowed LVT XOR2 cell added to the list
fresh allowed_added
echo "XOR2x1_ASAP7_75t_L" >> "${work}/allowed_added/banned_cells.txt"
expect_failure allowed_added "XOR2x1_ASAP7_75t_L is listed but not banned by the rule"

# the one-site filler added to the list
fresh filler_added
echo "FILLERxp5_ASAP7_75t_R" >> "${work}/filler_added/banned_cells.txt"
expect_failure filler_added "FILLERxp5_ASAP7_75t_R is listed but no Liberty cell of that name"

# list without its header
fresh banned_header
tail -n +2 "${kit}/banned_cells.txt" > "${work}/banned_header/banned_cells.txt"
expect_failure banned_header "banned_cells.txt: the first line does not say that make_kit.py wrote it"

# M4 capacitance of the wire values left at the kit's
fresh setrc_m4_unscaled
line=$(grep -n -m 1 "layer M4 " "${kit}/setRC.tcl" | cut -d: -f1)
sed -i "${line}s/-capacitance .*/$(grep "layer M4 " "${platform}/setRC.tcl" | grep -o -- '-capacitance .*')/" \
  "${work}/setrc_m4_unscaled/setRC.tcl"
must_differ setrc_m4_unscaled
expect_failure setrc_m4_unscaled "setRC.tcl line ${line}: M4 capacitance .* is not 1.10 times the kit's"

# M3 resistance of the wire values changed
fresh setrc_m3_resistance
line=$(grep -n -m 1 "layer M3 " "${kit}/setRC.tcl" | cut -d: -f1)
sed -i "${line}s/-resistance [^ ]*/-resistance 3.99576E-02/" "${work}/setrc_m3_resistance/setRC.tcl"
must_differ setrc_m3_resistance
expect_failure setrc_m3_resistance "setRC.tcl line ${line}: '3.99576E-02' changed from the kit's"

# kit changed after the folder was made
fresh kit_changed
sed -i -E '0,/^input /s/^input [0-9a-f]{4}/input 0000/' "${work}/kit_changed/manifest.txt"
must_differ kit_changed
expect_failure kit_changed "manifest.txt: input .* differs from the one the folder was made from"

if [ "${failures}" -ne 0 ]; then
  echo "selftest: FAIL, ${failures} of ${cases} bad copies not caught as stated"
  exit 1
fi
echo "selftest: PASS, all ${cases} bad copies fail the kit check for the stated reason"
