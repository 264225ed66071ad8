#!/usr/bin/env python3
# Flat timing check
import argparse
import os
import sys
import tempfile

MODES = ["func", "shift", "bist"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]


def read_report(paths, say=print):
    """The lines of the flat timing reports, by their first word."""
    found = {"files": [], "done": 0, "spef": {}, "annotation": None, "slack": {}, "cross": [], "clock": {},
             "clock_slew": [], "arrival": [], "entry": {}, "design": None, "problems": []}
    for path in paths:
        say(f"reading {path}")
        if not os.path.isfile(path):
            found["problems"].append(f"{path} is missing")
            continue
        found["files"].append(path)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    parse(words, found)
                except (ValueError, IndexError):
                    found["problems"].append(f"{path}:{number} can't be read: {line.strip()}")
    return found


def parse(words, found):
    kind = words[0]
    if kind == "done":
        found["done"] += 1
    elif kind == "design":
        found["design"] = (words[1], int(words[2]))
    elif kind == "spef":
        found["spef"][words[1]] = words[2]
    elif kind == "annotation":
        # drivers without parasitics, those with them in part, and those of the first kind that have a load
        unannotated, partial, loaded = int(words[1]), int(words[3]), int(words[5])
        old = found["annotation"] or (0, 0, 0)
        found["annotation"] = (max(old[0], unannotated), max(old[1], partial), max(old[2], loaded))
    elif kind == "slack":
        mode, corner, check = words[1:4]
        found["slack"][(mode, corner, check)] = (float(words[4]), float(words[5]))
    elif kind == "cross":
        mode, corner, check = words[1:4]
        found["cross"].append((mode, corner, check, float(words[4]), words[5], words[6]))
    elif kind == "clock":
        found["clock"][(words[1], words[2])] = float(words[3])
    elif kind == "clock_slew":
        found["clock_slew"].append((words[1], words[2], float(words[3]), words[4] if len(words) > 4 else ""))
    elif kind == "arrival":
        mode, corner, clock, instance, side = words[1:6]
        count, mean, low, high = int(words[6]), float(words[7]), float(words[8]), float(words[9])
        found["arrival"].append((mode, corner, clock, instance, side, count, mean, low, high))
    elif kind == "entry":
        mode, corner, clock, instance = words[1:5]
        found["entry"][(mode, corner, clock, instance)] = None if words[5] == "none" else float(words[5])


def check(paths, modes, corners, instances, max_unannotated, quiet=False):
    say = (lambda *words: None) if quiet else (lambda text: print(f"check_flat_timing: {text}"))
    report = read_report(paths, say)
    failed = []

    def verdict(name, problems, detail):
        say(f"{'pass' if not problems else 'FAIL'}  {name}: {detail if not problems else '; '.join(problems[:6])}")
        if problems:
            failed.append(name)

    # reports read whole
    problems = list(report["problems"])
    if report["done"] != len(paths):
        problems.append(f"{len(paths) - report['done']} of {len(paths)} reports stop before their end")
    verdict("reports", problems, f"{len(paths)} read whole" + (f", {report['design'][0]} with "
                                                              f"{report['design'][1]} instances"
                                                              if report["design"] else ""))

    # parasitics on every level
    problems = []
    if report["spef"].get("top", "none") == "none":
        problems.append("the top has no parasitics")
    blocks = sorted(name for name in report["spef"] if name != "top")
    if len(blocks) != instances:
        problems.append(f"{len(blocks)} block instances with parasitics, {instances} expected")
    if report["annotation"] is None:
        problems.append("no annotation count")
    elif report["annotation"][2] > max_unannotated:
        problems.append(f"{report['annotation'][2]} loaded nets without parasitics (at most {max_unannotated})")
    annotation = report["annotation"] or (0, 0, 0)
    verdict("parasitics", problems, f"top and {len(blocks)} block instances, {annotation[0]} drivers without "
                                    f"parasitics, {annotation[2]} of them loaded (at most {max_unannotated}), "
                                    f"{annotation[1]} in part")

    # worst slack by mode and corner
    problems = []
    say(f"{'mode':6} {'corner':6} {'setup ps':>9} {'tns':>11} {'hold ps':>9} {'tns':>11}")
    for mode in modes:
        for corner in corners:
            row = []
            for check_name in CHECKS:
                key = (mode, corner, check_name)
                if key not in report["slack"]:
                    problems.append(f"no {check_name} slack for {mode} at {corner}")
                    row += [float("nan"), float("nan")]
                    continue
                worst, total = report["slack"][key]
                row += [worst, total]
                if worst < 0:
                    problems.append(f"{check_name} {worst:.1f} ps in {mode} at {corner}")
            say(f"{mode:6} {corner:6} {row[0]:9.1f} {row[1]:11.1f} {row[2]:9.1f} {row[3]:11.1f}")
    verdict("slack", problems, f"setup and hold not negative in {len(modes)} modes at {len(corners)} corners")

    # worst paths across a block boundary
    for mode in modes:
        for check_name in CHECKS:
            paths_here = [path for path in report["cross"] if path[0] == mode and path[2] == check_name]
            if paths_here:
                worst = min(paths_here, key=lambda path: path[3])
                say(f"worst {check_name} across a boundary in {mode}: {worst[3]:.1f} ps at {worst[1]}, "
                    f"{worst[4]} to {worst[5]}")
    if instances and not report["cross"]:
        verdict("boundary paths", ["no path across a block boundary was reported"], "")

    say(f"{'FAIL' if failed else 'PASS'}  flat timing of {', '.join(paths)}")
    return failed


