#!/bin/bash
# ECO netlist against the signed-off netlist
#
# Usage: flow/eco/equiv.sh BLOCK GOLDEN.v CANDIDATE.v WORK_DIR [BOX.lib...]
#        flow/eco/equiv.sh --selftest BLOCK GOLDEN.v CANDIDATE.v WORK_DIR [BOX.lib...]
#
# eqcheck proves the netlist after the ECO equal to the signed-off one, register by
# register (--paired), with the cells' functions from the kit's slow Liberty and the
# blocks and SRAMs compared at their pins. ECO_CLOCKS lists the clock ports (default
# clk). Only 'equivalent' passes. The selftest turns the first OAI22x1 of the candidate
# into an AOI22x1 and requires 'not equivalent'.
set -u
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
block=${1:?usage: flow/eco/equiv.sh [--selftest] BLOCK GOLDEN.v CANDIDATE.v WORK_DIR [BOX.lib...]}
golden=${2:?golden netlist}
candidate=${3:?candidate netlist}
work=${4:?work folder}
shift 4
boxes=("$@")
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck wants a real folder, with its inputs one folder below
mkdir -p "${work}/in"
work=$(realpath "${work}")
echo "equiv: ${block} in ${work}"
cp "${golden}" "${work}/in/golden.v"
cp "${candidate}" "${work}/in/candidate.v"
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for path in "${liberty_dir}"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      name=$(basename "${path}" .gz)
      [ -f "${work}/in/${name}" ] || { zcat -f "${path}" > "${work}/in/${name}"; }
      libraries+=(--lib "in/${name}")
    done
  done
done
for box in "${boxes[@]}" "${liberty_dir}/fakeram_256x64.lib"; do
  cp "${box}" "${work}/in/"
  libraries+=(--lib "in/$(basename "${box}")")
done

# the selftest's wrong candidate: one cell of another function
if [ "${selftest}" = 1 ]; then
  if ! grep -q 'OAI22x1_ASAP7_75t_R ' "${work}/in/candidate.v"; then
    echo "equiv: FAIL selftest: the candidate has no OAI22x1_ASAP7_75t_R to change"
    exit 1
  fi
  sed -i '0,/OAI22x1_ASAP7_75t_R /s//AOI22x1_ASAP7_75t_R /' "${work}/in/candidate.v"
  echo "equiv: selftest: the first OAI22x1_ASAP7_75t_R of the candidate is now an AOI22x1_ASAP7_75t_R"
fi

clocks=()
for clock in ${ECO_CLOCKS:-clk}; do clocks+=(--clock "${clock}"); done

cd "${work}"
eqcheck in/golden.v in/candidate.v --top "${block}" --paired "${clocks[@]}" --threads "${THREADS:-4}" --wall 3600 \
  --report in/report.json --log in/eqcheck.log "${libraries[@]}"
status=$?
if [ "${selftest}" = 1 ]; then
  if [ "${status}" = 1 ]; then
    echo "equiv: selftest: not equivalent, as it must be"
    exit 0
  fi
  echo "equiv: FAIL selftest: eqcheck ended with ${status} on the wrong candidate"
  exit 1
fi
if [ "${status}" != 0 ]; then
  echo "equiv: FAIL ${block}: eqcheck ended with ${status} (0 equivalent, 1 not, 2 no answer, 3-5 refused or failed)"
  exit 1
fi
echo "equiv: ${block} after the ECO is equivalent to the signed-off netlist"
