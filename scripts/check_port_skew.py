#!/usr/bin/env python3
# Clock skew across the tile boundary
import argparse
import os
import sys
import tempfile

from check_flat_timing import read_report, sample_report

# The tile and top budgets each take half of the period, both counted from their own level's mean arrival
# at the port registers. The two means may differ by the allowance that sign-off gives a level's port
# registers on ASAP7 (5% of the period, at least 30 ps).
BUDGET_SHARE = 0.05
BUDGET_FLOOR_PS = 30.0


def check(paths, mode, corner, instances, quiet=False):
    say = (lambda *words: None) if quiet else (lambda text: print(f"check_port_skew: {text}"))
    report = read_report(paths, say)
    failed = []
    if report["problems"] or report["done"] != len(paths):
        for problem in report["problems"] or ["a report stops before its end"]:
            say(f"FAIL  {problem}")
        return ["reports"]

    arrivals = {}
    for row_mode, row_corner, clock, instance, side, count, mean, low, high in report["arrival"]:
        if row_mode == mode and row_corner == corner:
            arrivals[(clock, instance, side)] = (count, mean, low, high)
    tiles = sorted({instance for _, instance, _ in arrivals})
    clocks = sorted({clock for clock, _, _ in arrivals})
    if len(tiles) != instances or not clocks:
        say(f"FAIL  arrivals for {len(tiles)} tile instances and {len(clocks)} clocks in {mode} at {corner}, "
            f"{instances} instances expected")
        return ["arrivals"]

    say(f"{'tile':8} {'clock':9} {'entry':>8} {'tile mean':>10} {'spread':>7} {'insertion':>10} {'top mean':>9} "
        f"{'spread':>7} {'skew':>7} {'budget':>7}")
    for clock in clocks:
        period = report["clock"].get((mode, clock))
        if period is None:
            say(f"FAIL  no period for {clock} in {mode}")
            failed.append(f"{clock} period")
            continue
        budget = max(BUDGET_SHARE * period, BUDGET_FLOOR_PS)
        for tile in tiles:
            inside = arrivals.get((clock, tile, "tile"))
            entry = report["entry"].get((mode, corner, clock, tile))
            if not inside or not inside[0] or entry is None:
                say(f"FAIL  {tile} {clock}: no arrival at its port registers or at its clock pin")
                failed.append(f"{tile} {clock}")
                continue
            # registers beyond the pins sit in the top, or in the next tile along the ring and scan chains
            for side in ("top", "neighbour"):
                outside = arrivals.get((clock, tile, side))
                if not outside or not outside[0]:
                    continue
                skew = outside[1] - inside[1]
                over = abs(skew) > budget
                if over:
                    failed.append(f"{tile} {clock} {side}")
                say(f"{tile:8} {clock:9} {entry:8.1f} {inside[1]:10.1f} {inside[3] - inside[2]:7.1f} "
                    f"{inside[1] - entry:10.1f} {outside[1]:9.1f} {outside[3] - outside[2]:7.1f} {skew:7.1f} "
                    f"{budget:7.1f}{'  over' if over else ''}{'  (next tile)' if side == 'neighbour' else ''}")
            if not any(arrivals.get((clock, tile, side), (0,))[0] for side in ("top", "neighbour")):
                say(f"FAIL  {tile} {clock}: no register beyond its pins")
                failed.append(f"{tile} {clock}")
    say(f"{'FAIL' if failed else 'PASS'}  top-to-tile clock skew at the port registers in {mode} at {corner}"
        f"{': over on ' + ', '.join(failed[:6]) if failed else ''}")
    return failed


def self_test(mode, corner, instances):
    good = sample_report([mode, "shift", "bist"], ["SS", "TT", "FF"], instances)
    late_top = good.replace(f"arrival {mode} {corner} clk u_tile3 top 90 290.00",
                            f"arrival {mode} {corner} clk u_tile3 top 90 360.00")
    early_neighbour = good.replace(f"arrival {mode} {corner} ring_clk u_tile2 neighbour 0 0 0 0",
                                   f"arrival {mode} {corner} ring_clk u_tile2 neighbour 5 40.00 39.00 41.00")
    cases = [
        ("arrivals within the budget", good, None),
        ("top registers 60 ps late on clk", late_top, "u_tile3 clk top"),
        ("next tile 260 ps early on ring_clk", early_neighbour, "u_tile2 ring_clk neighbour"),
        ("a tile without arrivals", "".join(line + "\n" for line in good.splitlines()
                                            if " u_tile5 " not in line or not line.startswith("arrival")),
         "arrivals"),
        ("no clock pin arrival", good.replace(f"entry {mode} {corner} clk u_tile0 120.00",
                                              f"entry {mode} {corner} clk u_tile0 none"), "u_tile0 clk"),
        ("a report cut short", good.replace("done in 60 s\n", ""), "reports"),
    ]
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "flat.txt")
        for label, text, expected in cases:
            with open(path, "w") as handle:
                handle.write(text)
            failed = check([path], mode, corner, instances, quiet=True)
            right = not failed if expected is None else expected in failed
            missed += not right
            print(f"check_port_skew: self-test, {label}: {'as expected' if right else 'WRONG'} "
                  f"({', '.join(failed) or 'passes'})")
    print(f"check_port_skew: self-test {'PASS' if not missed else 'FAIL'}, {len(cases) - missed} of {len(cases)} "
          f"cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the clock skew between the top's and the tiles' port "
                                                 "registers in a flat timing report.")
    parser.add_argument("reports", nargs="*", help="flat timing reports; the arrivals come from the first mode's")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--instances", type=int, default=6)
    parser.add_argument("--self-test", action="store_true", help="run on planted reports and see each fault fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.mode, args.corner, args.instances)
    if not args.reports:
        print("check_port_skew: FAIL, no report given")
        return 1
    return 1 if check(args.reports, args.mode, args.corner, args.instances) else 0


if __name__ == "__main__":
    sys.exit(main())
