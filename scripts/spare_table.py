#!/usr/bin/env python3
"""Table of the spare cells of a routed DEF, found by connectivity, for the integration notes.

A spare is a gate or flop whose every input is on a net driven by a tie-low
cell and whose outputs load nothing. A group is the tie-low cell and the
spares on its net. A spare that a fix wires in drops out, and a gate that a
fix leaves without load joins once its inputs are tied low.
"""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TIE_LOW = re.compile(r"^TIELO")


def read_pins(lef_files):
    """Signal pin directions of every macro: {master: {pin: direction}}."""
    pins = {}
    for path in lef_files:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            pins[macro][pin] = direction
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return pins


def read_def(path):
    """Units, components {name: (master, x, y)} and nets {name: [(instance, pin)]}."""
    units = None
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if re.match(r"^(COMPONENTS|NETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
            elif section == "NETS":
                entry.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(entry)
                entry = []
                name = re.match(r"\s*-\s+(\S+)", text)
                if not name:
                    sys.exit(f"spare_table: unparsed net entry {text[:80]!r}")
                head = text.split("+ ROUTED")[0]
                nets[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if units is None or not components or not nets:
        sys.exit(f"spare_table: no units, components or nets in {path}")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every master")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    directions = read_pins(arguments.lef)
    units, components, nets = read_def(arguments.def_file)

    # Nets of each instance pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def signal_pins(inst):
        master = components[inst][0]
        if master not in directions:
            sys.exit(f"spare_table: no LEF for {master}")
        return directions[master]

    # Tie-low nets and their driving cells
    tie_of_net = {}
    for inst, (master, _, _) in components.items():
        if TIE_LOW.match(master):
            for pin in signal_pins(inst):
                net = pin_net.get((inst, pin))
                if net:
                    tie_of_net[net] = inst

    groups = defaultdict(list)
    for inst, (master, x, y) in components.items():
        pins = signal_pins(inst)
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction != "INPUT"]
        if not inputs or TIE_LOW.match(master):
            continue
        ties = {tie_of_net.get(pin_net.get((inst, pin))) for pin in inputs}
        if len(ties) != 1 or None in ties:
            continue
        loaded = False
        for pin in outputs:
            net = pin_net.get((inst, pin))
            if net and len(nets[net]) > 1:
                loaded = True
        if not loaded:
            groups[ties.pop()].append((master, x, y))

    if not groups:
        sys.exit(f"spare_table: no spare cells in {arguments.def_file}")
    for tie in groups:
        groups[tie].append((components[tie][0],) + components[tie][1:])

    masters = defaultdict(int)
    for cells in groups.values():
        for master, _, _ in cells:
            masters[master] += 1
    count = sum(masters.values())
    print(f"{arguments.title}: {len(groups)} groups, {count} cells "
          f"({', '.join(f'{number} {master}' for master, number in sorted(masters.items()))}).")
    print()
    print("====================== ================== =====")
    print("Tie cell               Centre (um)        Cells")
    print("====================== ================== =====")
    natural = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    for tie in sorted(groups, key=natural):
        cells = groups[tie]
        x = sum(cell[1] for cell in cells) / len(cells) / units
        y = sum(cell[2] for cell in cells) / len(cells) / units
        print(f"{tie:<22} {f'{x:.1f}, {y:.1f}':<18} {len(cells)}")
    print("====================== ================== =====")


if __name__ == "__main__":
    main()
