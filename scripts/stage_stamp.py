#!/usr/bin/env python3
# Stage input stamps
import argparse
import hashlib
import os
import sys


def digest(files, text):
    whole = hashlib.sha256()
    whole.update(text.encode())
    lines = []
    for name in files:
        with open(name, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        whole.update(f"{name}\0{content}\0".encode())
        lines.append(f"{content}  {name}")
    return whole.hexdigest(), lines


def main():
    # The stamp is rewritten only when the hash changes, so make reruns a stage on new content, not on new dates.
    parser = argparse.ArgumentParser(description="Stamp a stage's inputs by content.")
    parser.add_argument("stamp")
    parser.add_argument("--text", default="", help="command line and settings that shape the stage")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [name for name in args.files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"stage_stamp: missing input {' '.join(missing)}")

    total, lines = digest(args.files, args.text)
    body = f"{total}\n" + "\n".join(lines) + "\n"
    folder, name = os.path.split(os.path.abspath(args.stamp))
    stage = os.path.basename(folder) if name == "inputs.stamp" else name.removesuffix(".stamp")
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
        if old.split("\n", 1)[0] == total:
            print(f"stage_stamp: {stage} inputs unchanged")
            return
        changed = sorted(set(old.splitlines()[1:]) ^ set(lines))
        names = sorted({line.split("  ", 1)[1] for line in changed if "  " in line})
        print(f"stage_stamp: {stage} inputs changed: {' '.join(names) or 'command line'}")
    else:
        print(f"stage_stamp: {stage} inputs stamped for the first time")

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(body)
    os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
