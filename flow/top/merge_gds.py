# Top GDS merge
import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    # The technology's own LEF paths count from the DEF's folder, so they are replaced.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)
    return layout


def add_block(layout, name, gds, kit_cells):
    # Copy a hardened block's layout into its empty cell. The kit's cells inside it are the top's
    # own copies of the same cells, and everything else (vias, black boxes) comes in as a new cell,
    # renamed where the top has a cell of that name, so that nothing merges by name alone.
    target = layout.cell(name)
    if target is None:
        sys.exit(f"merge: the DEF places no {name}")
    block_layout = db.Layout()
    block_layout.read(gds)
    source = block_layout.cell(name)
    if source is None:
        sys.exit(f"merge: {gds} has no cell {name}")
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge: {gds} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
    layers = {index: layout.layer(block_layout.get_info(index)) for index in block_layout.layer_indexes()}

    # walk the block's cells from the leaves up
    mapped = {}
    common = 0
    added = 0
    order = list(source.called_cells())
    order.sort(key=lambda index: block_layout.cell(index).hierarchy_levels())
    for index in order + [source.cell_index()]:
        cell = block_layout.cell(index)
        if index != source.cell_index() and cell.name in kit_cells:
            mapped[index] = layout.cell(cell.name).cell_index()
            common += 1
            continue
        if index == source.cell_index():
            copy = target
        else:
            copy = layout.create_cell(cell.name if layout.cell(cell.name) is None else f"{name}_{cell.name}")
            added += 1
        for block_index, top_index in layers.items():
            copy.shapes(top_index).insert(cell.shapes(block_index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            copy.insert(array)
        mapped[index] = copy.cell_index()
    print(f"merge: {name} from {gds}, {common} kit cells common with the top, {added} cells of its own")


# DEF orientations as KLayout's rotation (quarter turns) and mirror at the x axis
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}


def place_blocks(layout, top, def_file, lef_files, names):
    # Place each hardened block again from the DEF. The DEF reader puts a block whose cell is still
    # empty at its DEF point with no size, so a mirrored block lands a whole height off; the offset
    # of a placed block must instead bring the lower left of its turned outline to that point.
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro in names:
                    sizes[macro] = (float(words[1]), float(words[3]))
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units = None
    components = []
    with open(def_file) as design:
        for line in design:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placement.match(line)
            if match and match.group(2) in names:
                components.append(match.groups())
    if units is None:
        sys.exit(f"merge: {def_file} gives no distance units")
    for name in names:
        cell = layout.cell(name)
        if name not in sizes:
            sys.exit(f"merge: no LEF gives the size of {name}")
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.delete()
    for instance_name, master, x, y, orientation in components:
        if orientation not in ORIENTATIONS:
            sys.exit(f"merge: {instance_name} has the orientation {orientation}, which this merge does not place")
        rotation, mirror = ORIENTATIONS[orientation]
        width, height = (round(value / layout.dbu) for value in sizes[master])
        turned = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, width, height)
        scale = 1 / (units * layout.dbu)
        offset_x = round(int(x) * scale) - turned.left
        offset_y = round(int(y) * scale) - turned.bottom
        top.insert(db.CellInstArray(layout.cell(master).cell_index(), db.Trans(rotation, mirror, offset_x, offset_y)))
        print(f"merge: {instance_name} placed {orientation} at ({int(x) / units}, {int(y) / units}) um")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed top DEF to GDS with its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                        help="a hardened block and its layout")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")
    print(f"merge: read {args.def_file}")

    # fill the kit's cells from their layouts
    kit_cells = set()
    for path in args.gds:
        kit_layout = db.Layout()
        kit_layout.read(path)
        kit_cells.update(cell.name for cell in kit_layout.each_cell())
        layout.read(path)
        print(f"merge: read {path}")

    for name, gds in args.block:
        add_block(layout, name, gds, kit_cells)
    place_blocks(layout, top, args.def_file, args.lef, {name for name, _ in args.block})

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

    # refuse used cells that are still empty, but those that may be
    allowed = re.compile(args.allow_empty)
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty() and not allowed.search(cell.name))
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    boxes = sorted({cell.name for cell in used if cell.is_empty()})
    print(f"merge: {len(used)} cells, left as black boxes: {' '.join(boxes) or 'none'}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
