#!/usr/bin/env python3
"""Compare the hand-off folders' own timing with sign-off's.

Each --result is a file of tests/handoff_sta.tcl: lines of
"LEVEL STATE MODE CORNER CHECK WORST AT_OUTPUTS FROM_INPUTS" in ps. Each --signoff is
LEVEL/STATE=FOLDER, a sign-off output folder whose timing/MODE/CORNER/sta.tsv lists every
end's worst path. The same three figures are drawn from it, and each pair compared:
setup at SS, hold at FF, both at TT. A pair that differs by more than --tolerance ps
fails, and so does a figure or a file that is missing.
"""
import argparse
import math
import os
import sys

CHECKS = {"SS": ["setup"], "TT": ["setup", "hold"], "FF": ["hold"]}


def signoff_figures(folder, mode, corner):
    """{check: (worst, at outputs, from inputs)} in ps from a sign-off sta.tsv."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"handoff-compare: no {path}")
    worst = {"max": [], "min": []}
    outputs = {"max": [], "min": []}
    inputs = {"max": [], "min": []}
    stated = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                stated[fields[1]] = float(fields[2]) * 1000.0
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"handoff-compare: {path}: cannot read {line.strip()}")
            side, is_port, slack, start = fields[1], fields[3] == "1", float(fields[4]) * 1000.0, fields[6]
            worst[side].append(slack)
            if is_port:
                outputs[side].append(slack)
            if "/" not in start:
                inputs[side].append(slack)
    figures = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in stated:
            sys.exit(f"handoff-compare: {path} states no worst {check} slack")
        figures[check] = (stated[side], min(outputs[side], default=None), min(inputs[side], default=None))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", action="append", default=[])
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL/STATE=FOLDER")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    folders = dict(item.split("=", 1) for item in args.signoff)
    rows = []
    failed = 0
    passed = 0
    for result in args.result:
        if not os.path.isfile(result):
            print(f"handoff-compare: no result {result}")
            failed += 1
            continue
        with open(result) as handle:
            lines = [line.split() for line in handle if line.strip()]
        if not lines:
            print(f"handoff-compare: {result} is empty")
            failed += 1
            continue
        for fields in lines:
            if len(fields) != 8:
                sys.exit(f"handoff-compare: {result}: cannot read {' '.join(fields)}")
            level, state, mode, corner, check = fields[:5]
            if check not in CHECKS[corner]:
                continue
            key = f"{level}/{state}"
            if key not in folders:
                sys.exit(f"handoff-compare: no sign-off folder for {key}")
            theirs = signoff_figures(folders[key], mode, corner)[check]
            for what, mine, other in zip(("worst", "outputs", "inputs"), fields[5:], theirs):
                mine = None if mine == "none" else float(mine)
                if mine is None and other is None:
                    continue
                if mine is None or other is None:
                    difference = math.inf
                else:
                    difference = mine - other
                bad = not abs(difference) <= args.tolerance
                failed += bad
                passed += not bad
                rows.append((level, state, mode, corner, check, what, mine, other, difference, bad))

    def show(value):
        return "none" if value is None else f"{value:.3f}"

    with open(args.table, "w") as out:
        out.write("level state mode corner check paths handoff_ps signoff_ps difference_ps verdict\n")
        for row in rows:
            level, state, mode, corner, check, what, mine, other, difference, bad = row
            line = (f"{level} {state} {mode} {corner} {check} {what} {show(mine)} {show(other)} "
                    f"{difference:+.3f} {'FAIL' if bad else 'pass'}")
            out.write(line + "\n")
            print(line)
    print(f"handoff-compare: tolerance {args.tolerance} ps; table in {args.table}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
