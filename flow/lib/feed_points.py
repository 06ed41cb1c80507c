"""Slice feed points for the static IR-drop check.

The top feeds each slice through its via stacks from M8 down to the slice's M5 straps,
never along whole straps. This script reads the top's floorplan DEF (the stacks that
land on M5 and the slice copy's place) and the slice's DEF (M5 stripes), and writes a
sign-off TOML with one feed point at each stack over a slice M5 strap, in slice
coordinates. An M8 strap across the slice's edge has no stacks there, so it gives none.

    python3 flow/lib/feed_points.py --top build/vpf_top/floorplan.def \
        --slice build/vpf_slice/final/vpf_slice.def --copy 'g_channel[1].u_slice' --out FILE
"""

import argparse
import re
import sys


def special_lines(path):
    """The DEF's distance units and its special nets' lines, as (net, line) pairs."""
    lines = []
    net = None
    units = 1000
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                continue
            if net:
                lines.append((net, line))
    return units, lines


def stripes(path, layer):
    """{net: [(x0, y0, x1, y1), ...]} of the special wires on a layer, in DEF units."""
    units, lines = special_lines(path)
    found = {}
    for net, line in lines:
        wire = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) .*?\( (\-?\d+) (\-?\d+) \) \( (\S+) (\S+) \)", line)
        if wire:
            x0, y0 = int(wire.group(2)), int(wire.group(3))
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            found.setdefault(net, []).append((x0, y0, x1, y1))
    return found, units


def vias_on(path, layer):
    """{net: [(x, y), ...]} of the special vias whose lowest layer is the given one, in DEF units."""
    found = {}
    for net, line in special_lines(path)[1]:
        via = re.search(rf"(?:ROUTED|NEW) {layer} 0 .*?\( (\-?\d+) (\-?\d+) \) (\S+)", line)
        if via:
            found.setdefault(net, []).append((int(via.group(1)), int(via.group(2))))
    return found


def place_of(path, instance):
    """Lower-left corner of a component, in DEF units. DEF escapes the brackets of a name."""
    name = instance.replace("[", "\\[").replace("]", "\\]")
    with open(path) as text:
        for line in text:
            hit = re.match(rf"\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", line)
            if hit:
                return int(hit.group(1)), int(hit.group(2)), hit.group(3)
    sys.exit(f"feed_points: no component {instance} in {path}")


def die_of(path):
    with open(path) as text:
        for line in text:
            hit = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if hit:
                return tuple(int(value) for value in hit.groups())
    sys.exit(f"feed_points: no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stacks = vias_on(args.top, "M5")
    top_units = stripes(args.top, "M8")[1]
    slice_m5, slice_units = stripes(args.slice, "M5")
    copy_x, copy_y, orient = place_of(args.top, args.copy)
    if orient != "N":
        sys.exit(f"feed_points: {args.copy} is placed {orient}; only N is handled")
    _, _, width, height = die_of(args.slice)

    lines = [
        "# Feed points of the slice's supplies for the static IR-drop check: each via stack of",
        f"# the top's from M8 down to a slice M5 strap, as placed in {args.copy}.",
        "# Written by flow/lib/feed_points.py from the top's floorplan and the slice's DEF; do not edit.",
    ]
    for net in ("VDD", "VSS"):
        columns = {x0 / slice_units for x0, y0, x1, y1 in slice_m5.get(net, []) if x0 == x1}
        points = sorted(
            ((y - copy_y) / top_units, (x - copy_x) / top_units)
            for x, y in stacks.get(net, [])
            if round((x - copy_x) / top_units, 3) in {round(column, 3) for column in columns}
            and 0 <= (y - copy_y) / top_units <= height / slice_units
        )
        if not points:
            sys.exit(f"feed_points: no stacks of {net} over the slice's M5 straps in {args.copy}")
        rows = len({y for y, x in points})
        print(f"feed_points: {net} {len(points)} stacks in {rows} rows over {len(columns)} M5 straps")
        lines.append(f"[power.sources]" if net == "VDD" else "")
        lines.append(f"{net} = [")
        lines.extend(f'  ["M5", {x:.3f}, {y:.3f}],' for y, x in points)
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(line for line in lines if line is not None) + "\n")


if __name__ == "__main__":
    main()
