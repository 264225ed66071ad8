#!/usr/bin/env python3
# Top floorplan check
import argparse
import copy
import re
import sys

TILE = "rex_tile"
MAX_GAP_UM = 12.0
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
NORTH_ORIENT, SOUTH_ORIENT = "N", "FS"
SCAN_FLOP = re.compile(r"SDF")
PLAIN_STORAGE = re.compile(r"(ASYNC_)?DFF|DHL|DLL")
PORT_SIDES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"ring_", "north"),
    (r"clk$", "west"),
    (r"rst_n$", "west"),
    (r"scan_in\[", "west"),
    (r"scan_out\[", "east"),
]


def read_lefs(paths):
    """Sizes of every macro, and the obstructions and class of each."""
    macros = {}
    for path in paths:
        name = None
        layer = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "obs": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and not in_obs:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "LAYER":
                    layer = words[1]
                elif in_obs and words[0] == "RECT":
                    macros[name]["obs"].append((layer, *map(float, words[1:5])))
                elif in_obs and words[0] == "END":
                    in_obs = False
    return macros


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    return statements(match.group(1)) if match else []


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ")
           .replace(")", " ").split()]
    xs, ys = die[0::2], die[1::2]
    design = {"die": (min(xs), min(ys), max(xs), max(ys)), "rows": [], "components": {}, "pins": {},
              "routed_layers": {}}
    for match in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        name, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((name, int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    for statement in section(text, "COMPONENTS"):
        words = statement.lstrip("- ").split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[0]] = {
            "master": words[1],
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
        }
    for statement in section(text, "PINS"):
        name = statement.lstrip("- ").split()[0]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }
    for statement in section(text, "NETS"):
        name = statement.lstrip("- ").split()[0]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", statement))
        if layers:
            design["routed_layers"][name] = layers
    return design


def tile_number(name):
    match = re.fullmatch(r"u_tile(\d+)", name)
    return int(match.group(1)) if match else None


def notch_of(place, size):
    """Notch box in die coordinates: the tile's own south-east quadrant, facing the spine."""
    x, y, orient = place
    width, height = size
    if orient == NORTH_ORIENT:
        return (x + width / 2, y, x + width, y + height / 2)
    return (x + width / 2, y + height / 2, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and inner[2] <= outer[2] + 1e-6
            and inner[3] <= outer[3] + 1e-6)


def read_tile_size(path):
    """The tile's side as the tile flow's settings give it."""
    with open(path) as handle:
        match = re.search(r"^\s*set\s+tile_size\s+([0-9.]+)", handle.read(), re.M)
    return float(match.group(1)) if match else None


