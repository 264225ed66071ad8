#!/usr/bin/env python3
# Sign-off report excerpt
"""Write a short text excerpt of a sign-off report.json for the run records."""

import argparse
import json
import sys
from pathlib import Path

# items worth keeping even when they pass
KEPT = ("setup/", "hold/", "drop/", "all", "control", "lines", "branches", "total", "cells",
        "port_skew/func/SS", "slew/func/TT", "rules", "opens", "deck", "outputs", "registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--run", required=True, help="what the excerpt names as its run")
    args = parser.parse_args()
    path = Path(args.report)
    if not path.is_file():
        print(f"excerpt: {path} is missing", file=sys.stderr)
        return 1
    report = json.loads(path.read_text())
    lines = [
        f"Excerpt of the sign-off report of {report['name']} ({args.run}),",
        f"written by scripts/signoff_excerpt.py from report.json. signoff {report['version']}.",
        "",
        f"verdict: {report['verdict']}",
        "",
    ]
    for name, check in report["checks"].items():
        lines.append(f"{check['status'].upper():5} {name}")
        for item in check["items"]:
            keep = item["status"] != "pass" or item["name"].startswith(KEPT)
            if keep:
                text = " ".join(item["text"].split())
                if len(text) > 200:
                    text = text[:197] + "..."
                lines.append(f"      {item['status']:5} {item['name']}: {text}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
