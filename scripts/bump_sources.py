#!/usr/bin/env python3
# Bump feed points for the top's sign-off
"""Rewrite the [power] sources of a sign-off configuration from the grid stage's bumps.txt.

The arrays sources.VDD and sources.VSS are replaced in place; with --check the
file is only compared, and a difference fails.
"""

import argparse
import re
import sys
from pathlib import Path


def read_points(path):
    points = {"VDD": [], "VSS": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in points:
            sys.exit(f"bump_sources: cannot read line {number} of {path}: '{line}'")
        net, layer, x, y = words
        points[net].append((layer, float(x), float(y)))
    for net, listed in points.items():
        if not listed:
            sys.exit(f"bump_sources: {path} has no feed point on {net}")
    return points


def array(net, listed):
    rows = []
    for start in range(0, len(listed), 3):
        row = ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in listed[start:start + 3])
        rows.append(f"    {row},")
    rows[-1] = rows[-1].rstrip(",")
    return f"sources.{net} = [\n" + "\n".join(rows) + "\n]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    points = read_points(args.bumps)
    text = Path(args.config).read_text()
    new = text
    for net, listed in points.items():
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]", re.S | re.M)
        if not pattern.search(new):
            sys.exit(f"bump_sources: {args.config} has no sources.{net} array")
        new = pattern.sub(lambda match: array(net, listed), new, count=1)
    counts = ", ".join(f"{len(listed)} on {net}" for net, listed in points.items())
    if args.check:
        if new != text:
            print(f"bump_sources: FAIL, {args.config} does not hold the feed points of {args.bumps}")
            return 1
        print(f"bump_sources: PASS, {args.config} holds the feed points of {args.bumps} ({counts})")
        return 0
    Path(args.config).write_text(new)
    print(f"bump_sources: wrote {counts} into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
