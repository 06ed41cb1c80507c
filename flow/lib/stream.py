# Stream a DEF to GDS with the cells' layouts

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, merged with the cells' GDS files.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="", help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="the GDS to write")
    args = parser.parse_args()

    # read the DEF with every LEF named in full, so that no path counts from the DEF's folder
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}, {layout.cells()} cells")

    # drop the LEF views of the cells, keep the vias, and read the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"stream: merged {path}")

    # the top and what it places, nothing else
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # every placed cell has a layout, except those allowed to stay empty
    empty = re.compile(args.empty) if args.empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if empty and empty.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout in any GDS file")
            faults += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: error: {cell.name} is placed nowhere")
            faults += 1

    # the vias of the DEF must have come through
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    print(f"stream: {vias} via cells")
    if not vias:
        print("stream: error: the GDS has no via; the LEFs were not read")
        faults += 1
    if faults:
        sys.exit(f"stream: {faults} faults, {args.out} not written")
    merged.write(args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
