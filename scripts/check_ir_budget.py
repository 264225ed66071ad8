#!/usr/bin/env python3
# IR budget across both levels
import argparse
import copy
import json
import os
import re
import sys
import tempfile
import tomllib

# Static drop scales with current, so 1.25 times virus power gives 1.25 times the drop at virus power.
POWER_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return float(limits["limits"]["ir_drop_pct"])


def read_drops(path, label, say):
    """Each rail's drop at virus power in percent of the supply, from a sign-off report."""
    say(f"check_ir_budget: reading the {label} report {path}")
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise ValueError(f"{path} has no ir check with items (was ir run?)")
    drops = {}
    for item in ir["items"]:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: can't read the drop in '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
        say(f"check_ir_budget:   {item['name']}: {item['text']}")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop/{' drop/'.join(missing)} item")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path}: no ir_drop_pct figure")
    if abs(figure - max(drops.values())) > 0.01:
        raise ValueError(f"{path}: ir_drop_pct {figure:.3f} is not the worst rail ({max(drops.values()):.3f})")
    return drops


def read_tile_power(path):
    with open(path) as handle:
        power = json.load(handle).get("figures", {}).get("power_mw")
    if power is None:
        raise ValueError(f"{path}: no power_mw figure")
    return float(power)


def check(tile_report, top_report, tile_share, top_share, tile_macro_mw, quiet=False):
    say = (lambda *words: None) if quiet else print
    try:
        tile = read_drops(tile_report, "tile", say)
        top = read_drops(top_report, "top", say)
        tile_power = read_tile_power(tile_report)
    except (ValueError, json.JSONDecodeError) as error:
        say(f"check_ir_budget: FAIL, {error}")
        return ["input"]
    failed = []

    # The top counts each tile at a power typed into its configuration, which must cover the tile's own run.
    covered = tile_macro_mw >= tile_power
    say(f"check_ir_budget: the top counts each tile at {tile_macro_mw:g} mW, the tile's run drew {tile_power:.2f} mW"
        f"{'' if covered else ', so the top is judged below the tile power'}")
    if not covered:
        failed.append("tile power")
    say(f"check_ir_budget: {'rail':5} {'tile %':>7} {'top %':>7} {'x1.25 %':>8}  limits {tile_share:g}, "
        f"{top_share:g} and {TOTAL_LIMIT_PCT:g}")
    for rail in RAILS:
        total = POWER_SCALE * (tile[rail] + top[rail])
        problems = []
        if tile[rail] > tile_share:
            problems.append("tile share")
        if top[rail] > top_share:
            problems.append("top share")
        if total > TOTAL_LIMIT_PCT:
            problems.append("total")
        failed += [f"{rail} {problem}" for problem in problems]
        say(f"check_ir_budget: {rail:5} {tile[rail]:7.3f} {top[rail]:7.3f} {total:8.3f}  "
            f"{'over: ' + ', '.join(problems) if problems else 'within'}")
    say(f"check_ir_budget: {'FAIL' if failed else 'PASS'}, static drop at {POWER_SCALE:g} times virus power "
        f"{'over its budget on ' + ', '.join(failed) if failed else 'within the budget on every rail'}")
    return failed


def self_test(tile_share, top_share, tile_macro_mw):
    # Write reports that meet the budget, then spoil each in one way.
    def report(vdd, vss):
        return {"checks": {"ir": {"status": "pass", "items": [
            {"name": "drop/VDD", "status": "pass", "text": f"{vdd:.3f} % (at most 1), 5 mV at u_x (1, 1)"},
            {"name": "drop/VSS", "status": "pass", "text": f"{vss:.3f} % (at most 1), 5 mV at u_x (1, 1)"}]}},
            "figures": {"ir_drop_pct": max(vdd, vss), "power_mw": tile_macro_mw - 0.05}}

    good_tile, good_top = report(0.3, 0.25), report(1.8, 1.7)
    no_vss = copy.deepcopy(good_top)
    no_vss["checks"]["ir"]["items"].pop()
    garbled = copy.deepcopy(good_tile)
    garbled["checks"]["ir"]["items"][0]["text"] = "no answer"
    no_ir = copy.deepcopy(good_top)
    del no_ir["checks"]["ir"]
    hungry_tile = copy.deepcopy(good_tile)
    hungry_tile["figures"]["power_mw"] = tile_macro_mw + 1.0
    no_power = copy.deepcopy(good_tile)
    del no_power["figures"]["power_mw"]
    cases = [
        ("reports within the budget", good_tile, good_top, None),
        ("tile over its share", report(0.5, 0.25), good_top, "VDD tile share"),
        ("top over its share", good_tile, report(1.8, 2.1), "VSS top share"),
        ("both levels at their shares, 3% in all", report(0.4, 0.25), report(2.0, 1.7), None),
        ("top report missing", good_tile, None, "input"),
        ("no VSS item", good_tile, no_vss, "input"),
        ("drop that can't be read", garbled, good_top, "input"),
        ("ir not run", good_tile, no_ir, "input"),
        ("tile drawing more than the top counts", hungry_tile, good_top, "tile power"),
        ("tile power missing", no_power, good_top, "input"),
    ]
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, tile, top, expected in cases:
            paths = []
            for name, content in (("tile", tile), ("top", top)):
                path = os.path.join(folder, f"{name}.json")
                if os.path.exists(path):
                    os.remove(path)
                if content is not None:
                    with open(path, "w") as handle:
                        json.dump(content, handle)
                paths.append(path)
            failed = check(*paths, tile_share, top_share, tile_macro_mw, quiet=True)
            good = not failed if expected is None else expected in failed
            missed += not good
            print(f"check_ir_budget: self-test, {label}: {'as expected' if good else 'WRONG'} "
                  f"({', '.join(failed) or 'passes'})")
    print(f"check_ir_budget: self-test {'PASS' if not missed else 'FAIL'}, {len(cases) - missed} of {len(cases)} "
          f"cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the static drop of the tile and the top together.")
    parser.add_argument("--tile-report", help="the tile's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    parser.add_argument("--tile-limits", required=True, help="the tile's locked limits, for its share")
    parser.add_argument("--top-limits", required=True, help="the top's locked limits, for its share")
    parser.add_argument("--top-config", required=True, help="the top's configuration, for the power it gives a tile")
    parser.add_argument("--self-test", action="store_true", help="run on planted reports and see each fault fail")
    args = parser.parse_args()

    tile_share, top_share = read_limit(args.tile_limits), read_limit(args.top_limits)
    print(f"check_ir_budget: shares at virus power {tile_share:g}% tile and {top_share:g}% top, "
          f"from {args.tile_limits} and {args.top_limits}")
    with open(args.top_config, "rb") as handle:
        tile_macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get("rex_tile")
    if tile_macro_mw is None:
        print(f"check_ir_budget: FAIL, {args.top_config} gives no power.macro_mw for rex_tile")
        return 1
    if args.self_test:
        return self_test(tile_share, top_share, float(tile_macro_mw))
    if not args.tile_report or not args.top_report:
        print("check_ir_budget: FAIL, give both --tile-report and --top-report")
        return 1
    return 1 if check(args.tile_report, args.top_report, tile_share, top_share, float(tile_macro_mw)) else 0


if __name__ == "__main__":
    sys.exit(main())
