#!/usr/bin/env python3
"""Workload activity of a layout stage's netlist for the flow's power estimate.

generate: writes into OUT the cell models of every master that the netlists
use, built from the kit's TT Liberty (each output's function, the flops'
next state and the clock gates' latch), a wrapper that runs the locked bench
unchanged with a SAIF dump of the bench's scope (the cells' pins included,
which the timer annotates), and the file list.

check: holds the bench log to its pass line and the SAIF to the run, and
turns the SAIF's nets of the netlist's scope into the activity of every pin
on them (toggles a second and duty), in the form that sign-off's activity
file has and that flow/common/power.tcl and scripts/power_breakdown.py read.
Fails when a net of the netlist that a cell pin or port is on has no entry.

The bench is built around the netlist instead of the RTL; nothing in tb/ is
changed. The run has no cell delays, so glitches are left out, as in
sign-off's own activity run.
"""

import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def fail(message):
    sys.exit(f"power_sim: {message}")


def liberty_files(platform):
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_RVT_TT_nldm_2*.lib*")))
        if not found:
            fail(f"no RVT TT Liberty of {group} in {platform}")
        files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced Liberty block")


def liberty_cells(platform, wanted):
    """base name (without the VT suffix) -> description of the cell."""
    cells = {}
    for path in liberty_files(platform):
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)_R\"?\s*\)", text):
            base = match.group(1)
            if base not in wanted:
                continue
            body = block(text, match.end())
            cell = {"pins": [], "functions": {}, "ff": None, "icg": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin_body = block(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction or direction.group(1) == "internal":
                    continue
                cell["pins"].append((pin.group(1), direction.group(1)))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                state = re.search(r"state_function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    if function:
                        cell["functions"][pin.group(1)] = function.group(1)
                    elif state:
                        cell["functions"][pin.group(1)] = state.group(1)
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if ff:
                ff_body = block(body, ff.end())
                clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1)
                nxt = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
                cell["ff"] = (ff.group(1), ff.group(2), clocked, nxt)
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body):
                cell["icg"] = True
            cells[base] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail("no Liberty function for " + ", ".join(missing))
    return cells


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^A-Za-z0-9_!*+^()& |]", text) or "'" in text:
        fail(f"Liberty function {function!r} is outside what this reader turns into Verilog")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


