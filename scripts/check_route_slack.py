#!/usr/bin/env python3
# Routed slack gate
"""Fail on negative routed slack that signoff/pending does not list.

The routing stage prints one line for each scene after extraction:
    routed func_slow      setup    30.8 tns       0.0  hold    28.7 tns      0.0
A negative setup or hold figure passes only under a pending row whose key
starts with LEVEL:slack.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

SCENE = re.compile(
    r"^routed (\S+)\s+setup\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s*$")


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def check(level, log, pending):
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith("routed ")]
    if not lines:
        print(f"{level}: no routed scene lines in {log}")
        return False
    listed = any(key.startswith(f"{level}:slack") for key in pending_keys(pending))
    passed = True
    for line in lines:
        match = SCENE.match(line)
        if not match:
            print(f"{level}: cannot parse '{line}'")
            passed = False
            continue
        scene, setup, _, hold, _ = match.groups()
        for side, value in (("setup", float(setup)), ("hold", float(hold))):
            if value >= 0:
                verdict = "met"
            elif listed:
                verdict = "missed, listed in pending"
            else:
                verdict = "missed, not in pending"
                passed = False
            print(f"{level}: {scene} {side} {value:+.1f} ps {verdict}")
    return passed


def self_test(level, pending):
    # a planted miss and an unparsed line must both fail
    good = "routed func_slow      setup    30.8 tns       0.0  hold    28.7 tns      0.0\n"
    cases = {
        "negative setup": "routed func_slow      setup    -3.2 tns      -9.1  hold    28.7 tns      0.0\n",
        "negative hold": "routed func_fast      setup    10.0 tns       0.0  hold    -0.4 tns     -0.4\n",
        "unparsed line": "routed func_slow      setup    n/a\n",
        "no scene lines": "route: 0 router violations\n",
    }
    with tempfile.TemporaryDirectory() as folder:
        empty = Path(folder) / "pending"
        empty.write_text("")
        ok = Path(folder) / "good.log"
        ok.write_text(good)
        if not check(level, ok, empty):
            print("self-test: a clean log failed")
            return False
        for name, text in cases.items():
            log = Path(folder) / "bad.log"
            log.write_text(good + text if name != "no scene lines" else text)
            if check(level, log, empty):
                print(f"self-test: {name} passed, which it must not")
                return False
            print(f"self-test: {name} fails as it should")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        passed = self_test(args.level, args.pending)
    else:
        if not args.log:
            parser.error("--log is needed")
        passed = Path(args.log).is_file() and check(args.level, args.log, args.pending)
        if not Path(args.log).is_file():
            print(f"{args.level}: {args.log} is missing")
    what = "self-test" if args.self_test else "routed slack"
    print(f"{args.level}: {what} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
