#!/usr/bin/env python3
"""Power breakdown of one level from an instance power table and its activity.

Reads the instance power table (POWER/instances.tsv: instance, cell, internal,
switching, leakage and total in W) and the per-pin activity
(ACTIVITY/activity.tcl, toggle density in toggles/s and duty) that sign-off
writes under build/signoff/LEVEL, or that flow/common/power.tcl writes for a
layout stage, together with the level's netlist, its limits file (the fixed
SRAM allowances) and the figures of the run (report.json). Writes the
breakdown by group, by unit and by register group, and the SRAM clock edges
per output pixel against the least that the data flow needs.

Fails on a missing file, a line of the table or activity that it cannot
read, an instance of the netlist that the table lacks, or totals that miss
the run's power_mw by more than 0.1%.
"""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOLERANCE = 0.001
STRIP_COLS = 320
TILE_COLS = 322
FRAME_COLS = 1280
SLOTS = 8
KERN_WORDS = 54
BASE_WORDS = 41  # words 0 to 40 of a row's bases, eight columns each

TILE_UNITS = ["u_rowbuf", "u_kernel", "g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "u_gather",
              "u_requant", "u_basewin", "u_fifo", "u_seq", "u_writer", "ports"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ---------------------------------------------------------------------------
# Inputs

def read_table(path):
    """instance -> (cell, internal, switching, leakage, total) in mW."""
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                values = [1e3 * float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number: {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: parts do not add up to the total: {line.strip()!r}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """pin or port name (hierarchy and pins with '.') -> (toggles/s, duty)."""
    activity = {}
    trailer = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not trailer:
                try:
                    activity[tcl_unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: not a number: {line!r}")
            elif line.startswith("foreach ") and not trailer:
                # The annotation loop that applies the table ends the file.
                trailer = True
            elif not trailer:
                fail(f"{path}:{number}: unparsed line {line!r}")
            elif match:
                fail(f"{path}:{number}: activity after the annotation loop: {line!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_lef_directions(paths):
    """master -> pin (bus index stripped) -> direction."""
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def kit_lefs(platform):
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_128x64")]
    return lefs


# ---------------------------------------------------------------------------
# Netlist and classes

def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "block"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(S?DFF|SDF|DHL|DLL|DFFASR)", cell):
        return "register"
    if re.match(r"TIE(HI|LO)", cell):
        return "tie"
    return "logic"


class Design:
    """Flat connectivity of the level's netlist."""

    def __init__(self, path, level, directions, macros):
        modules = netlist.read(need(path))
        if level not in modules:
            fail(f"{path}: no module {level}")
        module = modules[level]
        self.ports = {}
        for port, direction in module.directions.items():
            for bit in module.port_bits(port):
                self.ports[clean(bit)] = direction
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            a, b = find(clean(left)), find(clean(right))
            if a != b:
                alias[a] = b
        self.cells = {}
        self.drivers = {}                          # net -> (instance, pin) or ("<port>", port)
        self.loads = collections.defaultdict(list)  # net -> [(instance, pin)]
        self.inputs = collections.defaultdict(list)  # instance -> [(pin, net)]
        self.outputs = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[find(port)] = ("<port>", port)
            else:
                self.loads[find(port)].append(("<port>", port))
        for inst in module.instances:
            name = clean(inst.name)
            master = inst.master
            self.cells[name] = master
            pins = directions.get(master)
            if pins is None:
                fail(f"{path}: no LEF direction for master {master} of {name}")
            for pin, bits in inst.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    fail(f"{path}: master {master} has no pin {pin} ({name})")
                for index, bit in enumerate(bits):
                    if re.match(r"\d+'", bit):
                        continue
                    net = find(clean(bit))
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.drivers[net] = (name, pin_name)
                        self.outputs[name].append((pin_name, net))
                    else:
                        self.loads[net].append((name, pin_name))
                        self.inputs[name].append((pin_name, net))
        self.kind = {name: kind_of(master, macros) for name, master in self.cells.items()}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def named_unit(name, level):
    """Unit of a register, macro or named clock gate from its hierarchical name."""
    base = re.sub(r"\$.*$", "", name)
    if "." not in base:
        return "ports" if level == "cva_tile" else "top registers"
    return base.split(".")[0]


def register_group(name):
    """Register name with its bit indices and the synthesis suffix stripped."""
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", base)


def clock_network(design, clock_ports):
    """Instances of the clock network and the root port of each clock pin's net.

    From each clock port forward through logic cells (the tree's buffers and
    inverters) and through clock gates from CLK to GCLK. Register, macro and
    block pins end it."""
    tree = {}
    gates = {}
    root = {}
    for port in clock_ports:
        queue = [port]
        root[port] = port
        while queue:
            net = queue.pop()
            for inst, pin in design.loads.get(net, []):
                if inst == "<port>":
                    continue
                kind = design.kind[inst]
                if kind == "logic" and inst not in tree:
                    tree[inst] = port
                elif kind == "gate" and pin == "CLK" and inst not in gates:
                    gates[inst] = port
                else:
                    continue
                for _, out in design.outputs[inst]:
                    root[out] = port
                    queue.append(out)
    return tree, gates, root


def unit_shares(design, level, fixed_units):
    """Unit shares of every instance.

    Registers, macros and clock gates with hierarchical names take the unit
    of their name. Every other cell takes the mean of its load pins: a load
    on a register, macro or named gate counts for that one's unit, a load on
    another cell passes on that cell's own shares, and loads on output ports
    and block pins do not count. A cell whose loads give no unit takes the
    mean of its drivers in the same way."""
    shares = {}
    for inst, unit in fixed_units.items():
        shares[inst] = {unit: 1.0}

    def combine(parts):
        total = collections.Counter()
        count = 0
        for part in parts:
            if part:
                count += 1
                for unit, share in part.items():
                    total[unit] += share
        return {unit: share / count for unit, share in total.items()} if count else {}

    # fan-out, in reverse topological order by an explicit stack
    def followers(inst):
        found = []
        for _, net in design.outputs.get(inst, []):
            for load, _ in design.loads.get(net, []):
                if load != "<port>" and load not in shares and design.kind[load] in ("logic", "gate", "tie"):
                    found.append(load)
        return found

    def fan_out(inst):
        parts = []
        for _, net in design.outputs.get(inst, []):
            for load, _ in design.loads.get(net, []):
                if load == "<port>":
                    continue
                if load in shares:
                    parts.append(shares[load])
                elif design.kind[load] in ("logic", "gate", "tie"):
                    parts.append(forward.get(load) or {})
        return combine(parts)

    forward = {}
    open_cells = set()
    for start in design.cells:
        if start in shares or start in forward:
            continue
        stack = [(start, iter(followers(start)))]
        open_cells.add(start)
        while stack:
            inst, pending = stack[-1]
            for follower in pending:
                if follower not in forward and follower not in open_cells:
                    open_cells.add(follower)
                    stack.append((follower, iter(followers(follower))))
                    break
            else:
                stack.pop()
                open_cells.discard(inst)
                forward[inst] = fan_out(inst)
    # fan-in for cells whose loads give nothing
    backward = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def from_drivers(inst, seen):
        if inst in backward:
            return backward[inst]
        if inst in shares:
            return shares[inst]
        if forward.get(inst):
            return forward[inst]
        if inst in seen:
            return {}
        seen.add(inst)
        parts = []
        for _, net in design.inputs.get(inst, []):
            driver = design.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "<port>":
                parts.append({"ports" if level == "cva_tile" else "top ports": 1.0})
            elif design.kind[driver[0]] != "block":
                parts.append(from_drivers(driver[0], seen))
        backward[inst] = combine(parts)
        return backward[inst]

    result = {}
    for inst in design.cells:
        if inst in shares:
            result[inst] = shares[inst]
        elif forward.get(inst):
            result[inst] = forward[inst]
        else:
            result[inst] = from_drivers(inst, set()) or {"unattributed": 1.0}
    return result


# ---------------------------------------------------------------------------
# Bench data for the least SRAM traffic

def read_hex(path):
    with open(need(path)) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def tile_minimum(case_dir):
    """Least and expected macro clock edges of a tile case, from its vectors."""
    config = [int(word, 16) for word in read_hex(os.path.join(case_dir, "config.hex"))]
    rows, passes, strip = config[0], config[1], config[2]
    counts = collections.Counter()
    for p in range(passes):
        words = read_hex(os.path.join(case_dir, f"in_pass{p}.hex"))
        if len(words) != rows * TILE_COLS:
            fail(f"{case_dir}/in_pass{p}.hex: {len(words)} words, expected {rows * TILE_COLS}")
        bases = [[int(words[r * TILE_COLS + c][:2], 16) for c in range(TILE_COLS)] for r in range(rows)]
        for r in range(rows):
            # writes: every pair into the eight banks, and the row's base words
            counts["pair_writes"] += SLOTS * (TILE_COLS // 2)
            counts["base_writes"] += BASE_WORDS
            # base reads: each of the row's words from the banks of the rows present
            present = sum(1 for dr in (-1, 0, 1) if 0 <= r + dr < rows)
            counts["base_reads"] += BASE_WORDS * present
            for c in range(STRIP_COLS):
                centre = bases[r][c + 1]
                counts["pixels"] += 1
                for dr in (-1, 0, 1):
                    for dc in (-1, 0, 1):
                        row_out = not 0 <= r + dr < rows
                        frame_column = STRIP_COLS * strip - 1 + c + 1 + dc
                        column_out = not 0 <= frame_column < FRAME_COLS
                        delta = 0 if row_out else centre - bases[r + dr][c + 1 + dc]
                        far = abs(delta) > 8
                        hw_zero = row_out or far
                        zero = hw_zero or column_out
                        tokens = 6  # three depths x two slot groups
                        counts["tokens"] += tokens
                        banks = 0
                        for dd in (-1, 0, 1):
                            for group in (0, 1):
                                v = delta + dd + 4 * group
                                banks += max(0, min(SLOTS - 1, v + 3) - max(0, v) + 1)
                        if not hw_zero:
                            counts["hw_gather_tokens"] += tokens
                            counts["hw_gather_banks"] += banks
                        if zero:
                            continue
                        counts["needed_tokens"] += tokens
                        counts["needed_banks"] += banks
    counts["rows"] = rows * passes
    counts["passes"] = passes
    counts["layers_written"] = passes
    return counts


# ---------------------------------------------------------------------------
# Report

def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def table(headers, rows, align=None):
    widths = [max(len(str(headers[i])), *(len(str(row[i])) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(headers[i]).ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        cells = []
        for i, cell in enumerate(row):
            text = str(cell)
            numeric = re.fullmatch(r"[-+0-9.,%x ]*", text) is not None
            cells.append(text.rjust(widths[i]) if numeric and i > 0 else text.ljust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True, choices=["cva_tile", "cva_top"])
    parser.add_argument("--power", required=True, help="folder with instances.tsv")
    parser.add_argument("--activity", required=True, help="folder with activity.tcl")
    parser.add_argument("--limits", required=True, help="signoff/LEVEL.limits.toml")
    parser.add_argument("--report", help="the run's report.json (default: beside the power folder)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist (views/LEVEL.v)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block (the tile at the top)")
    parser.add_argument("--block-report", action="append", default=[],
                        help="MASTER=report.json of a block counted at its own run's power")
    parser.add_argument("--cases", default="tests/cases", help="the bench's case folder")
    parser.add_argument("--title", default=None)
    parser.add_argument("--out", help="write the report here as well as to stdout")
    parser.add_argument("--json", help="write the figures as JSON")
    args = parser.parse_args(argv)

    level = args.level
    power_dir = args.power.rstrip("/")
    report_path = args.report or os.path.join(os.path.dirname(power_dir), "report.json")
    with open(need(report_path)) as handle:
        report = json.load(handle)
    figures = dict(report.get("figures", report))
    flow_mode = "power_mw" not in figures and "liberty_mw" in figures
    for key in ("liberty_mw" if flow_mode else "power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{report_path}: no figure {key}")
    with open(need(args.limits), "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits}: no [power] macro_mw")

    table_rows = read_table(os.path.join(power_dir, "instances.tsv"))
    activity = read_activity(os.path.join(args.activity, "activity.tcl"))
    run_log = os.path.join(args.activity, "run.log")

    directions = read_lef_directions(kit_lefs(args.platform) + args.lef)
    design = Design(args.netlist, level, directions, set(macro_mw) | {"fakeram_256x64", "fakeram7_128x64"})

    # Every cell of the netlist needs its row and every powered row its cell.
    for inst in design.cells:
        if inst not in table_rows and design.kind[inst] != "physical":
            fail(f"{args.netlist}: instance {inst} has no row in the power table")
    for inst, (cell, *values) in table_rows.items():
        if inst not in design.cells and values[3] != 0.0:
            fail(f"power table: {inst} ({cell}) draws {values[3]:.6f} mW but is not in the netlist")
        if inst in design.cells and design.cells[inst] != cell:
            fail(f"power table: {inst} is {cell}, the netlist has {design.cells[inst]}")

    # Blocks counted at their own run's power
    block_mw = {}
    for item in args.block_report:
        master, _, path = item.partition("=")
        with open(need(path)) as handle:
            block_mw[master] = json.load(handle)["figures"]["power_mw"]

    clock_ports = [port for port, direction in design.ports.items()
                   if direction == "input" and port in ("clk", "hclk")]
    tree, gates, root = clock_network(design, clock_ports)

    # Classes
    def macro_role(name):
        if name.startswith("u_rowbuf."):
            return "row buffer"
        if name.startswith("u_kernel_store."):
            return "kernel store"
        if name.startswith("u_kernel."):
            return "kernel"
        return "other"

    fixed_units = {}
    for inst, kind in design.kind.items():
        if kind in ("register", "macro") or (kind == "gate" and "." in inst):
            fixed_units[inst] = named_unit(inst, level)
        elif kind == "block":
            fixed_units[inst] = inst
    shares = unit_shares(design, level, fixed_units)

    groups = collections.OrderedDict()
    order = ["fixed SRAM allowance"]
    if level == "cva_tile":
        order += ["SRAM Liberty: row buffer", "SRAM Liberty: kernel"]
    else:
        order += ["blocks at their own run", "SRAM Liberty: kernel store"]
    order += ["registers", "clock tree", "clock gates", "other logic"]
    for name in order:
        groups[name] = [0.0, 0.0, 0.0, 0.0, 0]
    units = collections.defaultdict(lambda: collections.Counter())

    def add(group, values, unit_share, count=1):
        entry = groups[group]
        for i in range(4):
            entry[i] += values[i]
        entry[4] += count
        for unit, share in unit_share.items():
            units[unit][group] += share * values[3]
            units[unit]["leakage"] += share * values[2]

    macro_count = collections.Counter()
    for inst, (cell, *values) in table_rows.items():
        kind = design.kind.get(inst, kind_of(cell, set(macro_mw)))
        if kind == "physical" and values[3] == 0.0:
            continue
        share = shares.get(inst, {"unattributed": 1.0})
        if kind == "macro":
            macro_count[cell] += 1
            add(f"SRAM Liberty: {macro_role(inst)}", values, share)
            fixed = macro_mw.get(cell)
            if fixed is None:
                fail(f"{args.limits}: no macro_mw for {cell}")
            add("fixed SRAM allowance", [0.0, 0.0, 0.0, fixed], share)
        elif kind == "block":
            if cell not in block_mw:
                fail(f"block {inst} ({cell}) needs --block-report {cell}=report.json")
            add("blocks at their own run", [0.0, 0.0, 0.0, block_mw[cell] + values[3]], share)
        elif kind == "register":
            add("registers", values, share)
        elif kind == "gate":
            add("clock gates", values, share)
        elif inst in tree:
            add("clock tree", values, share)
        else:
            add("other logic", values, share)

    total = [sum(entry[i] for entry in groups.values()) for i in range(4)]
    if flow_mode:
        # The flow's estimate states its Liberty part; the allowance and blocks are added here.
        table_liberty = sum(entry[3] for name, entry in groups.items()
                            if name not in ("fixed SRAM allowance", "blocks at their own run"))
        if abs(table_liberty - figures["liberty_mw"]) > TOLERANCE * figures["liberty_mw"]:
            fail(f"the table's Liberty power is {table_liberty:.4f} mW, the flow's report {figures['liberty_mw']:.4f} mW")
        figures["power_mw"] = figures["liberty_mw"] + groups["fixed SRAM allowance"][3] + \
            groups.get("blocks at their own run", [0, 0, 0, 0])[3]
    signoff_total = figures["power_mw"]
    if abs(total[3] - signoff_total) > TOLERANCE * signoff_total:
        fail(f"groups add up to {total[3]:.4f} mW, the run's power_mw is {signoff_total:.4f} mW "
             f"({100 * (total[3] / signoff_total - 1):+.3f}%, at most 0.1% allowed)")
    liberty = sum(entry[3] for name, entry in groups.items()
                  if name not in ("fixed SRAM allowance", "blocks at their own run"))
    for key, index in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2)):
        if key in figures:
            mine = sum(entry[index] for name, entry in groups.items() if name != "blocks at their own run")
            if abs(mine - figures[key]) > TOLERANCE * max(figures[key], 1e-3):
                fail(f"{key}: the table gives {mine:.4f} mW, the run {figures[key]:.4f} mW")

    # Run figures
    workload_s = figures["workload_ns"] * 1e-9
    root_density = {port: activity.get(port, (0.0, 0.0))[0] for port in clock_ports}
    for port, density in root_density.items():
        if density <= 0:
            fail(f"activity: clock port {port} does not toggle")
    core_clock = "clk"
    cycles = root_density[core_clock] / 2 * workload_s
    pixels = None
    case_name = None
    if os.path.isfile(run_log):
        with open(run_log) as handle:
            text = handle.read()
        checked = [int(n) for n in re.findall(r"(\d+) results checked", text)]
        pixels = sum(checked) if checked else None
        found = re.search(r"case (\w+):", text)
        case_name = found.group(1) if found else None
    if not pixels:
        fail(f"{run_log}: no 'results checked' line, so the pixel count is unknown")

    def density(pin):
        value = activity.get(pin)
        if value is None:
            fail(f"activity: no entry for {pin}")
        return value

    # Register groups
    reg_groups = collections.OrderedDict()
    for inst in sorted(design.cells):
        if design.kind[inst] != "register":
            continue
        name = register_group(inst)
        entry = reg_groups.setdefault(name, {"count": 0, "power": 0.0, "clock": 0.0, "q": 0.0, "f": 0.0})
        entry["count"] += 1
        entry["power"] += table_rows[inst][4]
        clock_density = density(f"{inst}.CLK")[0]
        clock_net = next((net for pin, net in design.inputs[inst] if pin == "CLK"), None)
        port = root.get(clock_net, core_clock)
        entry["clock"] += clock_density / root_density[port]
        outs = [pin for pin, _ in design.outputs[inst]]
        q_pin = "QN" if "QN" in outs else ("Q" if "Q" in outs else None)
        entry["q"] += density(f"{inst}.{q_pin}")[0] / (root_density[port] / 2) if q_pin else 0.0

    # SRAM edges
    sram = collections.OrderedDict()
    for inst, cell in sorted(design.cells.items()):
        if design.kind[inst] != "macro":
            continue
        role = macro_role(inst)
        entry = sram.setdefault(role, {"macros": 0, "edges": 0.0, "writes": 0.0})
        entry["macros"] += 1
        entry["edges"] += density(f"{inst}.clk")[0] / 2 * workload_s
        entry["writes"] += density(f"{inst}.we_in")[1] * cycles

    minimum = None
    passes = None
    if os.path.isfile(run_log):
        found = re.search(r"H=(\d+) P=(\d+)", text)
        passes = int(found.group(2)) if found else None
    if level == "cva_top" and "kernel store" in sram:
        if passes is None:
            fail(f"{run_log}: no 'H=.. P=..' line, so the pass count is unknown")
        ks = sram["kernel store"]
        rows = [["kernel store: broadcast reads", f"{(ks['edges'] - ks['writes']) / pixels:.4f}",
                 f"{KERN_WORDS * passes / pixels:.4f}", f"54 words of the layer for each of the {passes} passes"],
                ["kernel store: host writes", f"{ks['writes'] / pixels:.4f}", f"{KERN_WORDS * passes / pixels:.4f}",
                 "the 54 words of each layer used"]]
        out_minimum = table(["edges a pixel", "measured", "least", "how"], rows)
    if level == "cva_tile" and case_name:
        minimum = tile_minimum(os.path.join(args.cases, case_name))
        if minimum["pixels"] != pixels:
            fail(f"the case gives {minimum['pixels']} output pixels, the run checked {pixels}")

    # -----------------------------------------------------------------------
    out = []
    title = args.title or f"Power breakdown of {level}"
    out.append(heading(title, "-"))
    out.append(f"Power table {power_dir}/instances.tsv, activity {args.activity}/activity.tcl, "
               f"netlist {args.netlist}, figures {report_path}.\n")
    out.append(f"Total {total[3]:.3f} mW against the run's {'Liberty part plus allowances' if flow_mode else 'power_mw'} {signoff_total:.3f} mW "
               f"({100 * (total[3] / signoff_total - 1):+.4f}%); Liberty part {liberty:.3f} mW. "
               f"Workload {figures['workload_ns']:.2f} ns, {cycles:.0f} cycles of clk, "
               f"{pixels} output pixels ({cycles / pixels:.2f} cycles a pixel).\n")

    out.append(heading("By group", "~"))
    rows = []
    for name, entry in groups.items():
        rows.append([name, entry[4], fmt(entry[0]), fmt(entry[1]), fmt(entry[2]), fmt(entry[3]),
                     f"{100 * entry[3] / total[3]:.1f}"])
    rows.append(["total", sum(e[4] for e in groups.values()), fmt(total[0]), fmt(total[1]), fmt(total[2]),
                 fmt(total[3]), "100.0"])
    out.append(table(["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows))
    out.append("")
    out.append("The fixed allowance is [power] macro_mw of the limits file for each macro "
               f"({', '.join(f'{n} x {m} at {macro_mw[m]} mW' for m, n in sorted(macro_count.items()))}). "
               "The clock tree is every cell reached from a clock port through buffers and inverters, "
               "clock gates are the ICG cells (inferred gates and the SRAM gates); registers are the flops.\n")

    out.append(heading("By unit", "~"))
    unit_order = TILE_UNITS if level == "cva_tile" else []
    names = [u for u in unit_order if u in units] + sorted(u for u in units if u not in unit_order)
    columns = [g for g in groups if any(units[u][g] for u in names)]
    rows = []
    for unit in names:
        values = units[unit]
        total_unit = sum(values[g] for g in columns)
        rows.append([unit] + [fmt(values[g]) for g in columns] + [fmt(values["leakage"]), fmt(total_unit)])
    rows.append(["total"] + [fmt(groups[g][3]) for g in columns] + [fmt(total[2]), fmt(total[3])])
    short = {"fixed SRAM allowance": "fixed", "SRAM Liberty: row buffer": "SRAM rowbuf",
             "SRAM Liberty: kernel": "SRAM kernel", "SRAM Liberty: kernel store": "SRAM kstore",
             "blocks at their own run": "tiles", "registers": "registers", "clock tree": "clk tree",
             "clock gates": "clk gates", "other logic": "logic"}
    out.append(table(["unit (mW)"] + [short[g] for g in columns] + ["of it leakage", "total"], rows))
    out.append("")
    out.append("Registers, macros and named SRAM clock gates take the unit in their name (registers without "
               "a hierarchical name are the level's " + ("port registers" if level == "cva_tile" else "own registers")
               + "). Every other cell, logic, buffers of the clock tree and generated clock gates, is split "
               "over units in the shares of its loads: each load pin counts equally, a load on a register, macro "
               "or named gate counts for that unit, a load on a block's pin counts for that block instance, a load "
               "on another cell passes on that cell's shares, and loads on output ports are left out. A cell whose loads give no unit takes the "
               "shares of its drivers the same way (input ports count as "
               + ("ports" if level == "cva_tile" else "top ports") + ").\n")

    out.append(heading("Register groups", "~"))
    rows = []
    for name, entry in sorted(reg_groups.items(), key=lambda item: -item[1]["power"]):
        rows.append([name, entry["count"], fmt(entry["power"], 4),
                     f"{100 * (1 - entry['clock'] / entry['count']):.1f}",
                     f"{entry['q'] / entry['count']:.4f}"])
    out.append(table(["register group", "count", "mW", "clock gated %", "Q toggles a cycle"], rows))
    out.append("")
    out.append("Clock gated % is 1 - (toggle density at the registers' CLK pins / that of their root clock port), "
               "averaged over the group; Q toggles a cycle is the output's toggle density over the root clock's "
               "frequency, averaged over the group.\n")

    out.append(heading("SRAM clock edges per output pixel", "~"))
    rows = []
    for role, entry in sram.items():
        rows.append([role, entry["macros"], f"{entry['edges']:.0f}", f"{entry['edges'] / pixels:.2f}",
                     f"{entry['writes'] / pixels:.2f}", f"{(entry['edges'] - entry['writes']) / pixels:.2f}"])
    out.append(table(["macro role", "macros", "edges in the run", "edges a pixel", "of them writes",
                      "of them reads"], rows))
    out.append("")
    out.append(f"Edges are the rising edges at the macros' clk pins (toggle density / 2 x {figures['workload_ns']:.2f} ns); "
               "writes are the cycles with we_in high (its duty x the run's cycles). Output pixels: "
               + (f"{pixels}, the sum of the bench's 'results checked' lines in {run_log}"
                  + (f" (case {case_name})" if case_name else "") + ".\n"))
    if level == "cva_top" and "kernel store" in sram:
        out.append(out_minimum)
        out.append("")
    result = {"level": level, "total_mw": total[3], "signoff_power_mw": signoff_total, "liberty_mw": liberty,
              "groups": {name: dict(zip(["internal", "switching", "leakage", "total", "count"], entry))
                         for name, entry in groups.items()},
              "units": {unit: dict(values) for unit, values in units.items()},
              "pixels": pixels, "cycles": cycles,
              "sram": sram}
    if minimum:
        px = minimum["pixels"]
        rb = sram.get("row buffer", {"edges": 0, "writes": 0})
        kn = sram.get("kernel", {"edges": 0, "writes": 0})
        rb_reads = rb["edges"] - rb["writes"]
        kn_reads = kn["edges"] - kn["writes"]
        hw_gather = minimum["hw_gather_banks"]
        base_reads_hw = rb_reads - hw_gather
        layer_writes = KERN_WORDS * minimum["layers_written"]
        rows = [
            ["row buffer: pixel pair writes", "", f"{minimum['pair_writes'] / px:.2f}", "8 banks x 161 pairs a row"],
            ["row buffer: base word writes", "", f"{minimum['base_writes'] / px:.2f}", "41 words a row"],
            ["row buffer: writes, measured", f"{rb['writes'] / px:.2f}",
             f"{(minimum['pair_writes'] + minimum['base_writes']) / px:.2f}", "we_in duty"],
            ["row buffer: gather reads", f"{hw_gather / px:.2f}", f"{minimum['needed_banks'] / px:.2f}",
             "measured reads less base reads; least: banks v..v+3 in 0..7 of non-zero tokens"],
            ["row buffer: base reads", f"{base_reads_hw / px:.2f}", f"{minimum['base_reads'] / px:.2f}",
             "41 words a row from the banks of the rows present"],
            ["row buffer: all", f"{rb['edges'] / px:.2f}",
             f"{(minimum['pair_writes'] + minimum['base_writes'] + minimum['needed_banks'] + minimum['base_reads']) / px:.2f}", ""],
            ["kernel: current-layer reads", f"{kn_reads / px:.2f}", f"{minimum['needed_tokens'] / px:.2f}",
             "one word a token whose neighbour is not zero"],
            ["kernel: next-layer writes", f"{kn['writes'] / px:.2f}", f"{layer_writes / px:.3f}",
             f"54 words for each of the {minimum['layers_written']} layers"],
            ["kernel: all", f"{kn['edges'] / px:.2f}", f"{(minimum['needed_tokens'] + layer_writes) / px:.2f}", ""],
        ]
        out.append(table(["edges a pixel", "measured", "least", "how"], rows))
        out.append("")
        tokens_px = minimum["tokens"] / px
        out.append(
            f"The least is computed from the case's own vectors ({args.cases}/{case_name}): per output pixel "
            f"{tokens_px:.0f} tokens, of which {minimum['hw_gather_tokens'] / px:.2f} have a neighbour that the "
            f"tile does not mark zero (rows outside the pass, bases more than 8 apart) and "
            f"{minimum['needed_tokens'] / px:.2f} a neighbour that the data flow needs (also not outside the "
            f"frame's columns, which the tile reads as zero words). A needed token with slot offset "
            f"v = base difference + depth offset + 4 x group needs banks v..v+3 within 0..7 of the neighbour's "
            f"macro. The tile reads those banks for each token it does not mark zero: "
            f"{minimum['hw_gather_banks'] / px:.2f} gather edges a pixel. It reads one kernel word for every issued "
            f"token whose next tap has a neighbour it does not mark zero, both words of each pixel's first tap, and "
            f"two at the start of each pass. Base reads are the measured reads less that gather count.\n")
        result["minimum"] = dict(minimum)

    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1, default=float)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
