#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain."""

import argparse
import json
import os
import re
import sys

import sim_cells

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SHIFT_PERIOD_NS = 10

# Spare flops carry no function and stay off the chains, so that a later
# metal-only fix can take one as it stands.
SPARE_PREFIX = "spare_"


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.cache = {}
        self.chained = {}

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for instance in module.instances:
                sub = self.modules.get(instance.master)
                for pin, bits in instance.pins.items():
                    if sub is not None:
                        if sub.directions.get(pin) != "output":
                            continue
                        for bit, sub_bit in zip(bits, sub.port_bits(pin)):
                            drivers[bit] = (instance, sub_bit)
                    elif pin in OUTPUT_PINS and bits:
                        drivers[bits[0]] = (instance, pin)
            for left, right in module.assigns:
                drivers[left] = (None, right)
            self.drivers[name] = drivers
        return self.drivers[name]

    def is_scan_enable(self, name, net):
        """True when the net comes from the scan_en port through buffers."""
        module = self.modules[name]
        drivers = self.driver_map(name)
        for _ in range(1000):
            if net == "scan_en" and module.directions.get("scan_en") == "input":
                return True
            if net not in drivers:
                return False
            instance, pin = drivers[net]
            if instance is None:
                net = pin
            elif re.match(r"(BUF|HB)", instance.master):
                net = instance.pins["A"][0]
            else:
                return False
        return False

    def trace(self, name, out_bit):
        """Walks back from an output bit to the input bit that feeds the chain.
        Returns (input bit, flops, inversions)."""
        key = (name, out_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[name]
        drivers = self.driver_map(name)
        net, flops, inversions = out_bit, 0, 0
        for _ in range(100000):
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                self.cache[key] = (net, flops, inversions)
                return self.cache[key]
            if net not in drivers:
                raise ChainError(f"{name}: net {net} has no driver")
            instance, pin = drivers[net]
            if instance is None:
                net = pin
                continue
            master = instance.master
            if master in self.modules:
                sub_in, sub_flops, sub_inversions = self.trace(master, pin)
                bits = dict(zip(self.modules[master].port_bits(sub_in.split("[")[0]),
                                instance.pins[sub_in.split("[")[0]]))
                net = bits[sub_in]
                flops += sub_flops
                inversions += sub_inversions
            elif master.startswith("SDF") and pin == "QN":
                self.chained.setdefault(name, set()).add(instance.name)
                net = instance.pins["SI"][0]
                flops += 1
                inversions += 1
            elif re.match(r"(BUF|HB)", master):
                net = instance.pins["A"][0]
            elif master.startswith("INV"):
                net = instance.pins["A"][0]
                inversions += 1
            elif master.startswith("AND2") and self.is_scan_enable(name, instance.pins["B"][0]):
                # The flow gates each scan output with scan_en on pin B
                net = instance.pins["A"][0]
            else:
                raise ChainError(f"{name}: chain stops at {instance.name} ({master}.{pin})")
        raise ChainError(f"{name}: chain from {out_bit} does not end")


def unchained(modules, top, chained):
    """Scan flops of the top and the modules below it that no chain passes."""
    missing = []
    queue, seen = [top], set()
    while queue:
        name = queue.pop()
        if name in seen or name not in modules:
            continue
        seen.add(name)
        for instance in modules[name].instances:
            if instance.master in modules:
                queue.append(instance.master)
            elif (instance.master.startswith("SDF")
                  and not instance.name.lstrip("\\").startswith(SPARE_PREFIX)
                  and instance.name not in chained.get(name, set())):
                missing.append(f"{name}/{instance.name.lstrip(chr(92))}")
    return sorted(missing)


def pattern(length, seed):
    """A walking one, alternating bits, then a 16-bit LFSR sequence."""
    bits = [0] * 8 + [1] + [0] * 8 + [1, 0] * 16
    state = 0xACE1 ^ (seed * 0x9E37 & 0xFFFF) or 1
    while len(bits) < length:
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits[:length]


def generate(args):
    os.makedirs(args.out, exist_ok=True)
    modules = sim_cells.prepare(args.platform, args.netlist, args.model, args.out)
    top = modules[args.top]
    tracer = Tracer(modules)

    chains = []
    for index, out_bit in enumerate(top.port_bits("scan_out")[::-1]):
        chain = {"index": index, "out": out_bit}
        try:
            in_bit, flops, inversions = tracer.trace(args.top, out_bit)
            chain.update({"in": in_bit, "length": flops, "inverted": inversions % 2 == 1})
            if in_bit != f"scan_in[{index}]":
                chain["error"] = f"ends at {in_bit}"
        except ChainError as error:
            chain["error"] = str(error)
        chains.append(chain)
    off_chain = unchained(modules, args.top, tracer.chained)
    longest = max([chain.get("length", 0) for chain in chains] + [args.min_length])
    span = longest + 64
    cycles = longest + span + 16

    # Testbench
    width = len(chains)
    vectors = [pattern(cycles, chain["index"]) for chain in chains]
    words = []
    for cycle in range(cycles):
        word = "".join(str(vectors[index][cycle]) for index in reversed(range(width)))
        words.append(f"{width}'b{word}")
    ports = []
    for port in top.ports:
        size = top.widths.get(port)
        packed = f"[{size[0]}:{size[1]}] " if size else ""
        if top.directions[port] == "output":
            ports.append(f"  wire {packed}{port};")
        else:
            value = "1'b1" if port == "scan_en" else "'0"
            ports.append(f"  logic {packed}{port} = {value};")
    clocks = " ".join(f"{clock} = level;" for clock in args.clock)
    testbench = f"""// Generated by scripts/scan_shift.py from {', '.join(args.netlist)}
`timescale 1ns/1ps
module scan_tb;
{chr(10).join(ports)}
  logic level = 0;
  logic [{width - 1}:0] stimulus [{cycles}] = '{{{', '.join(words)}}};
  logic [{width - 1}:0] seen [{cycles}];

  {args.top} dut (.*);

  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #{SHIFT_PERIOD_NS * 0.2} seen[cycle] = scan_out;
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS * 0.3} level = 1; {clocks}
      #{SHIFT_PERIOD_NS * 0.5} level = 0; {clocks}
    end
    for (int chain = 0; chain < {width}; chain++) begin
      $write("SCAN %0d ", chain);
      for (int cycle = 0; cycle < {cycles}; cycle++)
        $write("%b", seen[cycle][chain]);
      $write("\\n");
    end
    $display("SCAN END");
    $finish;
  end
endmodule
"""
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
        handle.write(testbench)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"cycles": cycles, "span": span, "chains": chains, "off_chain": off_chain},
                  handle, indent=1)
    for chain in chains:
        if "error" in chain:
            print(f"chain {chain['index']}: trace failed, {chain['error']}")
    if off_chain:
        print(f"scan_shift: {len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    print(f"scan_shift: {width} chains, longest {longest} flops, {cycles} shift cycles")


def check(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        plan = json.load(handle)
    with open(args.log) as handle:
        log = handle.read()
    if "SCAN END" not in log:
        sys.exit("scan_shift: the simulation did not finish")
    seen = dict(re.findall(r"^SCAN (\d+) ([01xzXZ]+)$", log, re.M))
    failures = 0
    print(f"{'chain':>5} {'traced':>7} {'found':>6} {'inverted':>8}  result")
    for chain in plan["chains"]:
        index = chain["index"]
        stream = seen.get(str(index), "").lower()
        traced = chain.get("length")
        found, inverted, problem = None, None, chain.get("error")
        if len(stream) != plan["cycles"]:
            problem = problem or "no output in the log"
        else:
            known = re.search(r"[01]", stream)
            if known:
                found = known.start()
                expected = pattern(plan["cycles"], index)[:plan["cycles"] - found]
                tail = stream[found:]
                for polarity in (0, 1):
                    if tail == "".join(str(bit ^ polarity) for bit in expected):
                        inverted = bool(polarity)
            if found is None or inverted is None:
                problem = problem or "the pattern does not come out"
            elif found != traced or inverted != chain.get("inverted"):
                problem = problem or "differs from the traced chain"
            elif plan["cycles"] - found < plan["span"]:
                problem = "too short a tail to check"
        result = "PASS" if problem is None else f"FAIL ({problem})"
        failures += problem is not None
        if inverted is None:
            found, polarity = "-", "-"
        else:
            polarity = "yes" if inverted else "no"
        print(f"{index:>5} {str(traced):>7} {str(found):>6} {polarity:>8}  {result}")
    print(f"scan_shift: {len(plan['chains']) - failures} of {len(plan['chains'])} chains pass")
    off_chain = plan.get("off_chain")
    if off_chain is None:
        sys.exit("scan_shift: the plan has no count of flops off the chains")
    if off_chain:
        print(f"scan_shift: {len(off_chain)} scan flops are on no chain: {' '.join(off_chain[:10])}")
    sys.exit(1 if failures or off_chain else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("generate")
    make.add_argument("--top", required=True)
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--model", action="append", default=[])
    make.add_argument("--clock", action="append", required=True)
    make.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    make.add_argument("--min-length", type=int, default=64)
    make.add_argument("--out", required=True)
    judge = sub.add_parser("check")
    judge.add_argument("--out", required=True)
    judge.add_argument("--log", required=True)
    args = parser.parse_args()
    generate(args) if args.command == "generate" else check(args)


if __name__ == "__main__":
    main()
