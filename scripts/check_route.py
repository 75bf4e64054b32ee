#!/usr/bin/env python3
"""Hold a routed level's stage report to slack and router markers, unless
signoff/pending lists the miss."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="stage report, such as build/cva_tile/reports/9_eco.rpt")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"check_route: {error}")
        return 1

    slack = re.findall(r"^(\w+) (setup|hold): wns (-?[\d.]+) ps, tns (-?[\d.]+) ps$", text, re.M)
    markers = re.findall(r"^detailed route: (\d+) markers$", text, re.M)
    corners = {corner for corner, _, _, _ in slack}
    if not {"slow", "fast"} <= corners or not markers:
        print(f"check_route: {args.report} lacks the slack of the slow and fast corners or the router's markers")
        return 1

    pending = pending_keys(args.pending)
    failures = 0
    for corner, check, wns, tns in slack:
        key = f"{args.level}.route_{check}"
        verdict = "PASS"
        if float(wns) < 0:
            verdict = "PENDING" if key in pending else "FAIL"
        print(f"FIGURE {args.level}_{corner}_{check}_wns_ps {wns}")
        print(f"{verdict:8} {corner} {check}: wns {wns} ps, tns {tns} ps")
        failures += verdict == "FAIL"
    count = int(markers[-1])
    key = f"{args.level}.route_drc"
    verdict = "PASS" if count == 0 else ("PENDING" if key in pending else "FAIL")
    print(f"FIGURE {args.level}_router_markers {count}")
    print(f"{verdict:8} router markers: {count}")
    failures += verdict == "FAIL"
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
