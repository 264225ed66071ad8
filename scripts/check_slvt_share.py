#!/usr/bin/env python3
# SLVT share check
import argparse
import os
import re
import sys
import tempfile

LIMIT = 0.35
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ASAP7_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
# Fill, tap and decap cells carry no logic, so they are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "parameter", "localparam", "defparam"}


def masters_from_def(text):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS says {match.group(1)} but {len(masters)} were read")
    return masters


def masters_from_verilog(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        raise ValueError(f"module {top} has no endmodule")
    header_end = text.index(";", start.end())
    masters = []
    for statement in text[header_end + 1:end.start()].split(";"):
        words = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", statement)
        if words and words.group(1) not in VERILOG_KEYWORDS:
            masters.append(words.group(1))
    return masters


def count(masters):
    by_vt = {vt: 0 for vt in THRESHOLDS.values()}
    physical, other = {}, {}
    for master in masters:
        match = ASAP7_CELL.match(master)
        if not match:
            other[master] = other.get(master, 0) + 1
        elif PHYSICAL_ONLY.match(master):
            kind = PHYSICAL_ONLY.match(master).group(1).replace("xp5", "").lower()
            physical[kind] = physical.get(kind, 0) + 1
        else:
            by_vt[THRESHOLDS[match.group(2)]] += 1
    return by_vt, physical, other


def check(path, top, limit, quiet=False):
    say = (lambda *words: None) if quiet else print
    say(f"check_slvt_share: reading {path}")
    if not os.path.isfile(path):
        say(f"check_slvt_share: FAIL, {path} is missing")
        return "missing"
    with open(path) as handle:
        text = handle.read()
    try:
        masters = masters_from_def(text) if path.endswith(".def") else masters_from_verilog(text, top)
    except ValueError as error:
        say(f"check_slvt_share: FAIL, {path} can't be read: {error}")
        return "unreadable"
    by_vt, physical, other = count(masters)
    cells = sum(by_vt.values())
    say(f"check_slvt_share: {len(masters)} instances, {cells} standard cells counted")
    say("check_slvt_share: fill, tap and decap cells left out: " +
        (", ".join(f"{number} {kind}" for kind, number in sorted(physical.items())) or "none"))
    say("check_slvt_share: other instances left out: " +
        (", ".join(f"{number} {name}" for name, number in sorted(other.items())) or "none"))
    if not cells:
        say("check_slvt_share: FAIL, no standard cells found")
        return "empty"
    for vt, number in by_vt.items():
        say(f"check_slvt_share:   {vt:5} {number:8d}  {number / cells:6.1%}")
    share = by_vt["SLVT"] / cells
    passed = share <= limit
    say(f"check_slvt_share: {'PASS' if passed else 'FAIL'}, SLVT {share:.1%} of {cells} cells "
        f"(at most {limit:.0%}) in {path}")
    return None if passed else "share"


def self_test(path, top, limit):
    # Turn LVT cells into SLVT in a copy until SLVT passes the limit, and see the check fail.
    print("check_slvt_share: self-test on the layout as it is")
    if check(path, top, limit) is not None:
        print("check_slvt_share: self-test FAIL, the input itself does not pass, so the planted fault can't show")
        return 1
    with open(path) as handle:
        text = handle.read()
    masters = masters_from_def(text) if path.endswith(".def") else masters_from_verilog(text, top)
    by_vt, _, _ = count(masters)
    needed = int(sum(by_vt.values()) * limit) + 1 - by_vt["SLVT"]
    swapped = [0]

    def to_slvt(match):
        if swapped[0] >= needed or PHYSICAL_ONLY.match(match.group(2)):
            return match.group(0)
        swapped[0] += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"

    pattern = r"(^\s*-\s+\S+\s+)(\w+)_ASAP7_75t_[LR](\s)" if path.endswith(".def") else \
        r"(^\s*)(\w+)_ASAP7_75t_[LR](\s+\\?\S+\s*\()"
    spoiled = re.sub(pattern, to_slvt, text, flags=re.M)
    cases = {}
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(spoiled)
        print(f"check_slvt_share: self-test, {swapped[0]} LVT and RVT cells made SLVT")
        cases["SLVT over the limit"] = check(copy, top, limit, quiet=True) == "share"
        with open(copy, "w") as handle:
            handle.write(re.sub(r"^END COMPONENTS.*$", "", text, flags=re.M) if path.endswith(".def")
                         else text.replace("endmodule", ""))
        cases["unreadable file"] = check(copy, top, limit, quiet=True) in ("unreadable", "empty")
        cases["missing file"] = check(os.path.join(folder, "absent.def"), top, limit, quiet=True) == "missing"
    for name, caught in cases.items():
        print(f"check_slvt_share: self-test, {name}: {'caught' if caught else 'MISSED'}")
    passed = all(cases.values())
    print(f"check_slvt_share: self-test {'PASS' if passed else 'FAIL'}, "
          f"{sum(cases.values())} of {len(cases)} planted faults caught")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells in a final DEF or netlist.")
    parser.add_argument("layout", nargs="+", help="DEF or Verilog netlist, one per level")
    parser.add_argument("--top", help="module to count in a Verilog netlist; default the file's name")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--self-test", action="store_true", help="plant faults in a copy and see each fail")
    args = parser.parse_args()

    failed = 0
    for path in args.layout:
        top = args.top or os.path.splitext(os.path.basename(path))[0]
        failed += self_test(path, top, args.limit) if args.self_test else check(path, top, args.limit) is not None
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
