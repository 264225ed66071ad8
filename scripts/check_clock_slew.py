#!/usr/bin/env python3
# Clock slew against the constraints' limit
import argparse
import os
import re
import sys
import tempfile

from check_flat_timing import read_report, sample_report

CLOCK_LIMIT = re.compile(r"^\s*set_max_transition\s+(?P<rest>.*)$", re.M)


def clock_limits(paths, say):
    """Every set_max_transition that names -clock_path, as (file, line, value in ps)."""
    limits = []
    for path in paths:
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        # join continued lines, so that an option on the next line is seen
        text = re.sub(r"\\\n", " ", text)
        for match in CLOCK_LIMIT.finditer(text):
            words = match.group("rest").split()
            if "-clock_path" not in words:
                continue
            values = [word for word in words if re.fullmatch(r"[0-9.]+", word)]
            if len(values) != 1:
                raise ValueError(f"{path}: can't read the limit in '{match.group(0).strip()}'")
            line = text[:match.start()].count("\n") + 1
            limits.append((path, line, float(values[0])))
            say(f"check_clock_slew: {path}:{line}: clock-path limit {values[0]} ps")
    return limits


def check(sdc_paths, report_paths, quiet=False):
    say = (lambda *words: None) if quiet else print
    say(f"check_clock_slew: reading {len(sdc_paths)} constraint files")
    try:
        limits = clock_limits(sdc_paths, say)
    except ValueError as error:
        say(f"check_clock_slew: FAIL, {error}")
        return "constraints"
    if not limits:
        say("check_clock_slew: PASS, no set_max_transition -clock_path in the constraints, so no clock slew "
            "limit of their own to measure")
        return None
    limit = min(value for _, _, value in limits)
    report = read_report(report_paths, lambda text: say(f"check_clock_slew: {text}"))
    if report["problems"] or not report["files"] or report["done"] != len(report_paths):
        say("check_clock_slew: FAIL, a flat timing report is missing or incomplete: " +
            "; ".join(report["problems"] or ["no report read whole"]))
        return "report"
    if not report["clock_slew"]:
        say("check_clock_slew: FAIL, the flat timing report has no clock slew")
        return "report"
    worst = max(report["clock_slew"], key=lambda row: row[2])
    for mode, clock, slew, pin in report["clock_slew"]:
        say(f"check_clock_slew:   {mode:6} {clock:9} {slew:7.1f} ps at {pin}")
    passed = worst[2] <= limit
    say(f"check_clock_slew: {'PASS' if passed else 'FAIL'}, worst clock pin slew {worst[2]:.1f} ps "
        f"({worst[1]} in {worst[0]}), limit {limit:g} ps")
    return None if passed else "slew"


def self_test():
    report = sample_report(["func", "shift", "bist"], ["SS", "TT", "FF"], 6)
    cases = [
        ("constraints without a clock limit", "set_max_transition 320 [current_design]\n", True, None),
        ("a limit the layout meets", "set_max_transition 60 -clock_path [all_clocks]\n", True, None),
        ("a limit the layout misses", "set_max_transition \\\n    35 -clock_path [get_clocks clk]\n", True,
         "slew"),
        ("a limit and no report", "set_max_transition 60 -clock_path [all_clocks]\n", False, "report"),
        ("a limit that can't be read", "set_max_transition $clock_slew -clock_path [all_clocks]\n", True,
         "constraints"),
    ]
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        sdc, flat = os.path.join(folder, "mode.sdc"), os.path.join(folder, "flat.txt")
        for label, constraints, with_report, expected in cases:
            with open(sdc, "w") as handle:
                handle.write("create_clock -name clk -period 909 [get_ports clk]\n" + constraints)
            if with_report:
                with open(flat, "w") as handle:
                    handle.write(report)
            elif os.path.exists(flat):
                os.remove(flat)
            result = check([sdc], [flat], quiet=True)
            right = result == expected
            missed += not right
            print(f"check_clock_slew: self-test, {label}: {'as expected' if right else 'WRONG'} "
                  f"({result or 'passes'})")
        result = check([os.path.join(folder, "absent.sdc")], [flat], quiet=True)
        missed += result != "constraints"
        print(f"check_clock_slew: self-test, a missing constraint file: "
              f"{'as expected' if result == 'constraints' else 'WRONG'} ({result or 'passes'})")
    print(f"check_clock_slew: self-test {'PASS' if not missed else 'FAIL'}, {len(cases) + 1 - missed} of "
          f"{len(cases) + 1} cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Measure clock slew where the constraints limit it.")
    parser.add_argument("--sdc", nargs="*", default=[], help="every constraint file, sourced ones too")
    parser.add_argument("--report", nargs="*", default=[], help="flat timing reports, read only if a limit exists")
    parser.add_argument("--self-test", action="store_true", help="run on planted inputs and see each fault fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.sdc:
        print("check_clock_slew: FAIL, no constraint files given")
        return 1
    return 1 if check(args.sdc, args.report) else 0


if __name__ == "__main__":
    sys.exit(main())
