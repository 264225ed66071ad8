#!/usr/bin/env python3
# Tile floorplan check
import argparse
import os
import re
import subprocess
import sys
import tempfile

QUADRANTS = ("south-west", "north-west", "north-east")
ENGINE_QUADRANT = {0: "south-west", 1: "south-west", 2: "south-west", 3: "north-west", 4: "north-west",
                   5: "north-east", 6: "north-east", 7: "north-east"}
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")

# DEF orientations as (xx, xy, yx, yy) of the turn applied to the master
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_config(path):
    script = ("source {%s}\nforeach name [lsort [info vars]] {\n"
              "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path}} continue\n"
              "    puts [list $name [set $name]]\n}\n" % os.path.abspath(path))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    config = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        config[name] = value.split() if " " in value else value
    return config


def read_lefs(paths):
    macros, site = {}, None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            site = site or (float(match.group(2)), float(match.group(3)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)END \1", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                      "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros, site


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    rows = [(name, float(x) / units, float(y) / units, int(count), float(step) / units)
            for name, x, y, count, step in re.findall(
                r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = []
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components.append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                           "at": (float(place.group(2)) / units, float(place.group(3)) / units)
                           if place else None, "orient": place.group(4) if place else "N"})
    pins = []
    for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        shapes, placed = [], True
        for port in match.group(3).split("+ PORT")[1:] or [match.group(3)]:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                placed = False
                continue
            at = (float(place.group(2)) / units, float(place.group(3)) / units)
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = tuple(float(value) / units for value in corners)
                shapes.append((layer, transform(rect, at, place.group(4))))
        pins.append({"name": match.group(1), "special": "+ SPECIAL" in match.group(3),
                     "shapes": shapes if placed else []})
    blockages = [(layer, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units)
                 for layer, x0, y0, x1, y1 in re.findall(
                     r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "power": wires(section(text, "SPECIALNETS"), units, extended=False),
            "signal": wires(section(text, "NETS"), units, extended=True)}


def wires(text, units, extended):
    # Each routed piece: layer, width and its points, or a via at one point. Regular wires run half
    # their width past their end points, special wires stop at them.
    found = []
    for statement in text.split(";"):
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+", statement)[1:]:
            head = re.match(r"(\S+)(?:\s+(\d+))?", piece)
            points, last = [], (None, None)
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                points.append((x, y))
                last = (x, y)
            via = re.search(r"\)\s+(\w*VIA\w*|via\w*)", piece, re.I)
            layers = [head.group(1)]
            if via:
                layers += ["M%s" % digit for digit in re.findall(r"(\d)", via.group(1))[:2]]
            width = float(head.group(2) or 0) / units
            if points:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                along = width / 2 if extended else 0.0
                grow_x = along if max(xs) > min(xs) else width / 2
                grow_y = along if max(ys) > min(ys) else width / 2
                found.append((layers, min(xs) - grow_x, min(ys) - grow_y, max(xs) + grow_x, max(ys) + grow_y))
    return found


def transform(rect, at, orient):
    xx, xy, yx, yy = ORIENTS[orient]
    x0, y0, x1, y1 = rect
    xs = [xx * x + xy * y for x, y in ((x0, y0), (x1, y1))]
    ys = [yx * x + yy * y for x, y in ((x0, y0), (x1, y1))]
    return (at[0] + min(xs), at[1] + min(ys), at[0] + max(xs), at[1] + max(ys))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def outline(die):
    # The L: the bounding box less its south-east quadrant.
    xs, ys = [p[0] for p in die], [p[1] for p in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    half_x, half_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    corners = set(die)
    expected = {(box[0], box[1]), (half_x, box[1]), (half_x, half_y), (box[2], half_y), (box[2], box[3]),
                (box[0], box[3])}
    return box, (half_x, half_y), corners == expected


def placed_box(component, macros):
    master = macros[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height), master


def main():
    parser = argparse.ArgumentParser(description="Check a placed tile against the L floorplan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--selftest", action="store_true", help="run the check on broken copies as well")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest(args))
    failures = check(args.def_file, args.config, args.lef)
    sys.exit(1 if failures else 0)


def check(def_file, config_file, lefs, quiet=False):
    say = (lambda *words: None) if quiet else print
    config = read_config(config_file)
    macros, site = read_lefs(lefs)
    design = read_def(def_file)
    failures = []

    def verdict(name, problems, detail=""):
        say(f"{'PASS' if not problems else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        for problem in problems[:5]:
            say(f"      {problem}")
        if len(problems) > 5:
            say(f"      and {len(problems) - 5} more")
        if problems:
            failures.append(name)

    # outline and quadrants
    box, (half_x, half_y), is_l = outline(design["die"])
    verdict("outline", [] if is_l else [f"die {design['die']} is not the box less its south-east quadrant"],
            f"{box[2] - box[0]:g} x {box[3] - box[1]:g} um, notch from ({half_x:g}, {box[1]:g})")
    notch = (half_x, box[1], box[2], half_y)
    quadrant = {"south-west": (box[0], box[1], half_x, half_y), "north-west": (box[0], half_y, half_x, box[3]),
                "north-east": (half_x, half_y, box[2], box[3])}
    margin = float(config["core_margin"])
    core = [(box[0] + margin, box[1] + margin, half_x - margin, box[3] - margin),
            (half_x - margin, half_y + margin, box[2] - margin, box[3] - margin)]

    # placed cells and macros
    cells, blocks, unplaced = [], [], []
    for component in design["components"]:
        if component["master"] not in macros:
            raise SystemExit(f"check_floorplan: no LEF for {component['master']}")
        if component["at"] is None:
            unplaced.append(component["name"])
            continue
        rect, master = placed_box(component, macros)
        entry = dict(component, rect=rect, lef=master)
        (blocks if master["class"] == "BLOCK" else cells).append(entry)
    verdict("placed", unplaced, f"{len(cells)} cells, {len(blocks)} macros")

    # notch keep-out
    row_height = site[1]
    problems = [f"row {name} at ({x:g}, {y:g})" for name, x, y, count, step in design["rows"]
                if overlap((x, y, x + count * step, y + row_height), notch)]
    problems += [f"cell {cell['name']} at {cell['rect'][:2]}" for cell in cells + blocks
                 if overlap(cell["rect"], notch)]
    problems += [f"supply wire on {layers[0]} at {rect}" for layers, *rect in design["power"] if overlap(rect, notch)]
    problems += [f"signal wire on {layers[0]} at {rect}" for layers, *rect in design["signal"]
                 if overlap(rect, notch)]
    verdict("notch keep-out", problems, "no rows, cells, supply or signal wires in the notch")

    # macro halos
    halo_x, halo_y = (float(value) for value in config["macro_halo"])
    problems = []
    for block in blocks:
        x0, y0, x1, y1 = block["rect"]
        keepout = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
        problems += [f"{cell['name']} within the halo of {block['name']}" for cell in cells
                     if overlap(cell["rect"], keepout)]
    verdict("macro halos", problems, f"{halo_x:g} um beside, {halo_y:g} um above and below")

    # pins on the notch edges
    problems, count = [], 0
    for pin in design["pins"]:
        if pin["special"]:
            continue
        count += 1
        if not pin["shapes"]:
            problems.append(f"{pin['name']} is not placed")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            west = abs(x1 - half_x) < 1e-3 and x0 >= box[0] and y0 >= box[1] and y1 <= half_y
            north = abs(y0 - half_y) < 1e-3 and y1 <= box[3] and x0 >= half_x and x1 <= box[2]
            if not (west or north):
                problems.append(f"{pin['name']} on {layer} at ({x0:g}, {y0:g}) is off the notch edges")
    verdict("pin sides", problems, f"{count} signal pins on the notch's west and north edges")

    # class SRAM pin edges toward their engines
    engine_cells = {engine: [cell for cell in cells if cell["name"].startswith(f"gen_engine[{engine}].")]
                    for engine in ENGINE_QUADRANT}
    problems, facing = [], []
    for block in blocks:
        side = pin_side(block)
        x0, y0, x1, y1 = block["rect"]
        if side is None:
            problems.append(f"{block['name']} has no signal pins in its LEF")
            continue
        match = re.match(r"gen_class\[(\d+)\]", block["name"])
        if match:
            sram = int(match.group(1))
            served = engine_cells[2 * sram] + engine_cells[2 * sram + 1]
            label = f"class SRAM {sram} toward e{2 * sram} and e{2 * sram + 1}"
        else:
            # the image store and the queue need room in front of their pins, not a core edge
            front = {"west": (x0 - 5, y0, x0, y1), "east": (x1, y0, x1 + 5, y1),
                     "south": (x0, y0 - 5, x1, y0), "north": (x0, y1, x1, y1 + 5)}[side]
            facing.append(f"{block['name']} {block['orient']} pins {side}")
            if sum(overlap(front, rect) for rect in core) < area(front) - 1e-6:
                problems.append(f"{block['name']}: pins face {side}, onto the edge of the core")
            continue
        if not served:
            problems.append(f"{label}: no such cells")
            continue
        centre = centroid(served)
        beyond = {"west": centre[0] < x0, "east": centre[0] > x1, "south": centre[1] < y0, "north": centre[1] > y1}
        facing.append(f"{block['name']} {block['orient']} pins {side}")
        if not beyond[side]:
            problems.append(f"{label}: pins face {side}, the cells' centre is at ({centre[0]:.1f}, {centre[1]:.1f})")
    verdict("macro orientation", problems, "; ".join(facing))

    # engines in their quadrants, chained around the L
    problems, where = [], []
    for engine, expected in ENGINE_QUADRANT.items():
        if not engine_cells[engine]:
            problems.append(f"e{engine} has no cells")
            continue
        centre = centroid(engine_cells[engine])
        found = quadrant_of((*centre, *centre), quadrant)
        where.append(f"e{engine} ({centre[0]:.0f}, {centre[1]:.0f})")
        if found != expected:
            problems.append(f"e{engine} centre in the {found} quadrant, planned {expected}")
    verdict("engine quadrants", problems, ", ".join(where))

    # routing layers
    top_signal = int(config["signal_layers"].split("-")[1].lstrip("M"))
    supply = int(config["supply_pin_layer"].lstrip("M"))
    problems = [] if top_signal <= 6 else [f"signal_layers {config['signal_layers']} reach above M6"]
    problems += [f"signal wire on {layer}" for layers, *rect in design["signal"] for layer in layers
                 if layer_level(layer) > 6]
    problems += [f"pin {pin['name']} on {layer}" for pin in design["pins"] if not pin["special"]
                 for layer, rect in pin["shapes"] if layer_level(layer) > 6]
    problems += [f"supply wire on {layer}" for layers, *rect in design["power"] for layer in layers
                 if layer_level(layer) > supply]
    problems += [f"supply pin {pin['name']} on {layer}, not M{supply}" for pin in design["pins"]
                 if pin["special"] for layer, rect in pin["shapes"] if layer_level(layer) != supply]
    verdict("routing layers", problems, f"signals {config['signal_layers']}, supply pins on M{supply}")

    # utilization over the L and by quadrant
    limit, target = float(config["utilization_limit"]), float(config["utilization_target"])
    counted = [item for item in cells + blocks if not NOT_COUNTED.match(item["master"])]
    core_area = sum(area(rect) for rect in core)
    used = sum(area(item["rect"]) for item in counted)
    figures = [f"L {used / core_area:.1%}"]
    problems = [] if used / core_area <= limit else [f"L at {used / core_area:.1%}"]
    for name in QUADRANTS:
        room = sum(overlap(rect, quadrant[name]) for rect in core)
        filled = sum(overlap(item["rect"], quadrant[name]) for item in counted)
        figures.append(f"{name} {filled / room:.1%}")
        if filled / room > limit:
            problems.append(f"{name} at {filled / room:.1%}")
    verdict("utilization", problems, f"{', '.join(figures)} (target {target:.0%}, limit {limit:.0%})")

    say(f"{'FAIL' if failures else 'PASS'}  floorplan check of {def_file}")
    return failures


def pin_side(block):
    pins = block["lef"]["pins"]
    if not pins:
        return None
    width, height = block["lef"]["size"]
    distance = {"west": min(p[0] for p in pins), "east": width - max(p[2] for p in pins),
                "south": min(p[1] for p in pins), "north": height - max(p[3] for p in pins)}
    side = min(distance, key=distance.get)
    normal = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[side]
    xx, xy, yx, yy = ORIENTS[block["orient"]]
    turned = (xx * normal[0] + xy * normal[1], yx * normal[0] + yy * normal[1])
    return {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}[turned]


def centroid(items):
    return (sum((item["rect"][0] + item["rect"][2]) / 2 for item in items) / len(items),
            sum((item["rect"][1] + item["rect"][3]) / 2 for item in items) / len(items))


def quadrant_of(rect, quadrant):
    # the quadrant that holds most of the box, or the one that holds its corner
    best = max(quadrant, key=lambda name: overlap(rect, quadrant[name]))
    if overlap(rect, quadrant[best]):
        return best
    for name, (x0, y0, x1, y1) in quadrant.items():
        if x0 <= rect[0] <= x1 and y0 <= rect[1] <= y1:
            return name
    return "notch"


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def layer_level(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def selftest(args):
    # Each broken copy must fail the check that guards it, where the layout itself passes that check.
    print("selftest: the layout as it is")
    base = check(args.def_file, args.config, args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.config) as handle:
        settings = handle.read()
    design = read_def(args.def_file)
    box, (half_x, half_y), _ = outline(design["die"])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    inside_notch = f"( {int((half_x + box[2]) / 2 * units)} {int((box[1] + half_y) / 2 * units)} )"
    signal_pin = next(pin["name"] for pin in design["pins"] if not pin["special"])
    cell = next(c for c in design["components"] if c["master"].startswith("SDFH"))
    sram = next(c for c in design["components"] if c["master"].startswith("fakeram") and c["name"].startswith("gen_class[0]."))

    def move_pin(body):
        pattern = r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) )\( -?\d+ (-?\d+) \)" % re.escape(signal_pin)
        return re.sub(pattern, r"\1( 150 \2 )", body, count=1, flags=re.S)

    def move_cell(body):
        pattern = r"(- %s %s .*?\+ PLACED )\( -?\d+ -?\d+ \)" % (re.escape(escaped(cell["name"])), cell["master"])
        return re.sub(pattern, r"\1" + inside_notch, body, count=1, flags=re.S)

    def flip_sram(body):
        pattern = r"(- %s fakeram\S* \+ FIXED \( -?\d+ -?\d+ \) )(\w+)" % re.escape(escaped(sram["name"]))
        return re.sub(pattern, lambda m: m.group(1) + ("N" if m.group(2) == "FN" else "FN"), body, count=1)

    def add_row(body):
        row = f"ROW ROW_BAD asap7sc7p5t {int((half_x + 2) * units)} {int(2 * units)} N DO 10 BY 1 STEP 54 0 ;\n"
        return body.replace("\nTRACKS", "\n" + row + "TRACKS", 1)

    def add_strap(body):
        start = body.index("\nSPECIALNETS")
        at = body.index("\n      NEW ", start)
        strap = f"\n      NEW M5 120 + SHAPE STRIPE {inside_notch} ( * {int(half_y * units) - 1000} )"
        return body[:at] + strap + body[at:]

    cases = [
        ("pin on the outer west edge", "pin sides", move_pin, None),
        ("cell in the notch", "notch keep-out", move_cell, None),
        ("class SRAM 0 turned away", "macro orientation", flip_sram, None),
        ("row in the notch", "notch keep-out", add_row, None),
        ("supply strap in the notch", "notch keep-out", add_strap, None),
        ("signals up to M7", "routing layers", None,
         lambda s: re.sub(r"set signal_layers \S+", "set signal_layers M2-M7", s)),
        ("utilization limit of 30%", "utilization", None,
         lambda s: re.sub(r"set utilization_limit \S+", "set utilization_limit 0.30", s)),
    ]
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, guard, edit_def, edit_config in cases:
            def_path, config_path = args.def_file, args.config
            if edit_def:
                broken = edit_def(text)
                if broken == text:
                    raise SystemExit(f"selftest: could not break the layout for '{label}'")
                def_path = os.path.join(folder, "broken.def")
                with open(def_path, "w") as handle:
                    handle.write(broken)
            if edit_config:
                config_path = os.path.join(folder, "broken.tcl")
                with open(config_path, "w") as handle:
                    handle.write(edit_config(settings))
            failed = check(def_path, config_path, args.lef, quiet=True)
            if guard in base:
                missed += 1
                print(f"selftest: {label}: not shown, as '{guard}' fails on the layout itself")
                continue
            caught = guard in failed
            missed += not caught
            print(f"selftest: {label}: {'caught by ' + guard if caught else 'NOT caught'}"
                  f"{' (also ' + ', '.join(f for f in failed if f != guard) + ')' if caught and len(failed) > 1 else ''}")
    print(f"selftest: {'PASS' if not missed else 'FAIL'}, {len(cases) - missed} of {len(cases)} broken copies caught")
    return 1 if missed else 0


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


if __name__ == "__main__":
    main()
