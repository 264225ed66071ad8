#!/usr/bin/env python3
# Release 1.1 sign-off configurations
import argparse
import sys

# Each level's release 1.1 configuration is its release 1.0 one, pointed at the patched copy and the
# ECO's layouts, with the frozen comparison and the ECO's goals added at the end.
LEVELS = {
    "rex_tile": {
        "replace": [
            ('design = "designs/rex_tile.json"', 'design = "$build/eco/src/designs/rex_tile.json"'),
            ('"$build/rex_tile/synth/', '"$build/eco/rex_tile/synth/'),
            ('"$build/rex_tile/finish/', '"$build/eco/rex_tile/finish/'),
            ('model = ["tb/macros/', 'model = ["$build/eco/src/tb/macros/'),
            ('sdc = ["constraints/', 'sdc = ["$build/eco/src/constraints/'),
        ],
        "tail": "eco/rex_tile_eco.tail.toml",
    },
    "rex_top": {
        "replace": [
            ('design = "design.json"', 'design = "$build/eco/src/designs/rex_top.json"'),
            ('tile_views = "build/rex_tile/views"', 'tile_views = "build/eco/rex_tile/views"'),
            ('tile_gds = "build/rex_tile/finish/rex_tile.gds"', 'tile_gds = "build/eco/rex_tile/finish/rex_tile.gds"'),
            ('tile_report = "build/signoff/rex_tile/report.json"', 'tile_report = "build/signoff/rex_tile_eco/report.json"'),
            ('def = "$build/rex_top/finish/', 'def = "$build/eco/rex_top/finish/'),
            ('gds = "$build/rex_top/finish/', 'gds = "$build/eco/rex_top/finish/'),
            ('model = ["tb/macros/', 'model = ["$build/eco/src/tb/macros/'),
            ('lef = "$build/rex_top/views/rex_tile.lef"', 'lef = "$build/eco/rex_top/views/rex_tile.lef"'),
        ],
        "tail": "eco/rex_top_eco.tail.toml",
    },
}


def generate(level):
    settings = LEVELS[level]
    source = f"signoff/{level}.toml"
    with open(source) as handle:
        text = handle.read()
    for old, new in settings["replace"]:
        if old not in text:
            raise SystemExit(f"eco configs: '{old}' is not in {source}")
        text = text.replace(old, new)
    lines = text.splitlines()
    lines[0] = f"# Bayburt-REX {level[4:]} sign-off, release 1.1"
    header = [lines[0], f"# Written by scripts/eco_configs.py from {source} and {settings['tail']}; do not edit."]
    with open(settings["tail"]) as handle:
        tail = handle.read()
    return "\n".join(header + lines[1:]) + "\n\n" + tail


def main():
    parser = argparse.ArgumentParser(description="Write or check the release 1.1 sign-off configurations.")
    parser.add_argument("--check", action="store_true", help="fail if a committed configuration differs")
    args = parser.parse_args()
    stale = 0
    for level in LEVELS:
        target = f"signoff/{level}_eco.toml"
        text = generate(level)
        if args.check:
            with open(target) as handle:
                if handle.read() != text:
                    print(f"eco configs: {target} differs from what its sources give")
                    stale += 1
                else:
                    print(f"eco configs: {target} is up to date")
        else:
            with open(target, "w") as handle:
                handle.write(text)
            print(f"eco configs: wrote {target}")
    sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
