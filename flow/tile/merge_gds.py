# Tile GDS merge
import argparse
import re
import sys

import klayout.db as db


# The memories' LEFs end their supply pins 24 nm from the signal pins on the same edge, closer than
# M4's spacing, so supply pins are drawn this much short of each end; the grid's vias stand well inside.
PIN_END_TRIM = 0.1


def lef_pins(paths, names):
    """The pins' rectangles of the named LEF macros: {macro: [(supply, layer, x0, y0, x1, y1)]}."""
    pins = {}
    for path in paths:
        macro = pin = use = layer = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in names else None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin, use, layer = words[1], None, None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    sys.exit(f"merge: cannot read line {number} of {path}: {line.strip()}")
                pins.setdefault(macro, []).append((use in ("POWER", "GROUND"), layer, *box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def layer_numbers(tech):
    """Drawn GDS layer of each routing layer, from the technology's LEF/DEF layer map."""
    text = open(tech).read()
    return {name: int(number) for name, number in re.findall(r"'(M\d+) : (\d+)/0'", text)}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--lef-pins", action="store_true",
                        help="draw the LEF's pins into the cells that have no layout")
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

    # A memory that has no layout gets its pins from its LEF, so that the grid's via pads and the
    # wires that land on them are checked against the pins they stand on, as they will be against its
    # layout, and traced to them.
    if args.lef_pins and boxes:
        numbers = layer_numbers(args.tech)
        pins = lef_pins(args.lef, set(boxes))
        for name in boxes:
            if name not in pins:
                sys.exit(f"merge: the LEF gives {name} no pin")
            cell = layout.cell(name)
            cell.ghost_cell = False
            for supply, layer, *box in pins[name]:
                if layer not in numbers:
                    sys.exit(f"merge: the layer map has no drawn layer for {layer} of {name}")
                x0, y0, x1, y1 = box
                if not supply:
                    pass
                elif x1 - x0 >= y1 - y0:
                    x0, x1 = x0 + PIN_END_TRIM, x1 - PIN_END_TRIM
                else:
                    y0, y1 = y0 + PIN_END_TRIM, y1 - PIN_END_TRIM
                cell.shapes(layout.layer(numbers[layer], 0)).insert(db.DBox(x0, y0, x1, y1))
            print(f"merge: {name} drawn with its {len(pins[name])} pin shapes from its LEF")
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
