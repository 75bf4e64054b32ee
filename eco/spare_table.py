#!/usr/bin/env python3
"""Table of the spare cell groups of a routed DEF, for the integration notes."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_g(\d+)_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    units = None
    groups = defaultdict(list)
    with open(arguments.def_file) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = COMPONENT.match(line)
            if found:
                name, group, master, x, y = found.groups()
                groups[int(group)].append((master, int(x), int(y)))
    if units is None or not groups:
        sys.exit(f"spare_table: no units or no spare cells in {arguments.def_file}")

    masters = defaultdict(int)
    for cells in groups.values():
        for master, _, _ in cells:
            masters[master] += 1
    count = sum(masters.values())
    print(f"{arguments.title}: {len(groups)} groups, {count} cells "
          f"({', '.join(f'{number} {master}' for master, number in sorted(masters.items()))}).")
    print()
    print("===== ================== =====")
    print("Group Centre (um)        Cells")
    print("===== ================== =====")
    for group in sorted(groups):
        cells = groups[group]
        x = sum(cell[1] for cell in cells) / len(cells) / units
        y = sum(cell[2] for cell in cells) / len(cells) / units
        print(f"{group:<5} {f'{x:.1f}, {y:.1f}':<18} {len(cells)}")
    print("===== ================== =====")


if __name__ == "__main__":
    main()
