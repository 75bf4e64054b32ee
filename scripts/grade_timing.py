#!/usr/bin/env python3
"""Endpoint groups of the grade timing sessions, by register class."""

import argparse
import collections
import os
import re
import sys

LEVELS = ("cva_tile", "cva_top", "flat")
CORNERS = ("slow", "fast")

# Register classes, first match wins. Each rule sees the level, the end and
# the start with the tile prefix removed, both clocks, and whether the end is
# in a tile.
RULES = (
    ("clk-hclk crossings", lambda level, end, start, clocks, in_tile: len(set(clocks) - {"none"}) == 2),
    ("chain ends, scan_out", lambda level, end, start, clocks, in_tile: end.startswith("scan_out")),
    ("chain ends, scan_in", lambda level, end, start, clocks, in_tile: start.startswith("scan_in")),
    ("tile input ports", lambda level, end, start, clocks, in_tile: level == "cva_tile" and "/" not in start),
    ("tile output ports", lambda level, end, start, clocks, in_tile: level == "cva_tile" and "/" not in end),
    ("tile input pins of the timing view", lambda level, end, start, clocks, in_tile: level == "cva_top" and in_tile),
    ("cost input ports", lambda level, end, start, clocks, in_tile: re.match(r"cost_(valid|data)", start)),
    ("output ports and cost_ready", lambda level, end, start, clocks, in_tile: re.match(r"(out_valid|out_data|cost_ready)", end)),
    ("out_ready input", lambda level, end, start, clocks, in_tile: start == "out_ready"),
    ("fork clock gate enables", lambda level, end, start, clocks, in_tile: re.match(r"u_(east|west)_fork\.u_[ab]_gate\.u_icg/ENA", end)),
    ("stage clock gate enables", lambda level, end, start, clocks, in_tile: re.match(r"u_\w+_stage\d?\.u_\w+_gate\.u_icg/ENA", end)),
    ("pixel fork and stage registers", lambda level, end, start, clocks, in_tile: re.match(r"u_(east|west)_(fork|stage)\.", end)),
    ("gather operand registers", lambda level, end, start, clocks, in_tile: end.startswith("u_gather.operands")),
    ("lane product registers", lambda level, end, start, clocks, in_tile: ".u_lane.product[" in end),
    ("lane accumulator, back", lambda level, end, start, clocks, in_tile: ".u_lane.back[" in end),
    ("lane accumulator, front", lambda level, end, start, clocks, in_tile: ".u_lane.front[" in end),
    ("requantizer", lambda level, end, start, clocks, in_tile: end.startswith("u_requant.")),
    ("base window, from the row buffer", lambda level, end, start, clocks, in_tile: end.startswith("u_basewin.") and "u_rowbuf" in start),
    ("row-buffer SRAM pins", lambda level, end, start, clocks, in_tile: re.match(r"u_rowbuf\..*u_macro/", end)),
    ("kernel SRAM pins", lambda level, end, start, clocks, in_tile: re.match(r"u_kernel\..*u_macro/", end)),
    ("kernel store SRAM pins", lambda level, end, start, clocks, in_tile: re.match(r"u_kernel_store\..*u_macro/", end)),
    ("row-buffer address, enable and write registers", lambda level, end, start, clocks, in_tile: re.match(r"u_rowbuf\.(address|enable|write)", end)),
    ("clock gate enables", lambda level, end, start, clocks, in_tile: end.endswith("/ENA")),
    ("scan shift inputs (SI)", lambda level, end, start, clocks, in_tile: end.endswith("/SI")),
)


def short(name):
    """A pin name without bit indices and synthesis suffixes."""
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\$_[A-Za-z0-9_]+?(?=/|$)", "", name)


def split_tile(name):
    match = re.match(r"(u_tile\d)/(.*)", name)
    return (match.group(1), match.group(2)) if match else ("", name)


def classify(level, end, start, clocks):
    end_tile, end_local = split_tile(end)
    _, start_local = split_tile(start)
    in_tile = bool(end_tile)
    for label, rule in RULES:
        if rule(level, end_local, start_local, clocks, in_tile):
            break
    else:
        # Other registers by module, the soft-argmin by stage
        module = end_local.split("/")[0].split(".")[0]
        if ".u_softargmin." in end_local:
            module = "soft-argmin " + re.sub(r"\[\d+\]", "", end_local.split(".")[2]).split("$")[0].split("/")[0]
        label = f"{module} registers"
    if level == "flat" and in_tile:
        label += " (tile)"
    return label