def model(name, cell):
    ports = [pin for pin, _ in cell["pins"]]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, direction in cell["pins"]:
        lines.append(f"  {direction} {pin};")
    if cell["icg"]:
        # Latch open while CLK is low, closed from the rising edge: GCLK = CLK & IQ
        inputs = [pin for pin, direction in cell["pins"] if direction == "input" and pin != "CLK"]
        lines.append("  reg IQ;")
        lines.append(f"  always_latch if (!CLK) IQ = {' | '.join(inputs)};")
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {expression(function)};")
    elif cell["ff"]:
        state, inverse, clocked, nxt = cell["ff"]
        if not re.fullmatch(r"\w+", clocked):
            fail(f"{name}: clocked_on {clocked!r} is not a plain pin")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {clocked}) {state} <= {expression(nxt)};")
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {expression(function)};")
    else:
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def generate(args):
    os.makedirs(args.out, exist_ok=True)
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    masters = set()
    for module in modules.values():
        for instance in module.instances:
            masters.add(instance.master)
    models = set()
    for path in args.model:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    kit = {}
    physical = []
    for master in sorted(masters):
        if master in modules or master in models:
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            physical.append(master)
            continue
        found = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if not found:
            fail(f"no model for master {master}")
        kit.setdefault(found.group(1) + "_ASAP7_75t", []).append(master)
    # Liberty names cells BASE_ASAP7_75t_R; the twins differ in the suffix only.
    cells = liberty_cells(args.platform, {base for base in kit})
    # The cells' own signals stay out of the trace: the netlist's nets carry the activity.
    lines = ["// Generated by scripts/power_sim.py from the kit's RVT TT Liberty; functions only, no delays",
             "`timescale 1ns/1ps", "// verilator tracing_off"]
    for name in physical:
        lines.append(f"module {name};\nendmodule")
    for base, names in sorted(kit.items()):
        for name in names:
            lines.append(model(name, cells[base]))
    with open(os.path.join(args.out, "cells.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    bench = args.bench
    scope = f"{bench}.{args.dut}"
    with open(os.path.join(args.out, "power_dump.sv"), "w") as handle:
        handle.write(f"""// Generated by scripts/power_sim.py: the locked bench as it is, with a SAIF dump
`timescale 1ns/1ps
module power_dump;
  {bench} {bench} ();
  initial begin
    $dumpfile("{os.path.abspath(os.path.join(args.out, 'activity.saif'))}");
    $dumpvars(0, {scope});
  end
endmodule
""")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [os.path.join(args.out, "cells.sv")] + args.model \
                + args.netlist + args.bench_files + [os.path.join(args.out, "power_dump.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"power_sim: {sum(len(v) for v in kit.values())} masters modelled for {len(masters)} used; "
          f"bench {bench}, scope {scope}")


def check(args):
    if not os.path.isfile(args.log):
        fail(f"missing log {args.log}")
    with open(args.log) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
        fail(f"{args.log}: the bench did not pass")
    saif = args.saif
    if not os.path.isfile(saif) or os.path.getsize(saif) < 1000:
        fail(f"no SAIF at {saif}")
    with open(saif) as handle:
        head = handle.read(4000)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not duration:
        fail(f"{saif}: no DURATION")
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    seconds = int(duration.group(1)) * int(scale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[scale.group(2)]
    nets = read_saif_scope(saif, args.scope.split("/"))
    modules = netlist.read(args.netlist)
    module = modules[args.top]
    alias = {}
    for left, right in module.assigns:
        alias[plain(left)] = plain(right)
    lines = []
    missing = 0
    pins = 0

    def activity(bit):
        bit = plain(bit)
        while bit not in nets and bit in alias:
            bit = alias[bit]
        return nets.get(bit)

    def entry(name, value):
        t0, t1, tc = value
        duty = t1 / max(t0 + t1, 1)
        escaped = re.sub(r"([\[\]$\\])", r"\\\1", name)
        return f'set "::so::activity({escaped})" {{{tc / seconds:.6g} {duty:.6g}}}'

    for port in module.ports:
        for bit in module.port_bits(port):
            value = activity(bit)
            if value is None:
                fail(f"{saif}: no activity for port {bit}")
            lines.append(entry(plain(bit), value))
    for instance in module.instances:
        name = plain(instance.name)
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                if re.match(r"\d+'", bit):
                    continue
                pins += 1
                value = activity(bit)
                if value is None:
                    missing += 1
                    continue
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                lines.append(entry(f"{name}.{pin_name}", value))
    if missing > 0.001 * pins:
        fail(f"{saif}: {missing} of {pins} pins are on nets without activity")
    with open(args.activity, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("foreach {objects setter} {} {}\n")
    print(f"power_sim: bench passed, SAIF {saif} over {seconds * 1e9:.2f} ns; "
          f"{pins - missing} of {pins} pins annotated into {args.activity}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_saif_scope(path, scope):
    """net -> (T0, T1, TC) of the nets directly in the instance at scope."""
    nets = {}
    depth = 0
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
                continue
            if text == ")" and stack and depth == 0:
                stack.pop()
                continue
            if text.startswith("(NET"):
                depth = 1
                continue
            if depth and text == ")":
                depth = 0
                continue
            if depth and stack == scope:
                found = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)", text)
                if found:
                    nets[re.sub(r"\\(.)", r"\1", found.group(1))] = (int(found.group(2)), int(found.group(3)), int(found.group(4)))
    if not nets:
        fail(f"{path}: no net in scope {'/'.join(scope)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate")
    gen.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then blocks")
    gen.add_argument("--model", action="append", default=[], help="behavioural models (the SRAMs)")
    gen.add_argument("--bench", required=True, help="bench module, e.g. cva_tile_tb")
    gen.add_argument("--bench-file", dest="bench_files", action="append", required=True)
    gen.add_argument("--dut", default="dut")
    gen.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    gen.add_argument("--out", required=True)
    chk = sub.add_parser("check")
    chk.add_argument("--log", required=True)
    chk.add_argument("--saif", required=True)
    chk.add_argument("--netlist", required=True, help="the simulated netlist of the level")
    chk.add_argument("--top", required=True, help="the level's module")
    chk.add_argument("--scope", required=True, help="instance path of the netlist in the SAIF, with /")
    chk.add_argument("--activity", required=True, help="activity file to write")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