def check(design, macros, tile_size=None):
    """Each check as (name, passed, detail)."""
    results = []
    if TILE not in macros or macros[TILE]["size"] is None:
        return [("tile abstract", False, f"no LEF gives {TILE}")]
    size = macros[TILE]["size"]
    width, height = size

    # tile size against the tile flow
    if tile_size is not None:
        same = abs(width - tile_size) < 1e-6 and abs(height - tile_size) < 1e-6
        results.append(("tile abstract of the tile flow's size", same,
                        f"abstract {width:g} x {height:g} um, tile flow {tile_size:g} um"))

    # tile abstract
    notch_local = (width / 2, 0.0, width, height / 2)
    blocking = [obs for obs in macros[TILE]["obs"] if overlaps(obs[1:], notch_local)]
    results.append(("tile abstract is an L", not blocking,
                    f"{len(blocking)} obstructions in the notch" if blocking else "notch free of obstructions"))

    # tiles and orientations
    tiles = {}
    for name, component in design["components"].items():
        number = tile_number(name)
        if component["master"] == TILE and number is not None and component["place"]:
            tiles[number] = component["place"]
    missing = sorted(set(range(6)) - set(tiles))
    results.append(("six placed tiles", not missing, f"missing u_tile{missing}" if missing else "u_tile0 to u_tile5"))
    if missing:
        return results
    wrong = [f"u_tile{t} {tiles[t][2]}" for t in range(6)
             if tiles[t][2] != (NORTH_ORIENT if t % 2 == 0 else SOUTH_ORIENT)]
    results.append(("orientations R0 north, MX south", not wrong, ", ".join(wrong) or "all as planned"))

    # columns, channels and spine
    problems = []
    for column in range(3):
        north, south = tiles[2 * column], tiles[2 * column + 1]
        if abs(north[0] - south[0]) > 1e-6 or north[1] <= south[1]:
            problems.append(f"column {column} is not a north tile above a south one")
        spine = north[1] - (south[1] + height)
        if not 0 < spine <= MAX_GAP_UM:
            problems.append(f"spine in column {column} is {spine:.3f} um")
    channels = []
    for column in range(2):
        channel = tiles[2 * column + 2][0] - (tiles[2 * column][0] + width)
        channels.append(channel)
        if not 0 < channel <= MAX_GAP_UM:
            problems.append(f"channel east of column {column} is {channel:.3f} um")
    spines = [tiles[2 * c][1] - tiles[2 * c + 1][1] - height for c in range(3)]
    results.append((f"channels and spine at most {MAX_GAP_UM:g} um", not problems, "; ".join(problems) or
                    "channels " + ", ".join(f"{value:.3f}" for value in channels) +
                    " um, spine " + ", ".join(f"{value:.3f}" for value in spines) + " um"))

    # port sides
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        rule = next((side for pattern, side in PORT_SIDES if re.match(pattern, name)), None)
        if rule is None:
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        sides = {"west": abs(x - x0) < 1.0, "east": abs(x - x1) < 1.0, "north": abs(y - y1) < 1.0,
                 "south": abs(y - y0) < 1.0}
        if not sides[rule]:
            wrong.append(f"{name} not on the {rule} edge")
    results.append(("port sides", not wrong, ", ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6
                                                                      else "") if wrong else "every port on its edge"))

    # routing layers
    wrong = [f"pin {name} on {pin['layer']}" for name, pin in design["pins"].items()
             if pin["layer"] not in SIGNAL_LAYERS]
    wrong += [f"net {name} on {sorted(layers - set(SIGNAL_LAYERS))}"
              for name, layers in design["routed_layers"].items() if layers - set(SIGNAL_LAYERS)]
    results.append(("signal pins and wires on M1 to M7", not wrong, ", ".join(wrong[:6]) or
                    f"{len(design['pins'])} pins, {len(design['routed_layers'])} routed nets"))

    # notches: rows and cells, and no cell on the L
    counts = []
    problems = []
    for t in range(6):
        place = tiles[t]
        notch = notch_of(place, size)
        box = (place[0], place[1], place[0] + width, place[1] + height)
        rows = sum(1 for _, rx, ry, length in design["rows"]
                   if inside((rx, ry, rx + length, ry + 0.001), notch))
        cells = 0
        on_l = []
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if component["place"] is None or master is None or master["size"] is None:
                continue
            if master["class"].startswith("BLOCK"):
                continue
            cx, cy, _ = component["place"]
            cell = (cx, cy, cx + master["size"][0], cy + master["size"][1])
            if not overlaps(cell, box):
                continue
            if not inside(cell, notch):
                on_l.append(name)
            elif master["class"] == "CORE":
                cells += 1
        counts.append(f"u_tile{t} {rows} rows {cells} cells")
        if rows == 0 or cells == 0:
            problems.append(f"u_tile{t} notch has {rows} rows and {cells} cells")
        if on_l:
            problems.append(f"{len(on_l)} cells on the L of u_tile{t}, such as {on_l[0]}")
    results.append(("rows and cells in every notch, none on the L", not problems, "; ".join(problems) or
                    ", ".join(counts)))

    # scan flip-flops
    plain = sorted(name for name, component in design["components"].items()
                   if PLAIN_STORAGE.match(component["master"]))
    scan = sum(1 for component in design["components"].values() if SCAN_FLOP.match(component["master"]))
    results.append(("every flip-flop a scan flip-flop", scan > 0 and not plain,
                    f"{len(plain)} plain flip-flops or latches, such as {plain[0]}" if plain else
                    f"{scan} scan flip-flops"))
    return results


