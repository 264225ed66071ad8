# Tile GDS merge
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the layer map of the technology and the LEF files given here
    # The technology's own LEF paths count from the DEF's folder, so they are replaced.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")
    print(f"merge: read {args.def_file}")

    # fill the cells from their layouts
    for path in args.gds:
        layout.read(path)
        print(f"merge: read {path}")

    # copy the top's pin shapes onto the drawn metal, which the rule deck reads
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"merge: {copied} pin shapes copied to datatype 0")

    # refuse cells that are used and still empty, but those that may be
    allowed = re.compile(args.allow_empty)
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty() and not allowed.search(cell.name))
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    boxes = sorted({cell.name for cell in used if cell.is_empty()})
    print(f"merge: {len(used)} cells, left as black boxes: {' '.join(boxes) or 'none'}")

    # write the top and what it uses
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
