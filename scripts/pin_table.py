#!/usr/bin/env python3
"""Write the signal pins of a released layout's DEF as place_pin commands."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    pins = []
    for item in section.group(1).split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        if use and use.group(1) != "SIGNAL":
            continue
        shapes = re.findall(
            r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
            item)
        if len(shapes) != 1:
            raise SystemExit(f"{path}: pin {name} has {len(shapes)} shapes, one expected")
        layer, x1, y1, x2, y2, x, y, orient = shapes[0]
        if orient != "N":
            raise SystemExit(f"{path}: pin {name} is turned {orient}")
        x1, y1, x2, y2, x, y = (int(v) for v in (x1, y1, x2, y2, x, y))
        pins.append((name, layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                     (x2 - x1) / units, (y2 - y1) / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the released layout")
    parser.add_argument("--release", required=True, help="release named in the header, such as 1.3")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_file)
    if not pins:
        raise SystemExit(f"{arguments.def_file}: no signal pins")
    with open(arguments.output, "w") as handle:
        handle.write(f"# Signal pins of release {arguments.release}, written by scripts/pin_table.py from its\n")
        handle.write("# final DEF; not edited by hand\n\n")
        for name, layer, x, y, width, height in pins:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                         f"-pin_size {{{width:.4f} {height:.4f}}} -placed_status\n")
    print(f"pin_table: {len(pins)} pins from {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