def sample_report(modes, corners, instances):
    """A flat report that passes, for the self-test."""
    lines = ["netlist top.v", "netlist block.v", "design top 1000 instances", "spef top top.spef"]
    lines += [f"spef u_tile{number} block.spef" for number in range(instances)]
    lines += ["annotation 30 unannotated 0 partial 3 loaded"]
    for mode in modes:
        lines += [f"clock {mode} clk 909.0", f"clock {mode} ring_clk 4000.0"]
    for mode in modes:
        for corner in corners:
            lines += [f"slack {mode} {corner} setup 12.50 0.00", f"slack {mode} {corner} hold 4.00 0.00",
                      f"cross {mode} {corner} setup 30.00 u_tile0/a_q/QN u_hub.b_q/D",
                      f"cross {mode} {corner} hold 9.00 u_hub.c_q/QN u_tile0/d_q/D"]
    for mode in modes:
        lines += [f"clock_slew {mode} clk 40.00 u_tile0/a_q/CLK", f"clock_slew {mode} ring_clk 30.00 u_ring.e_q/CLK"]
    for number in range(instances):
        for corner in corners:
            for clock in ("clk", "ring_clk"):
                lines += [f"arrival {modes[0]} {corner} {clock} u_tile{number} tile 100 300.00 290.00 310.00",
                          f"arrival {modes[0]} {corner} {clock} u_tile{number} top 90 290.00 285.00 296.00",
                          f"arrival {modes[0]} {corner} {clock} u_tile{number} neighbour 0 0 0 0",
                          f"entry {modes[0]} {corner} {clock} u_tile{number} 120.00"]
    return "\n".join(lines + ["done in 60 s"]) + "\n"


def self_test(modes, corners, instances, max_unannotated):
    good = sample_report(modes, corners, instances)
    cases = [
        ("a report that meets timing", good, None),
        ("negative setup at SS", good.replace(f"slack {modes[0]} SS setup 12.50", f"slack {modes[0]} SS setup -3.20"),
         "slack"),
        ("negative hold at FF", good.replace(f"slack {modes[-1]} FF hold 4.00", f"slack {modes[-1]} FF hold -0.40"),
         "slack"),
        ("a corner left out", "".join(line + "\n" for line in good.splitlines()
                                      if not line.startswith(f"slack {modes[0]} TT")), "slack"),
        ("the top without parasitics", good.replace("spef top top.spef", "spef top none"), "parasitics"),
        ("a tile without parasitics", good.replace("spef u_tile5 block.spef\n", ""), "parasitics"),
        ("many loaded nets without parasitics", good.replace(" 3 loaded", " 5000 loaded"), "parasitics"),
        ("a report cut short", good.replace("done in 60 s\n", ""), "reports"),
        ("a line that can't be read", good.replace("slack func SS hold 4.00", "slack func SS hold ?"), "reports"),
    ]
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "flat.txt")
        for label, text, expected in cases:
            with open(path, "w") as handle:
                handle.write(text)
            failed = check([path], modes, corners, instances, max_unannotated, quiet=True)
            right = not failed if expected is None else expected in failed
            missed += not right
            print(f"check_flat_timing: self-test, {label}: {'as expected' if right else 'WRONG'} "
                  f"({', '.join(failed) or 'passes'})")
        failed = check([os.path.join(folder, "absent.txt")], modes, corners, instances, max_unannotated, quiet=True)
        missed += "reports" not in failed
        print(f"check_flat_timing: self-test, a missing report: "
              f"{'as expected' if 'reports' in failed else 'WRONG'} ({', '.join(failed) or 'passes'})")
    print(f"check_flat_timing: self-test {'PASS' if not missed else 'FAIL'}, {len(cases) + 1 - missed} of "
          f"{len(cases) + 1} cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Judge the reports of the flat timing run.")
    parser.add_argument("reports", nargs="*", help="flat timing reports, one per mode or one for all")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--instances", type=int, default=6, help="block instances that need parasitics")
    parser.add_argument("--max-unannotated", type=int, default=100,
                        help="loaded nets allowed without parasitics, such as those of tie cells")
    parser.add_argument("--self-test", action="store_true", help="run on planted reports and see each fault fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.modes, args.corners, args.instances, args.max_unannotated)
    if not args.reports:
        print("check_flat_timing: FAIL, no report given")
        return 1
    return 1 if check(args.reports, args.modes, args.corners, args.instances, args.max_unannotated) else 0


if __name__ == "__main__":
    sys.exit(main())
