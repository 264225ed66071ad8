#!/usr/bin/env python3
# Hand-off folder of one level
import argparse
import hashlib
import os
import shutil
import sys

MANIFEST = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    path = os.path.join(folder, MANIFEST)
    entries = {}
    if not os.path.isfile(path):
        return entries
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"handoff: unreadable line in {path}: {line.rstrip()}")
            entries[fields[2]] = fields[0]
    return entries


def main():
    parser = argparse.ArgumentParser(description="Copy a level's views into its hand-off folder, by content.")
    parser.add_argument("--dest", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("views", nargs="+", help="SOURCE or SOURCE=NAME, NAME relative to the folder")
    args = parser.parse_args()

    # pair every source with its name in the folder
    pairs = []
    for view in args.views:
        source, _, name = view.partition("=")
        pairs.append((source, name or os.path.basename(source)))
    names = [name for _, name in pairs]
    if len(set(names)) != len(names):
        sys.exit(f"handoff: {args.level}: a name is given twice")
    missing = [source for source, _ in pairs if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        sys.exit(f"handoff: {args.level}: missing or empty view {' '.join(missing)}")

    # copy what changed in content, and keep the rest
    # A file whose content no longer matches the manifest is copied again, whatever its date.
    os.makedirs(args.dest, exist_ok=True)
    known = read_manifest(args.dest)
    lines = []
    copied = 0
    for source, name in pairs:
        content = sha256(source)
        target = os.path.join(args.dest, name)
        current = known.get(name) if os.path.isfile(target) else None
        if current == content and sha256(target) == content:
            print(f"handoff: {args.level}: {name} unchanged")
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target + ".new")
            os.replace(target + ".new", target)
            copied += 1
            print(f"handoff: {args.level}: {name} {'copied' if current is None else 'changed, copied'}")
        lines.append(f"{content}  {os.path.getsize(target):>11}  {name}  {source}")

    # drop views that are no longer handed off
    for name in sorted(set(known) - set(names)):
        stale = os.path.join(args.dest, name)
        if os.path.isfile(stale):
            os.remove(stale)
            print(f"handoff: {args.level}: {name} removed")

    with open(os.path.join(args.dest, MANIFEST + ".new"), "w") as handle:
        handle.write(f"# {args.level} hand-off: SHA-256, bytes, name, source\n")
        handle.write("\n".join(lines) + "\n")
    os.replace(os.path.join(args.dest, MANIFEST + ".new"), os.path.join(args.dest, MANIFEST))
    print(f"handoff: {args.level}: {len(pairs)} views in {args.dest}, {copied} copied")


if __name__ == "__main__":
    main()
