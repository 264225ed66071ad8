#!/usr/bin/env python3
# Design descriptions of the patched copy
import argparse
import json
import os


def prefixed(path, root, local):
    # Point a source at the patched copy when the copy holds it; data and documents stay in the checkout.
    return os.path.join(root, path) if path.split("/")[0] in local else path


def main():
    parser = argparse.ArgumentParser(description="Write the design descriptions of the patched copy.")
    parser.add_argument("--root", required=True, help="the patched copy, relative to the checkout")
    parser.add_argument("--local", nargs="+", default=["rtl", "tb"], help="folders that the copy holds")
    args = parser.parse_args()

    for source, target in (("design.json", "rex_top.json"), ("designs/rex_tile.json", "rex_tile.json")):
        with open(source) as handle:
            design = json.load(handle)
        design["files"] = [prefixed(path, args.root, args.local) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [prefixed(path, args.root, args.local) for path in bench["files"]]
        design["flow"]["sdc"] = [prefixed(path, args.root, ["constraints"]) for path in design["flow"]["sdc"]]
        missing = [path for path in design["files"] + bench["files"] + design["flow"]["sdc"] if not os.path.isfile(path)]
        if missing:
            raise SystemExit(f"eco designs: {source} names missing files: {' '.join(missing)}")
        output = os.path.join(args.root, "designs", target)
        with open(output, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"eco designs: wrote {output} with {len(design['files'])} sources and {len(bench['files'])} bench files")


if __name__ == "__main__":
    main()