def spoil(design, kind, macros):
    """A copy of the design with one planned fault."""
    bad = copy.deepcopy(design)
    width = macros[TILE]["size"][0]
    if kind == "orientation":
        x, y, _ = bad["components"]["u_tile1"]["place"]
        bad["components"]["u_tile1"]["place"] = (x, y, NORTH_ORIENT)
    elif kind == "channel":
        for t in (4, 5):
            x, y, orient = bad["components"][f"u_tile{t}"]["place"]
            bad["components"][f"u_tile{t}"]["place"] = (x + 5.0, y, orient)
    elif kind == "port":
        x0 = bad["die"][0]
        name = next(name for name in sorted(bad["pins"]) if name.startswith("m_axis_tdata"))
        bad["pins"][name]["place"] = (x0, bad["pins"][name]["place"][1])
    elif kind == "layer":
        name = next(iter(sorted(bad["pins"])))
        bad["pins"][name]["layer"] = "M8"
    elif kind == "notch":
        place = bad["components"]["u_tile2"]["place"]
        notch = notch_of(place, macros[TILE]["size"])
        for name, component in list(bad["components"].items()):
            master = macros.get(component["master"])
            if component["place"] and master and master["class"] == "CORE":
                cx, cy, _ = component["place"]
                if notch[0] <= cx < notch[2] and notch[1] <= cy < notch[3]:
                    del bad["components"][name]
    elif kind == "scan":
        name = next(name for name, component in sorted(bad["components"].items())
                    if SCAN_FLOP.match(component["master"]))
        bad["components"][name]["master"] = "DFFHQNx1_ASAP7_75t_R"
    elif kind == "on_l":
        place = bad["components"]["u_tile0"]["place"]
        name = next(name for name, component in sorted(bad["components"].items())
                    if macros.get(component["master"], {}).get("class") == "CORE")
        bad["components"][name]["place"] = (place[0] + width / 4, place[1] + 10.0, "N")
    return bad


FAULTS = ["orientation", "channel", "port", "layer", "notch", "on_l", "scan"]


def report(results):
    for name, passed, detail in results:
        print(f"check_top_floorplan: {'pass' if passed else 'FAIL'}  {name}: {detail}")
    return all(passed for _, passed, _ in results)


def main():
    parser = argparse.ArgumentParser(description="Check the top's floorplan in a DEF against its plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and tile LEF files")
    parser.add_argument("--tile-config", help="the tile flow's settings, whose tile_size the abstract must have")
    parser.add_argument("--fault", choices=FAULTS, help="check a copy spoiled by this fault, which must fail")
    parser.add_argument("--self-test", action="store_true", help="spoil a copy by each fault and see each fail")
    args = parser.parse_args()

    print(f"check_top_floorplan: reading {args.def_file}")
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    tile_size = None
    if args.tile_config:
        tile_size = read_tile_size(args.tile_config)
        if tile_size is None:
            print(f"check_top_floorplan: FAIL, no tile_size in {args.tile_config}")
            return 1
    print(f"check_top_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['rows'])} rows")

    if args.self_test:
        clean = report(check(design, macros, tile_size))
        caught = []
        for fault in FAULTS:
            print(f"check_top_floorplan: self-test, fault {fault}")
            failed = not all(passed for _, passed, _ in check(spoil(design, fault, macros), macros, tile_size))
            print(f"check_top_floorplan: fault {fault} {'caught' if failed else 'MISSED'}")
            caught.append(failed)
        print(f"check_top_floorplan: self-test {sum(caught)} of {len(FAULTS)} faults caught, "
              f"clean layout {'passes' if clean else 'FAILS'}")
        return 0 if clean and all(caught) else 1

    if args.fault:
        print(f"check_top_floorplan: checking a copy with the fault {args.fault}")
        design = spoil(design, args.fault, macros)
    passed = report(check(design, macros, tile_size))
    print(f"check_top_floorplan: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
