#!/usr/bin/env python3
# Proof of the ECO's replacement cells
"""Prove with eqcheck that every replacement of the ECO table computes its banned cell.

The table is made afresh by flow/eco/replacements.py from the decompositions and the
banned list, and must equal flow/eco/replacements.tsv. The golden netlist holds each
banned cell, the candidate its swap or its decomposition module, built with the cells that
the table names, side by side with ports of their own. eqcheck reads the cells' functions
from the kit's Liberty. Only eqcheck's 'equivalent' with every output compared and no
instance dropped passes; a difference, no answer, or a failure to run fails.

With --selftest, a wrong OAI322 decomposition (tests/cases/eco_cells/OAI322.v) takes the
place of the right one, and the proof must fail on the OAI322 outputs alone.
"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "eco"))
import liberty  # noqa: E402
import replacements  # noqa: E402

TABLE = os.path.join(ROOT, "flow", "eco", "replacements.tsv")
DECOMPOSITIONS = os.path.join(ROOT, "flow", "eco", "decompositions")
BAD_CASE = os.path.join(ROOT, "tests", "cases", "eco_cells", "OAI322.v")


def read_table(path):
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    if header is None:
        raise SystemExit(f"eco_cells: FAIL {path} has no header")
    return rows


def key(row):
    """The columns that the decompositions and the banned list decide."""
    return tuple(row.get(column, "") for column in ("banned", "vt", "kind", "replacement", "replacement_vt",
                                                     "check_or_cells", "area_um2", "new_area_um2", "reason"))


def make_table(work, decompositions, banned, liberty_dir):
    out = os.path.join(work, "replacements.tsv")
    command = [sys.executable, os.path.join(ROOT, "flow", "eco", "replacements.py"), "--liberty", liberty_dir,
               "--decompositions", decompositions, "--out", out]
    command += ["--banned", banned] if banned else ["--derive"]
    print("eco_cells: " + " ".join(command), flush=True)
    subprocess.run(command, check=True)
    return read_table(out)


def netlists(rows, cells, decompositions, banned):
    """Golden and candidate text, and the output ports compared, one group of ports a row."""
    golden = []
    candidate = []
    modules = []
    ports = []
    outputs = []
    faults = []
    for index, row in enumerate(rows):
        if row["kind"] == "physical":
            continue
        cell = cells[row["banned"]]
        prefix = f"r{index}_{cell.base}_{liberty.VT_SUFFIX[cell.vt]}"
        names = {pin: f"{prefix}_{pin}" for pin in cell.inputs + cell.outputs}
        ports += [f"input {names[pin]}" for pin in cell.inputs]
        ports += [f"output {names[pin]}" for pin in cell.outputs]
        outputs += [(names[pin], row["banned"]) for pin in cell.outputs]
        connections = ", ".join(f".{pin}({names[pin]})" for pin in cell.inputs + cell.outputs)
        golden.append(f"  {cell.name} u_{prefix} ({connections});")
        if row["kind"] == "swap":
            masters = [row["replacement"]]
            candidate.append(f"  {row['replacement']} u_{prefix} ({connections});")
        else:
            masters = row["check_or_cells"].split()
            decomposition = decompositions[row["replacement"]]
            if len(masters) != len(decomposition.cells):
                faults.append(f"{row['banned']}: the table names {len(masters)} cells, {decomposition.path} has "
                              f"{len(decomposition.cells)}")
                continue
            module = f"{decomposition.module}__{prefix}"
            text = open(decomposition.path).read().replace(f"module {decomposition.module} ", f"module {module} ")
            lines = []
            position = 0
            for line in text.splitlines():
                match = replacements.Decomposition.INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    line = line.replace(match.group(1), masters[position], 1)
                    position += 1
                lines.append(line)
            modules.append("\n".join(lines))
            candidate.append(f"  {module} u_{prefix} ({connections});")
        for master in masters:
            if master in banned:
                faults.append(f"{row['banned']}: its replacement uses the banned cell {master}")
            if master not in cells:
                faults.append(f"{row['banned']}: its replacement uses {master}, which no Liberty file has")
    header = "module eco_cells (\n  " + ",\n  ".join(ports) + "\n);"
    golden_text = header + "\n" + "\n".join(golden) + "\nendmodule\n"
    candidate_text = "\n".join(modules) + "\n" + header + "\n" + "\n".join(candidate) + "\nendmodule\n"
    return golden_text, candidate_text, outputs, faults


def prove(work, rows, liberty_dir, banned_names):
    """Run eqcheck on the table; returns (passed, differing banned cells, message)."""
    cells = liberty.read_cells(liberty.library_files(liberty_dir, "SS"))
    decompositions = {}
    for name in os.listdir(os.path.join(work, "decompositions")):
        if name.endswith(".v"):
            decomposition = replacements.Decomposition(os.path.join(work, "decompositions", name))
            decompositions[decomposition.module] = decomposition
    golden, candidate, outputs, faults = netlists(rows, cells, decompositions, set(banned_names))
    if faults:
        return False, set(), "; ".join(faults)

    # eqcheck refuses inputs in its working folder: they go one folder below
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    with open(os.path.join(inputs, "golden.v"), "w") as out:
        out.write("// Banned cells, one set of ports each; written by tests/eco_cells.py\n" + golden)
    with open(os.path.join(inputs, "candidate.v"), "w") as out:
        out.write("// Replacements of the banned cells; written by tests/eco_cells.py\n" + candidate)
    libraries = []
    for path in liberty.library_files(liberty_dir, "SS"):
        plain = os.path.join(inputs, re.sub(r"\.gz$", "", os.path.basename(path)))
        if not os.path.exists(plain):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
        libraries.append(os.path.relpath(plain, work))
    command = ["eqcheck", "in/golden.v", "in/candidate.v", "--top", "eco_cells", "--mode", "strict",
               "--report", "in/report.json", "--log", "in/eqcheck.log", "--threads", "4", "--wall", "600"]
    for library in libraries:
        command += ["--lib", library]
    print(f"eco_cells: eqcheck on {len(outputs)} outputs of {len(rows)} rows in {work}", flush=True)
    if shutil.which("eqcheck") is None:
        return False, set(), "eqcheck is not on PATH"
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.stderr.strip():
        print(result.stderr.strip())
    report_path = os.path.join(inputs, "report.json")
    if not os.path.exists(report_path):
        return False, set(), f"eqcheck wrote no report (exit {result.returncode})"
    report = json.load(open(report_path))
    by_port = dict(outputs)
    differing = set()
    for difference in report.get("comparison", {}).get("differences", []):
        differing.add(by_port.get(difference.get("golden"), difference.get("golden")))
    if result.returncode == 1:
        return False, differing, f"not equivalent at the outputs of {', '.join(sorted(differing))}"
    if result.returncode != 0:
        return False, set(), f"eqcheck ended with exit {result.returncode}, {report.get('verdict')}: {report.get('why')}"
    compared = report.get("counted", {}).get("outputs_compared")
    dropped = report.get("counted", {}).get("instances_dropped")
    if compared != len(outputs):
        return False, set(), f"eqcheck compared {compared} outputs of {len(outputs)}"
    if dropped != [0, 0]:
        return False, set(), f"eqcheck dropped instances {dropped}"
    return True, set(), f"equivalent: {compared} outputs, {report.get('verdict')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--banned", help="the kit's banned list; without it the update's rule is applied")
    parser.add_argument("--table", default=TABLE, help="the committed table, which must equal the one made afresh")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work", help="a real folder for eqcheck's run (default: a new one in /var/tmp)")
    parser.add_argument("--selftest", action="store_true", help="require the failure on a wrong decomposition")
    args = parser.parse_args()

    work = os.path.realpath(args.work or tempfile.mkdtemp(prefix="eco_cells.", dir="/var/tmp"))
    if os.path.exists(os.path.join(work, "decompositions")):
        shutil.rmtree(os.path.join(work, "decompositions"))
    shutil.copytree(DECOMPOSITIONS, os.path.join(work, "decompositions"))
    if args.selftest:
        print(f"eco_cells: selftest: {BAD_CASE} in place of the OAI322 decomposition")
        shutil.copy(BAD_CASE, os.path.join(work, "decompositions", "OAI322.v"))
    rows = make_table(work, os.path.join(work, "decompositions"), args.banned, args.liberty)
    banned_names = replacements.read_banned(args.banned) if args.banned else [row["banned"] for row in rows]

    failures = 0
    if not args.selftest:
        committed = {key(row) for row in read_table(args.table)}
        fresh = {key(row) for row in rows}
        if committed != fresh:
            print(f"eco_cells: FAIL {args.table} differs from the table made afresh in {len(committed ^ fresh)} rows; "
                  "run flow/eco/replacements.py again")
            failures += 1
        else:
            print(f"eco_cells: {args.table} equals the table made afresh ({len(rows)} rows)")

    passed, differing, message = prove(work, rows, args.liberty, banned_names)
    if args.selftest:
        expected = {row["banned"] for row in rows if row["replacement"] == "eco_OAI322"}
        if not passed and differing and differing <= expected:
            print(f"eco_cells: selftest: the proof failed, as it must: {message}")
            print("1 passed, 0 failed")
            return 0
        print(f"eco_cells: FAIL selftest: the wrong OAI322 decomposition was not caught alone: "
              f"{'passed' if passed else message}")
        print("0 passed, 1 failed")
        return 1
    if passed:
        print(f"eco_cells: {message}")
    else:
        print(f"eco_cells: FAIL {message}")
        failures += 1
    print(f"{2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
