# Tile obstructions at the notch pins
import argparse
import re
import sys

import klayout.db as db

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def layer_map(tech_file):
    # LEF layer name to GDS layer and datatype, for drawn metal and pins, from the technology file
    text = open(tech_file).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def notch_pins(lines, notch_x, notch_y):
    # pin rectangles that touch the notch edges, by layer
    pins = {}
    layer = None
    in_pin = False
    for line in lines:
        if re.match(r"^\s*PIN\s", line):
            in_pin = True
        elif re.match(r"^\s*OBS\s*$", line):
            in_pin = False
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if in_pin and match:
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            on_north = abs(y0 - notch_y) < 1e-6 and x0 >= notch_x - 1e-6
            on_west = abs(x1 - notch_x) < 1e-6 and y1 <= notch_y + 1e-6
            if on_north or on_west:
                pins.setdefault(layer, []).append((x0, y0, x1, y1, "north" if on_north else "west"))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Draw the tile's obstructions next to its notch pins from its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clearance", type=float, default=0.072, help="um beside each pin")
    parser.add_argument("--depth", type=float, default=0.25, help="um past each pin's inner end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    size = next((re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    if size is None:
        sys.exit(f"pin_obstructions: no SIZE in {args.lef}")
    notch_x, notch_y = float(size.group(1)) / 2, float(size.group(2)) / 2
    pins = notch_pins(lines, notch_x, notch_y)
    layers = layer_map(args.tech)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"pin_obstructions: {args.gds} has no cell {args.cell}")
    dbu = layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    def shapes(name, role):
        index = layout.find_layer(*layers[f"{name}{role}"])
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index))

    # the ground beside each pin, and the tile's own metal there that is not a pin
    # The abstract blocks the band along each notch edge that holds the pins, and corners of its
    # merged shapes come so near some pins that the router's checker marks the pin itself. Near
    # the pins it is replaced by the metal that the tile's layout really has there. Metal that
    # touches a pin is the pin's own net, to which the top's wire may come, so it is left out.
    keepouts = {}
    drawn = {}
    for name, rects in pins.items():
        region = db.Region()
        for x0, y0, x1, y1, edge in rects:
            if edge == "north":
                region.insert(box(x0 - args.clearance, y0, x1 + args.clearance, y1 + args.depth))
            else:
                region.insert(box(x0 - args.depth, y0 - args.clearance, x1, y1 + args.clearance))
        region.merge()
        keepouts[name] = region
        metal = shapes(name, "") & region
        pin_shapes = shapes(name, ".PIN")
        drawn[name] = (metal - pin_shapes).merged().not_interacting(pin_shapes)

    # copy the LEF, cutting the keep-outs from the obstructions and adding the drawn metal
    output = []
    layer = None
    in_obstructions = False
    cut = 0
    for line in lines:
        if re.match(r"^\s*OBS\s*$", line):
            in_obstructions = True
        elif in_obstructions and re.match(r"^\s*END\s*$", line):
            for name, region in drawn.items():
                output.append(f"      LAYER {name} ;")
                for polygon in region.decompose_trapezoids_to_region().each():
                    b = polygon.bbox()
                    output.append(f"        RECT {b.left * dbu:g} {b.bottom * dbu:g} {b.right * dbu:g} {b.top * dbu:g} ;")
            in_obstructions = False
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if in_obstructions and match and layer in keepouts:
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            rect = db.Region(box(x0, y0, x1, y1))
            if not (rect & keepouts[layer]).is_empty():
                cut += 1
                for polygon in (rect - keepouts[layer]).decompose_trapezoids_to_region().each():
                    b = polygon.bbox()
                    output.append(f"{match.group(1)}RECT {b.left * dbu:g} {b.bottom * dbu:g} "
                                  f"{b.right * dbu:g} {b.top * dbu:g} ;")
                continue
        output.append(line)

    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    count = sum(len(rects) for rects in pins.values())
    added = sum(region.count() for region in drawn.values())
    print(f"pin_obstructions: {count} notch pins on {' '.join(sorted(pins))}, {cut} obstructions cut back,"
          f" {added} shapes of drawn metal put in their place")


if __name__ == "__main__":
    main()
