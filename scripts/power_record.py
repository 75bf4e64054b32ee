#!/usr/bin/env python3
"""The power record of a build: sign-off's breakdown of each level, the flow's
estimate at each stage against it, and the breakdowns themselves, as one
reStructuredText file (runs/power-breakdown.rst).

Each --level takes LEVEL=SIGNOFF_JSON,STAGE:FLOW_JSON,... with the JSON
files that scripts/power_breakdown.py writes, and --include adds a breakdown
(.rst) as a section. Fails when a file is missing.
"""

import argparse
import json
import os
import sys

GROUPS = ["SRAM Liberty: row buffer", "SRAM Liberty: kernel", "SRAM Liberty: kernel store", "registers",
          "clock tree", "clock gates", "other logic"]


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"power_record: missing file {path}")
    with open(path) as handle:
        return json.load(handle)


def table(headers, rows):
    widths = [max(len(str(headers[i])), *(len(str(row[i])) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(headers[i]).ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) if i == 0 else str(row[i]).rjust(widths[i])
                               for i in range(len(row))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def comparison(level, signoff, flows):
    parts = [("internal", "internal"), ("switching", "switching"), ("leakage", "leakage")]
    rows = []

    def liberty_part(data, key):
        return sum(entry[key] for name, entry in data["groups"].items()
                   if name not in ("fixed SRAM allowance", "blocks at their own run"))

    def cell(value, reference):
        if reference == 0:
            return f"{value:.3f}"
        return f"{value:.3f} ({100 * (value / reference - 1):+.1f}%)"

    for name in GROUPS:
        if name not in signoff["groups"]:
            continue
        reference = signoff["groups"][name]["total"]
        rows.append([name, f"{reference:.3f}"] + [cell(flow["groups"].get(name, {"total": 0.0})["total"], reference)
                                                  for _, flow in flows])
    for label, key in parts:
        reference = liberty_part(signoff, key)
        rows.append([f"{label} (Liberty)", f"{reference:.3f}"] + [cell(liberty_part(flow, key), reference)
                                                                   for _, flow in flows])
    reference = signoff["liberty_mw"]
    rows.append(["total Liberty", f"{reference:.3f}"] + [cell(flow["liberty_mw"], reference) for _, flow in flows])
    reference = signoff["total_mw"]
    rows.append(["power_mw (with allowances)", f"{reference:.3f}"] + [cell(flow["total_mw"], reference)
                                                                       for _, flow in flows])
    return table([f"{level} (mW)", "sign-off"] + [f"flow {stage}" for stage, _ in flows], rows)


def tracking(level, signoff, flows):
    """One sentence a stage: the total's error and the group furthest off."""
    sentences = []
    for stage, flow in flows:
        error = 100 * (flow["liberty_mw"] / signoff["liberty_mw"] - 1)
        worst = None
        for name in GROUPS:
            if name in signoff["groups"] and signoff["groups"][name]["total"] > 0:
                reference = signoff["groups"][name]["total"]
                off = flow["groups"].get(name, {"total": 0.0})["total"] - reference
                if worst is None or abs(off) > abs(worst[1]):
                    worst = (name, off, 100 * off / reference)
        sentences.append(f"At {stage} the flow gives {flow['liberty_mw']:.2f} mW of Liberty power in {level} "
                         f"against sign-off's {signoff['liberty_mw']:.2f} mW ({error:+.1f}%); the group furthest off "
                         f"is {worst[0]}, {worst[1]:+.3f} mW ({worst[2]:+.1f}%).")
    return " ".join(sentences)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", action="append", default=[], help="a paragraph after the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = [f"{args.title}\n{'=' * len(args.title)}\n"]
    for note in args.note:
        out.append(note + "\n")
    out.append("Flow against sign-off\n---------------------\n")
    for item in args.level:
        level, _, rest = item.partition("=")
        paths = [part.strip() for part in rest.split(",")]
        signoff = load(paths[0])
        flows = []
        for part in paths[1:]:
            stage, _, path = part.partition(":")
            flows.append((stage, load(path)))
        out.append(comparison(level, signoff, flows))
        out.append("")
        out.append(tracking(level, signoff, flows) + "\n")
    for path in args.include:
        if not os.path.isfile(path):
            sys.exit(f"power_record: missing file {path}")
        with open(path) as handle:
            out.append(handle.read().rstrip() + "\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
