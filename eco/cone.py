#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a synthesized netlist, for an ECO.

The cones run back from each register's D pin to register outputs, ports and
constants, which stay where the layout has them. The result is a plain list
that the ECO's layout script reads: new nets, the cells of the cones with
their pins, and the D pin of each register that takes a new cone.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def layout_name(name):
    """Instance and net names as the layout database writes them."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="regular expression on register instance names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    module = netlist.read(arguments.netlist)[arguments.top]
    patterns = [re.compile(pattern) for pattern in arguments.register]

    # Aliases from assign statements
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.assigns:
        left, right = find(left), find(right)
        if left != right:
            alias[left] = right

    # Driver of each net
    driver = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS or (SEQUENTIAL.match(instance.master) and pin in ("Q", "QN")):
                for bit in bits:
                    driver[find(bit)] = (instance, pin)
    ports = set()
    for port, direction in module.directions.items():
        if direction == "input":
            ports.update(find(bit) for bit in module.port_bits(port))

    registers = [instance for instance in module.instances
                 if SEQUENTIAL.match(instance.master)
                 and any(pattern.search(instance.name.lstrip("\\")) for pattern in patterns)]
    if not registers:
        sys.exit("eco_cone: no register matches " + " ".join(arguments.register))

    # Walk back from the D pins
    cells = {}
    leaves = {}
    order = []
    stack = []
    for register in registers:
        bits = register.pins.get("D")
        if not bits or len(bits) != 1:
            sys.exit(f"eco_cone: register {register.name} has no single D connection")
        stack.append(find(bits[0]))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("const", net[-1])
            continue
        if net in ports:
            leaves[net] = ("port", net)
            continue
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver")
        instance, pin = driver[net]
        if SEQUENTIAL.match(instance.master):
            leaves[net] = ("register", instance.name, pin)
            continue
        if instance.name not in cells:
            cells[instance.name] = instance
            order.append(instance)
        for input_pin, bits in instance.pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.extend(find(bit) for bit in bits)

    # Numbered nets: every output of a cone cell, and every leaf
    number = {}
    lines = []
    for instance in order:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    bit = find(bit)
                    number[bit] = len(number)
                    lines.append(f"net {number[bit]} new")
    for net, leaf in sorted(leaves.items()):
        number[net] = len(number)
        if leaf[0] == "register":
            lines.append(f"net {number[net]} register {layout_name(leaf[1])} {leaf[2]}")
        elif leaf[0] == "port":
            lines.append(f"net {number[net]} port {layout_name(net)}")
        else:
            lines.append(f"net {number[net]} constant {leaf[1]}")

    for instance in order:
        pins = []
        for pin, bits in sorted(instance.pins.items()):
            if not bits:
                continue
            if len(bits) != 1:
                sys.exit(f"eco_cone: cell {instance.name} pin {pin} has {len(bits)} bits")
            pins.append(f"{pin}={number[find(bits[0])]}")
        lines.append(f"cell {layout_name(instance.name)} {instance.master} {' '.join(pins)}")

    for register in registers:
        lines.append(f"register {layout_name(register.name)} D {number[find(register.pins['D'][0])]}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"eco_cone: {len(registers)} registers, {len(order)} cells, {len(number)} nets, leaves "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
