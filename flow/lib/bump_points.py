"""Top feed points for the static IR-drop check.

Power enters the top from a regular array of bump pads on M9. Each rail's pads stand
on a square grid, the two rails' grids offset by half a pitch in both directions, and
the array is centred on the die. Each pad feeds the M9 straps of its own net that run
under it: this script reads those straps from the top's DEF and writes a sign-off TOML
with points along each strap under each pad.

    python3 flow/lib/bump_points.py --def build/vpf_top/floorplan.def --pitch 40 \\
        --pad 16 --step 2 --out FILE
"""

import argparse
import math
import sys

from feed_points import die_of, stripes


def pad_centres(low, high, pitch, pad, odd):
    """Centres of one rail's pads along one axis. The two rails' pads together stand every
    half pitch, as many as fit between low and high, centred there; VDD takes the odd
    places and VSS the even ones, so each rail keeps its full pitch."""
    step = pitch / 2
    count = int((high - low - pad) // step) + 1
    first = low + (high - low - (count - 1) * step) / 2
    return [first + index * step for index in range(count) if index % 2 == odd]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="pitch of one rail's pads, um")
    parser.add_argument("--pad", type=float, required=True, help="side of a pad, um")
    parser.add_argument("--step", type=float, required=True, help="distance of the points along a strap, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    m9, units = stripes(args.def_file, "M9")
    x0, y0, x1, y1 = (value / units for value in die_of(args.def_file))
    half = args.pad / 2
    lines = [
        "# Feed points of the top's supplies for the static IR-drop check: the M9 straps of",
        f"# each net under its bump pads ({args.pad:g} um pads, each rail on a {args.pitch:g} um grid, the",
        "# rails offset by half a pitch). Written by flow/lib/bump_points.py from the top's",
        "# floorplan; do not edit.",
        "[power.sources]",
    ]
    for net, odd in (("VDD", 1), ("VSS", 0)):
        straps = sorted({wx0 / units for wx0, wy0, wx1, wy1 in m9.get(net, []) if wx0 == wx1})
        if not straps:
            sys.exit(f"bump_points: no vertical M9 straps of {net} in {args.def_file}")
        points = []
        pads = 0
        for cy in pad_centres(y0, y1, args.pitch, args.pad, odd):
            for cx in pad_centres(x0, x1, args.pitch, args.pad, odd):
                under = [x for x in straps if abs(x - cx) <= half]
                if not under:
                    continue
                pads += 1
                count = max(1, math.floor(args.pad / args.step))
                for index in range(count):
                    y = cy - half + (index + 0.5) * args.pad / count
                    if y0 < y < y1:
                        points.extend((x, y) for x in under)
        if not pads:
            sys.exit(f"bump_points: no pad of {net} lies over one of its straps")
        print(f"bump_points: {net} {pads} pads, {len(points)} points")
        lines.append(f"{net} = [")
        lines.extend(f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
