# Replacement table of the banned cells
"""Write the table that gives each banned cell its replacement.

A banned cell is replaced by the smallest allowed cell whose Liberty function is the same
on the same pins (every output's truth table over the same input pins), in the same
threshold where one exists. Where no allowed cell has the function, the table names a
decomposition from flow/eco/decompositions, whose cells take the banned cell's threshold,
each cell passing through the same rule. The hold delay cells (HB2 to HB4) take their
decomposition, a chain of allowed buffers, ahead of a swap, so that they keep their delay.

The banned list is the kit's file (--banned), or the rule of the late kit update
(--derive): every SLVT XOR2 and XNOR2, and every cell of a drive below x1 ('xp').
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Hold repair's delay cells. Swapped for one BUFx2, an HB4 chain on a host input lost
# 60 ps of hold at FF, more than the ECO's repair could put back.
DELAY = re.compile(r"^HB\d$")
# the closest threshold first: a banned cell's own, then the nearest in speed
VT_ORDER = {"SLVT": ["SLVT", "LVT", "RVT"], "LVT": ["LVT", "SLVT", "RVT"], "RVT": ["RVT", "LVT", "SLVT"]}


def derive_banned(names):
    """The update's rule on a list of cell names."""
    banned = []
    for name in names:
        if re.match(r"^X(N)?OR2x[^_]*_ASAP7_75t_SL$", name):
            banned.append(name)
        elif re.search(r"xp\d+_ASAP7_75t_(R|L|SL)$", name):
            banned.append(name)
    return sorted(banned)


