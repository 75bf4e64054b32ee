#!/usr/bin/env python3
"""Table of the flat timing runs of each corner and mode."""

import argparse
import re
import sys

FIELDS = ("worst_setup", "tns_setup", "violations_setup", "worst_hold", "tns_hold", "violations_hold")

# scan_en is timed in the shift mode only, and the tiles' constraints leave it
# 4500 ps outside each tile.
SCAN_EN_MODES = ("shift",)
SCAN_EN_OUTSIDE_PS = 4500.0


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    for field in ("corner", "mode", "spef_top", "spef_tiles", "clocks", "coverage_top"):
        if field not in values:
            sys.exit(f"flat_timing: {path} has no {field}")
    for field in FIELDS:
        try:
            values[field] = float(values[field])
        except (KeyError, ValueError):
            sys.exit(f"flat_timing: {path} has no number for {field}")
    if values.get("units") != "ps":
        sys.exit(f"flat_timing: {path} gives times in {values.get('units')}, not ps")
    return values


def number(run, key):
    try:
        return float(run[key])
    except (KeyError, ValueError):
        sys.exit(f"flat_timing: {run['file']} has no number for {key}, so scan_en is not timed there")


def check_scan_en(run):
    """Slack of the paths from scan_en, and its arrival at each tile against the tile's budget."""
    failed = False
    outside = {key[len("scan_en_outside_"):]: number(run, key) for key in run if key.startswith("scan_en_outside_")}
    if not outside:
        sys.exit(f"flat_timing: {run['file']} gives no arrival of scan_en at the tiles")
    for tile, value in sorted(outside.items()):
        over = value > SCAN_EN_OUTSIDE_PS
        print(f"{run['corner']:<6} {run['mode']:<6} {tile:<8} {value:>8.1f} {SCAN_EN_OUTSIDE_PS:>7.0f}"
              f"{'  over' if over else ''}")
        failed |= over
    for check in ("setup", "hold"):
        slack = number(run, f"scan_en_{check}")
        print(f"{run['corner']:<6} {run['mode']:<6} worst {check} slack from scan_en {slack:.1f} ps")
        failed |= slack < 0
    return failed


def worst_paths(path, count):
    with open(path) as handle:
        text = handle.read()
    paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)",
                       text, re.M | re.S)
    if not paths:
        sys.exit(f"flat_timing: no path in {path}")
    return sorted(((float(slack), start, end) for start, end, slack in paths))[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="summary files of the runs, one a corner and mode")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    runs = [read_summary(path) | {"file": path} for path in args.reports]
    notes = sorted({f"parasitics of the top {run['spef_top']}, of the tiles {run['spef_tiles']}, "
                    f"clocks {run['clocks']}" for run in runs})
    for note in notes:
        print(f"flat_timing: {note}")
    print(f"{'corner':<6} {'mode':<6} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} "
          f"{'hold WNS':>9} {'hold TNS':>10} {'fails':>6}  (ps)")
    failed = False
    for run in runs:
        print(f"{run['corner']:<6} {run['mode']:<6} {run['worst_setup']:>10.1f} {run['tns_setup']:>11.1f} "
              f"{run['violations_setup']:>6.0f} {run['worst_hold']:>9.1f} {run['tns_hold']:>10.1f} "
              f"{run['violations_hold']:>6.0f}")
        failed |= run["worst_setup"] < 0 or run["worst_hold"] < 0

    # Tie cells and unused adder outputs drive nets without wires, but a
    # parasitics file read at the wrong instance leaves a whole part bare.
    for run in runs:
        for key, value in run.items():
            if not key.startswith("coverage_"):
                continue
            part = key[len("coverage_"):]
            if run["spef_top" if part == "top" else "spef_tiles"] == "none":
                continue
            drivers, bare = (int(number) for number in value.split())
            if bare > 0.05 * drivers:
                print(f"flat_timing: {run['corner']} {run['mode']}: {bare} of {drivers} drivers "
                      f"in {part} have no parasitics")
                failed = True

    print(f"\n{'corner':<6} {'mode':<6} {'clock':<6} {'min':>7} {'max':>7} {'spread':>7}  (ps, all sinks)")
    for run in runs:
        clocks = {key[len("latency_"):]: value for key, value in run.items() if key.startswith("latency_")}
        if not clocks:
            sys.exit(f"flat_timing: {run['file']} has no clock latency")
        for clock, value in sorted(clocks.items()):
            if value == "ideal":
                print(f"{run['corner']:<6} {run['mode']:<6} {clock:<6} ideal")
                continue
            low, high, spread = (float(number) for number in value.split())
            print(f"{run['corner']:<6} {run['mode']:<6} {clock:<6} {low:>7.1f} {high:>7.1f} {spread:>7.1f}")

    for run in runs:
        for check in ("setup", "hold"):
            print(f"\nworst {check} paths, {run['corner']} {run['mode']}:")
            for slack, start, end in worst_paths(f"{run['file']}.{check}_paths", args.paths):
                print(f"  {slack:8.1f}  {start} -> {end}")
    print(f"\n{'corner':<6} {'mode':<6} {'scan_en':<8} {'outside':>8} {'budget':>7}  (ps, each tile)")
    for run in runs:
        if run["mode"] not in SCAN_EN_MODES:
            continue
        failed |= check_scan_en(run)
    print(f"\nflat_timing: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
