#!/bin/bash
# Equivalence of a stage's netlist and the RTL
set -u -o pipefail

usage="usage: tools/equiv.sh -block B -stage S -dir build/B -clocks \"C..\" -threads N -wall SECONDS
  [-macros \"M..\"] [-blackbox \"M..\"] FILES.."
block= stage= dir= clocks= threads= wall= macros= blackbox=
while [[ $# -gt 0 && $1 == -* ]]; do
  [[ $# -ge 2 ]] || { echo "${usage}"; exit 4; }
  case $1 in
    -block) block=$2 ;;
    -stage) stage=$2 ;;
    -dir) dir=$2 ;;
    -clocks) clocks=$2 ;;
    -threads) threads=$2 ;;
    -wall) wall=$2 ;;
    -macros) macros=$2 ;;
    -blackbox) blackbox=$2 ;;
    *) echo "${usage}"; exit 4 ;;
  esac
  shift 2
done
files=("$@")
if [[ -z ${block} || -z ${stage} || -z ${dir} || -z ${clocks} || -z ${threads} || -z ${wall} || ${#files[@]} -eq 0 ]]; then
  echo "${usage}"
  exit 4
fi
database=${dir}/${stage}.odb
synthesized=${dir}/synth/${block}.v
for file in "${database}" "${synthesized}"; do
  [[ -f ${file} ]] || { echo "equiv: FAIL, no ${file}"; exit 4; }
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder
work=$(realpath -m "${dir}/equiv")
rm -rf "${work}"
mkdir -p "${work}/inputs"
echo "equiv: ${block} at ${stage} in ${work}, clocks ${clocks}, ${threads} threads, ${wall} s a proof"
start=$(date +%s)

# the libraries of every threshold, since repair may pick any, and of the macros
platform=${FLOW_HOME}/platforms/asap7
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=("${platform}"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
for macro in ${macros}; do
  libs+=("${platform}/lib/NLDM/${macro}.lib")
done
for lib in "${libs[@]}"; do
  [[ -f ${lib} ]] || { echo "equiv: FAIL, no library ${lib}"; exit 4; }
done

# the stage's netlist, and a copy without the scan outputs
EQUIV_DB=${database} EQUIV_NETLIST=${work}/${block}.v EQUIV_CHECKED=${work}/inputs/${block}.layout.v \
  EQUIV_REMOVE_PORTS=scan_out ${LAYPNR:-laypnr} -threads "${threads}" -no_splash -exit tools/equiv_netlist.tcl \
  > "${work}/netlist.log" 2>&1
status=$?
grep '^equiv:' "${work}/netlist.log"
if [[ ${status} -ne 0 || ! -s ${work}/inputs/${block}.layout.v ]]; then
  tail -n 20 "${work}/netlist.log"
  echo "equiv: FAIL, the netlist of ${stage} could not be written"
  exit 4
fi

# the synthesized netlist without the scan outputs: the port leaves the header and
# its declaration becomes a wire
python3 - scan_out "${synthesized}" "${work}/inputs/${block}.synth.v" <<'EOF'
import re
import sys

port, source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+[\w$]+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"equiv: no port {port} in {source}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"equiv: no output declaration of {port} in {source}")
open(target, "w").write(text)
print(f"equiv: wrote {target} without {port}")
EOF
[[ $? -eq 0 ]] || { echo "equiv: FAIL, the synthesized netlist could not be copied"; exit 4; }

# the reference: the RTL as read, flat, without the scan outputs
ref_args=(--top "${block}" --remove-port scan_out --threads "${threads}")
for lib in "${libs[@]}"; do ref_args+=(--lib "${lib}"); done
for module in ${blackbox}; do ref_args+=(--blackbox "${module}"); done
${GATESYN:-gatesyn} ref "${ref_args[@]}" -o "${work}/inputs/${block}.ref.v" \
  --findings "${work}/reference_findings.txt" "${files[@]}" > "${work}/reference.log" 2>&1
status=$?
if [[ ${status} -ne 0 || ! -s ${work}/inputs/${block}.ref.v ]]; then
  tail -n 20 "${work}/reference.log"
  echo "equiv: FAIL, the reference could not be written"
  exit 4
fi
echo "equiv: wrote ${work}/inputs/${block}.ref.v"

# findings on values that the proofs leave open
grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|init|stop|warning) ' "${work}/reference_findings.txt" \
  | sed 's/^/equiv: reference finding: /'

# $1 job name, $2 golden, $3 candidate, $4 coarse_cells: true for the reference's word
# cells, $5 the guard against pulses: on or off. With several clocks it is off.
write_job() {
  local control=$5
  [[ $(wc -w <<< "${clocks}") -gt 1 ]] && control=off
  NAME=$1 GOLDEN=$2 CANDIDATE=$3 COARSE=$4 BOXES=inputs/${block}.ref.v.boxes TOP=${block} \
    LIBERTY=$(printf "'%s', " "${libs[@]}" | sed 's/, $//') \
    CLOCKS=$(sed -E 's/ +/, /g' <<< "${clocks}") \
    CONTROL_RULE=${control} \
    THREADS=${threads} WALL=${wall} \
    envsubst < tools/equiv.job > "${work}/$1.job"
}

# $1 job name, $2 what is proved
prove() {
  local begin result
  begin=$(date +%s)
  echo "equiv: $1: $2"
  (cd "${work}" && ${EQCHECK:-eqcheck} --config "$1.job") 2>&1 | tee "${work}/$1.out" \
    | grep --line-buffered '^eqcheck: the search is at work' | sed -u 's/^eqcheck: /equiv: /'
  result=${PIPESTATUS[0]}
  grep -E 'Verdict|Found difference|diagnosis' "${work}/$1.out" | sed -E 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
  case ${result} in
    0) echo "equiv: $1: pass in $(( $(date +%s) - begin )) s" ;;
    1) echo "equiv: $1: FAIL, the netlists differ; see ${work}/$1.json and $1.vcd" ;;
    2) echo "equiv: $1: FAIL, no answer in $(( $(date +%s) - begin )) s; see ${work}/$1.json" ;;
    *) echo "equiv: $1: FAIL, eqcheck exit ${result}; see ${work}/$1.out" ;;
  esac
  return "${result}"
}

# The layout netlist is proved against the synthesized one, which is proved against
# the RTL: the scan flip-flops alone can keep the direct proof from an answer at the top.
write_job rtl_synth inputs/${block}.ref.v inputs/${block}.synth.v true on

# The guard refuses the scan chains' lockup latches, which have no partner in the
# synthesized netlist, so it is off in the layout's proof where the chains hold one.
# The latches only feed scan inputs, which scan_en = 0 holds out of the comparison.
layout_control=on
grep -qE '^\s*DLL[A-Za-z0-9_]+\s' "${work}/inputs/${block}.layout.v" && layout_control=off
write_job synth_layout inputs/${block}.synth.v inputs/${block}.layout.v false ${layout_control}
prove rtl_synth "the synthesized netlist against the RTL"
first=$?
prove synth_layout "the netlist of ${stage} against the synthesized one"
second=$?

elapsed=$(( $(date +%s) - start ))
if [[ ${first} -eq 0 && ${second} -eq 0 ]]; then
  echo "equiv: PASS, ${block} at ${stage} equals the RTL (${elapsed} s)"
  exit 0
fi
echo "equiv: FAIL, ${block} at ${stage} is not proved equal to the RTL (${elapsed} s)"
[[ ${first} -ne 0 ]] && exit "${first}"
exit "${second}"