def read_banned(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise SystemExit(f"replacements: {path} names no cell")
    return sorted(set(names))


class Decomposition:
    """A decomposition module: ports and one line a cell, '.PIN(net)' connections."""

    INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*)\);\s*$")
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\w+)\s*\)")

    def __init__(self, path):
        self.path = path
        self.family = os.path.splitext(os.path.basename(path))[0]
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)\s*\(([^)]*)\);", text, re.M)
        if not module:
            raise SystemExit(f"replacements: {path} has no module")
        self.module = module.group(1)
        self.ports = [port.strip() for port in module.group(2).split(",")]
        self.inputs = self.names(text, "input")
        self.outputs = self.names(text, "output")
        self.cells = []
        for line in text.splitlines():
            match = self.INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                self.cells.append((match.group(1), match.group(2), dict(self.CONNECTION.findall(match.group(3)))))
        if not self.cells:
            raise SystemExit(f"replacements: {path} has no cell")

    @staticmethod
    def names(text, kind):
        found = []
        for match in re.finditer(rf"^\s*{kind}\s+([^;]*);", text, re.M):
            found.extend(name.strip() for name in match.group(1).split(","))
        return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"), help="folder of the kit's Liberty")
    parser.add_argument("--corner", default="SS")
    banned_source = parser.add_mutually_exclusive_group(required=True)
    banned_source.add_argument("--banned", help="the kit's banned list, one cell a line, '#' comments")
    banned_source.add_argument("--derive", action="store_true", help="apply the update's rule to the Liberty cells")
    parser.add_argument("--write-banned", help="write the derived list to this file")
    parser.add_argument("--decompositions", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "decompositions"))
    parser.add_argument("--count", action="append", default=[], metavar="NAME=FILE",
                        help="a column of instance counts from a 'master count' file, such as a level's database")
    parser.add_argument("--counts-note", default="", help="where the count files came from, for the table's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = liberty.library_files(args.liberty, args.corner)
    print(f"replacements: reading {len(files)} Liberty files of {args.corner}")
    cells = liberty.read_cells(files)
    print(f"replacements: {len(cells)} cells")

    if args.derive:
        banned = derive_banned(cells)
        source = "derived by the rule: every SLVT XOR2 and XNOR2, every drive below x1 (xp)"
        if args.write_banned:
            with open(args.write_banned, "w") as out:
                out.write("# Banned cells, derived by flow/eco/replacements.py --derive from the kit's Liberty\n")
                out.write("# Rule: every SLVT XOR2 and XNOR2, every drive below x1 (xp) in all thresholds\n")
                out.writelines(name + "\n" for name in banned)
            print(f"replacements: wrote {args.write_banned}")
    else:
        banned = read_banned(args.banned)
        source = f"the kit's list {args.banned}"
    banned_set = set(banned)
    print(f"replacements: {len(banned)} banned cells, {source}")

    # allowed cells by function
    signatures = {}
    for cell in cells.values():
        signature = liberty.signature(cell)
        signatures[cell.name] = signature
    allowed_by_signature = {}
    for cell in cells.values():
        if cell.name in banned_set or signatures[cell.name] is None:
            continue
        allowed_by_signature.setdefault(signatures[cell.name], []).append(cell)

    decompositions = {}
    for name in sorted(os.listdir(args.decompositions)):
        if name.endswith(".v"):
            decomposition = Decomposition(os.path.join(args.decompositions, name))
            decompositions[decomposition.family] = decomposition

    counts = []
    for item in args.count:
        label, path = item.split("=", 1)
        table = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    table[fields[0]] = int(fields[1])
        counts.append((label, table))

    def swap_for(cell, vt_order):
        """The allowed cell of the same function: the nearest threshold first, then the
        cell's own drive where allowed (a swap in place), else the smallest area."""
        signature = signatures[cell.name]
        if signature is None:
            return None
        candidates = allowed_by_signature.get(signature, [])
        for vt in vt_order:
            in_vt = [other for other in candidates if other.vt == vt]
            if not in_vt:
                continue
            same_drive = [other for other in in_vt if other.base == cell.base]
            if same_drive:
                return same_drive[0]
            return min(in_vt, key=lambda other: (other.area, other.name))
        return None

    rows = []
    faults = 0
    for name in banned:
        cell = cells.get(name)
        count_fields = [str(table.get(name, 0)) for _, table in counts]
        if cell is None:
            if name.endswith("_SRAM"):
                rows.append([name, "-", "unused Vt", "-", "-", "-", "-", "-", *count_fields,
                             "SRAM Vt, which the flow never reads, so no layout holds it"])
                continue
            if PHYSICAL.match(name):
                rows.append([name, "-", "physical", "-", "-", "-", "-", "-", *count_fields,
                             "no function; taken out with the old fill and not used by the new fill"])
                continue
            print(f"replacements: error: banned cell {name} is in no Liberty file")
            faults += 1
            continue
        delay_cell = DELAY.match(cell.family) is not None and cell.family in decompositions
        replacement = None if delay_cell else swap_for(cell, VT_ORDER[cell.vt])
        if replacement is not None:
            same_text = all(cell.pins[pin] == replacement.pins.get(pin) for pin in cell.outputs)
            if replacement.vt != cell.vt:
                reason = (f"{cell.vt} {cell.family} is banned; {replacement.vt} is the nearest allowed threshold, "
                          + ("same size and footprint" if replacement.base == cell.base else "smallest allowed size"))
            else:
                reason = "smallest allowed size of the function in the same threshold"
            rows.append([name, cell.vt, "swap", replacement.name, replacement.vt,
                         "text" if same_text else "truth table",
                         f"{cell.area:.5f}", f"{replacement.area:.5f}", *count_fields, reason])
            continue

        decomposition = decompositions.get(cell.family)
        if decomposition is None:
            print(f"replacements: error: {name} has no allowed cell of its function and no decomposition")
            faults += 1
            continue
        # the module's ports are the cell's pins
        if decomposition.inputs != cell.inputs or decomposition.outputs != cell.outputs:
            print(f"replacements: error: {decomposition.path} ports {decomposition.inputs} {decomposition.outputs}"
                  f" differ from {name} pins {cell.inputs} {cell.outputs}")
            faults += 1
            continue
        masters = []
        area = 0.0
        for master, _, _ in decomposition.cells:
            wanted = cells.get(re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{liberty.VT_SUFFIX[cell.vt]}", master))
            if wanted is None:
                print(f"replacements: error: {master} of {decomposition.path} has no {cell.vt} cell")
                faults += 1
                break
            if wanted.name in banned_set:
                wanted = swap_for(wanted, VT_ORDER[wanted.vt])
                if wanted is None:
                    print(f"replacements: error: {master} of {decomposition.path} is banned and has no swap")
                    faults += 1
                    break
            masters.append(wanted.name)
            area += wanted.area
        else:
            chain = ' then '.join(re.sub('_ASAP7_75t_.*', '', master) for master in masters)
            if delay_cell:
                reason = f"a hold delay cell keeps its delay: {chain}"
            else:
                sizes = sorted({other.drive for other in cells.values() if other.family == cell.family})
                reason = f"no allowed cell computes {cell.family} (the kit has only {', '.join(sizes)}); {chain}"
            rows.append([name, cell.vt, "decomposition", decomposition.module, cell.vt,
                         " ".join(masters), f"{cell.area:.5f}", f"{area:.5f}", *count_fields, reason])

    header = ["banned", "vt", "kind", "replacement", "replacement_vt", "check_or_cells", "area_um2", "new_area_um2",
              *[label for label, _ in counts], "reason"]
    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco/replacements.py; do not edit.\n")
        out.write(f"# Banned list: {source}. Liberty: {args.liberty}, corner {args.corner}.\n")
        out.write("# check_or_cells: for a swap, how the functions compared (same text, or same truth table on the same\n")
        out.write("# pins); for a decomposition, its cells in the order of the module's instances.\n")
        if counts:
            out.write(f"# Columns {', '.join(label for label, _ in counts)}: instances in {args.counts_note or 'the count files given'}.\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    kinds = {}
    for row in rows:
        kinds[row[2]] = kinds.get(row[2], 0) + 1
    print(f"replacements: wrote {args.out}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for label, table in counts:
        present = [row for row in rows if int(row[8 + [l for l, _ in counts].index(label)]) > 0]
        total = sum(table.get(row[0], 0) for row in rows)
        print(f"replacements: {label}: {len(present)} banned masters present, {total} instances")
    if faults:
        raise SystemExit(f"replacements: {faults} faults")


if __name__ == "__main__":
    main()