def start_label(end, start):
    """Start points of tile paths merge over the four tiles; those that end at the top keep their tile."""
    end_tile, _ = split_tile(end)
    label = short(start)
    return re.sub(r"^u_tile\d/", "u_tile*/", label) if end_tile else label


def read_summary(path, period):
    if not os.path.exists(path):
        sys.exit(f"grade_timing: {path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    if values.get("units") != "ps":
        sys.exit(f"grade_timing: {path} gives times in {values.get('units')}, not ps")
    if abs(float(values["period"]) - period) > 0.01:
        sys.exit(f"grade_timing: {path} was timed at {values['period']} ps, not {period}")
    return values


def read_ends(path):
    if not os.path.exists(path):
        sys.exit(f"grade_timing: {path} is missing")
    ends = []
    with open(path) as handle:
        for line in handle:
            slack, end, start, start_clock, end_clock, _ = line.rstrip("\n").split("\t")
            ends.append((float(slack), end, start, (start_clock, end_clock)))
    return ends


def groups(level, ends, limit):
    table = collections.defaultdict(list)
    for slack, end, start, clocks in ends:
        if slack < limit:
            table[classify(level, end, start, clocks)].append((slack, end, start))
    rows = []
    for label, members in table.items():
        starts = collections.Counter(start_label(end, start) for _, end, start in members)
        rows.append((min(slack for slack, _, _ in members), label, len(members),
                     sum(1 for slack, _, _ in members if slack < 0),
                     ", ".join(f"{name} ({count})" for name, count in starts.most_common(3))
                     + (f", {len(starts) - 3} more" if len(starts) > 3 else "")))
    return sorted(rows)


def ready_split(title, points, slack):
    """Arrivals of a pix_ready path at the tile's pin, past the top's repeaters after it, and at its end."""
    match = re.match(r"(u_tile\d) pix_ready", title)
    if not match:
        return ""
    tile = match.group(1)
    inside = [index for index, (pin, _) in enumerate(points) if pin.startswith(tile + "/")]
    if not inside:
        return ""
    at_pin = inside[-1]
    at_fork = at_pin
    for index in range(at_pin + 1, len(points)):
        if not re.match(r"(rebuffer|buffer|split|wire)\d+/", points[index][0]):
            break
        at_fork = index
    pin_time = float(points[at_pin][1])
    fork_time = float(points[at_fork][1])
    end_time = float(points[-1][1])
    return (f"at the tile pin {pin_time:.1f}, past the repeaters {fork_time:.1f} (+{fork_time - pin_time:.1f}), "
            f"at the end {end_time:.1f} (+{end_time - fork_time:.1f}), required {end_time + slack:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the sessions of one period")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    for level in LEVELS:
        slow = read_summary(os.path.join(args.folder, f"{level}.slow.summary"), args.period)
        fast = read_summary(os.path.join(args.folder, f"{level}.fast.summary"), args.period)
        print(f"{level} at {args.period:g} ps: setup at SS {float(slow['worst_setup']):+.1f} ps "
              f"(TNS {float(slow['tns_setup']):.1f} ps, {slow['violations_setup']} ends), "
              f"hold at FF {float(fast['worst_hold']):+.1f} ps ({fast['violations_hold']} ends)")
        ends = read_ends(os.path.join(args.folder, f"{level}.slow.ends"))
        print(f"{'worst':>7} {'<+' + format(args.limit, 'g'):>6} {'<0':>5}  group: start points (ends)")
        for worst, label, count, failing, starts in groups(level, ends, args.limit):
            print(f"{worst:>+7.1f} {count:>6} {failing:>5}  {label}: {starts}")

        named = os.path.join(args.folder, f"{level}.slow.named")
        if not os.path.exists(named):
            sys.exit(f"grade_timing: {named} is missing")
        print(f"\nnamed paths, {level}:")
        with open(named) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[1] == "none":
                    print(f"  {fields[0]}: no path")
                    continue
                points = [point.rsplit(" ", 1) for point in fields[5:]]
                slack = float(fields[1])
                print(f"  {fields[0]}: {slack:+.1f} ps, {fields[2]}, {fields[3]}, {fields[4]}, "
                      f"{short(points[0][0])} to {short(points[-1][0])}")
                split = ready_split(fields[0], points, slack)
                if split:
                    print(f"    {split}")
                if fields[0].endswith("gather"):
                    launch = float(fields[2].split()[-1])
                    late = float(fields[4].split()[-1])
                    print(f"    macro clock lead {late - launch:.1f} ps, both branches at the late derate")
        print()


if __name__ == "__main__":
    main()
