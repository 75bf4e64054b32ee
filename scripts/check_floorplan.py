#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of its settings."""

import argparse
import glob
import os
import re
import sys

FAILURES = []


def fail(message):
    FAILURES.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


# Settings
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set (\w+) (\{.*\}|\S+)", line)
            if not match:
                raise SystemExit(f"{path}:{number}: cannot read '{line}'")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


# LEF: sizes, classes and pin directions
def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# DEF
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [],
              "tracks": {}, "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for axis, start, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text):
        design["tracks"][(layer, axis)] = (int(start), int(step))
    for x, y, count, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step_x)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    for item in section("COMPONENTS"):
        if not item.startswith("-"):
            continue
        words = item.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if match:
            status, x, y, orient = match.groups()
            design["components"][words[1]] = (words[2], status, int(x), int(y), orient)
        else:
            design["components"][words[1]] = (words[2], "UNPLACED", 0, 0, "N")
    for item in section("PINS"):
        if not item.startswith("-"):
            continue
        words = item.split()
        name = words[1]
        pins = []
        for layer, x1, y1, x2, y2, x, y, orient in re.findall(
                r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                item):
            pins.append((layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)))
        use = re.search(r"\+ USE (\w+)", item)
        design["pins"][name] = {"shapes": pins, "use": use.group(1) if use else "SIGNAL"}
    for item in section("NETS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        terminals = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
        design["nets"][name] = ([t for t in terminals if not t[0].lstrip("-").isdigit()], layers)
    for item in section("BLOCKAGES"):
        match = re.search(r"LAYER (\w+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            design["blockages"].append((match.group(1), *[int(v) for v in match.groups()[1:]]))
    for item in section("SPECIALNETS"):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
            design["special"].append((layer, int(width), int(x1), int(y1),
                                      int(x1) if x2 == "*" else int(x2), int(y1) if y2 == "*" else int(y2)))
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+) \d+", item):
            design["special"].append((layer, 0, 0, 0, 0, 0))
    return design


def box(design, macros, name):
    master, _, x, y, orient = design["components"][name]
    width, height = (round(v * design["units"]) for v in macros[master]["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def strip(name):
    return name.replace("\\", "")


# Utilization and outline
def check_utilization(design, macros, settings, stage):
    units = design["units"]
    cells = blocks = 0.0
    for name, (master, *_rest) in design["components"].items():
        width, height = macros[master]["size"]
        if macros[master]["class"] == "BLOCK":
            blocks += width * height
        elif macros[master]["class"] == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += width * height
    low_x = min(r[0] for r in design["rows"])
    high_x = max(r[2] for r in design["rows"])
    low_y = min(r[1] for r in design["rows"])
    high_y = max(r[1] for r in design["rows"]) + round(float(settings["row_height"]) * units)
    core = (high_x - low_x) * (high_y - low_y) / units ** 2
    utilization = (cells + blocks) / core
    note(f"{stage}: cells {cells:.1f} um2, macros {blocks:.1f} um2, core {core:.1f} um2, "
         f"utilization {100 * utilization:.1f}%")
    return cells, blocks, utilization


def check_outline(design, settings):
    units = design["units"]
    width = (design["die"][2] - design["die"][0]) / units
    height = (design["die"][3] - design["die"][1]) / units
    note(f"outline {width:.3f} x {height:.3f} um")
    given = (float(settings["tile_width"]), float(settings["tile_height"]))
    if abs(width - given[0]) > 1e-6 or abs(height - given[1]) > 1e-6:
        fail(f"outline {width} x {height} um is not the given {given[0]} x {given[1]} um")


# Drop-in: outline, pins and pin order of a released layout
def edge_order(design):
    die = design["die"]
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for _layer, x1, y1, x2, y2 in pin["shapes"]:
            if y2 == die[3] or y1 == die[1]:
                edge, position = ("top" if y2 == die[3] else "bottom"), x1
            else:
                edge, position = ("right" if x2 == die[2] else "left"), y1
            edges.setdefault(edge, []).append((position, name))
    return {edge: [name for _position, name in sorted(items)] for edge, items in edges.items()}


def check_reference(design, reference):
    if design["die"] != reference["die"] or design["units"] != reference["units"]:
        fail(f"outline {design['die']} differs from the reference's {reference['die']}")
    names, reference_names = set(design["pins"]), set(reference["pins"])
    for name in sorted(reference_names - names)[:5]:
        fail(f"pin {name} of the reference is missing")
    for name in sorted(names - reference_names)[:5]:
        fail(f"pin {name} is not in the reference")
    moved = [n for n in sorted(names & reference_names)
             if sorted(design["pins"][n]["shapes"]) != sorted(reference["pins"][n]["shapes"])]
    for name in moved[:5]:
        fail(f"pin {name} is {design['pins'][name]['shapes'][:1]}, the reference has "
             f"{reference['pins'][name]['shapes'][:1]}")
    order, reference_order = edge_order(design), edge_order(reference)
    for edge in sorted(set(order) | set(reference_order)):
        if order.get(edge) != reference_order.get(edge):
            fail(f"pin order on the {edge} edge differs from the reference")
    note(f"reference: {len(reference_names)} pins, {len(moved)} moved, "
         f"{sum(len(v) for v in order.values())} signal pins in order on {len(order)} edges")


# Macros
def check_macros(design, macros, settings):
    units = design["units"]
    die = design["die"]
    halo = round(float(settings["macro_halo"]) * units)
    row_buffers = [n for n, c in design["components"].items() if c[0] == settings["row_buffer_master"]]
    kernels = [n for n, c in design["components"].items() if c[0] == settings["kernel_master"]]
    if len(row_buffers) != int(settings["banks"]) * int(settings["macros_per_bank"]) or len(kernels) != 2:
        fail(f"{len(row_buffers)} row-buffer and {len(kernels)} kernel macros")
        return
    middle = (die[1] + die[3]) / 2
    # Rows are told apart by the macros' centres, since the near row may start
    # right at the middle of a small tile.
    def centre_y(name):
        b = box(design, macros, name)
        return (b[1] + b[3]) / 2
    near = [n for n in row_buffers if centre_y(n) > middle]
    far = [n for n in row_buffers if centre_y(n) <= middle]
    for row, names, allowed in (("near", near, ("N", "FN")), ("far", far, ("FS", "S"))):
        if len(names) != len(row_buffers) // 2:
            fail(f"{row} row holds {len(names)} macros")
        names = sorted(names, key=lambda n: box(design, macros, n)[0])
        for index, name in enumerate(names):
            orient = design["components"][name][4]
            if orient not in allowed:
                fail(f"{strip(name)} in the {row} row is {orient}, not one of {'/'.join(allowed)}")
                continue
            east = orient in ("FN", "S")
            other = index + 1 if east else index - 1
            partner = names[other] if 0 <= other < len(names) else None
            if partner is None or (design["components"][partner][4] in ("FN", "S")) == east:
                fail(f"{strip(name)} has no macro facing its pin edge")
                continue
            gap = (box(design, macros, partner)[0] - box(design, macros, name)[2] if east
                   else box(design, macros, name)[0] - box(design, macros, partner)[2])
            if gap < 2 * halo:
                fail(f"pin channel of {strip(name)} is {gap / units} um wide")
    if not near:
        return
    near_top = max(box(design, macros, n)[3] for n in near)
    for name in kernels:
        if box(design, macros, name)[1] < near_top:
            fail(f"kernel macro {strip(name)} is not in the interface band")

    blocks = row_buffers + kernels
    for name in blocks:
        x1, y1, x2, y2 = box(design, macros, name)
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            fail(f"{strip(name)} is outside the die")
        for other in blocks:
            a = box(design, macros, other)
            if other != name and a[0] < x2 and x1 < a[2] and a[1] < y2 and y1 < a[3]:
                fail(f"{strip(name)} overlaps {strip(other)}")
    check_keepouts(design, macros, blocks, halo)


def check_keepouts(design, macros, blocks, halo):
    zones = [box(design, macros, n) for n in blocks]
    intruders = 0
    for name, (master, *_rest) in design["components"].items():
        if macros[master]["class"] != "CORE":
            continue
        x1, y1, x2, y2 = box(design, macros, name)
        for zx1, zy1, zx2, zy2 in zones:
            if x1 < zx2 + halo and zx1 - halo < x2 and y1 < zy2 + halo and zy1 - halo < y2:
                intruders += 1
                if intruders <= 5:
                    fail(f"{strip(name)} lies within {halo / design['units']} um of a macro")
    note(f"macro keep-outs: {intruders} cells inside")


# Pins
def check_tile_pins(design, settings):
    die = design["die"]
    index = {"left": 0, "bottom": 1, "right": 2, "top": 3}[settings["pin_edge"]]
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, *shape in pin["shapes"]:
            if layer != settings["pin_layer"]:
                fail(f"pin {name} is on {layer}")
            if shape[index] != die[index]:
                fail(f"pin {name} is not on the {settings['pin_edge']} edge")
    pitch = round(float(settings["supply_pin_pitch"]) * design["units"])
    for net in ("VDD", "VSS"):
        shapes = design["pins"].get(net, {"shapes": []})["shapes"]
        if not shapes or any(s[0] != settings["reserved_layer"] for s in shapes):
            fail(f"supply pins of {net} are missing or not on {settings['reserved_layer']}")
            continue
        rows = {}
        for layer, x1, y1, x2, y2 in shapes:
            rows.setdefault(y1, []).append((x1 + x2) // 2)
        widest = max(max(b - a for a, b in zip(sorted(xs), sorted(xs)[1:])) for xs in rows.values())
        if widest > pitch or widest > 10 * design["units"]:
            fail(f"supply pins of {net} are up to {widest / design['units']} um apart")
        note(f"{net}: {len(shapes)} pins on {len(rows)} straps, at most {widest / design['units']} um apart")


def check_top_pins(design, settings, spine, channel):
    windows = {"spine": (1, spine), "channel": (0, channel)}
    die = design["die"]
    for rule in tcl_list(settings["pin_sides"]):
        pattern, edge, layer, window = rule.split()
        axis, (low, high) = windows[window]
        index = {"left": 0, "bottom": 1, "right": 2, "top": 3}[edge]
        names = [n for n in design["pins"] if re.fullmatch(pattern.replace("*", ".*"), n)]
        if not names:
            fail(f"no pin matches {pattern}")
        for name in names:
            for shape_layer, *shape in design["pins"][name]["shapes"]:
                if shape_layer != layer:
                    fail(f"pin {name} is on {shape_layer}, not {layer}")
                if shape[index] != die[index]:
                    fail(f"pin {name} is not on the {edge} edge")
                if shape[axis] < low or shape[axis + 2] > high:
                    fail(f"pin {name} is not at the {window}")


# Reserved tracks
def check_reserved(design, settings):
    layer = settings["reserved_layer"]
    start, pitch = design["tracks"][(layer, "Y")]
    stride = int(settings["reserved_stride"])
    blocked = {(b[2] + b[4]) // 2 for b in design["blockages"] if b[0] == layer and b[1] <= design["die"][0]
               and b[3] >= design["die"][2]}
    reserved = range(start, design["die"][3], stride * pitch)
    missing = [y for y in reserved if y not in blocked]
    if missing:
        fail(f"{len(missing)} reserved {layer} tracks have no routing blockage, first at {missing[0]}")
    half = pitch // 2
    for shape_layer, width, x1, y1, x2, y2 in design["special"]:
        if shape_layer != layer or width == 0:
            continue
        low, high = min(y1, y2) - width // 2, max(y1, y2) + width // 2
        first = (low - start + half) // (stride * pitch)
        for k in range(max(first - 1, 0), first + 2):
            track = start + k * stride * pitch
            if low < track + half and track - half < high:
                fail(f"supply strap on {layer} at y {y1} covers reserved track {track}")
    note(f"reserved {layer} tracks: {len(reserved)}, {len(reserved) - len(missing)} blocked")


# Copies of the tile at the top
def check_copies(design, macros, settings):
    units = design["units"]
    placements = dict(zip(*[iter(tcl_list(settings["tile_orientations"]))] * 2))
    orient_names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    m6_start, m6_pitch = design["tracks"][("M6", "Y")]
    m5_start, m5_pitch = design["tracks"][("M5", "X")]
    boxes = {}
    for name, orient in placements.items():
        if name not in design["components"]:
            fail(f"no tile copy {name}")
            return None
        master, _, x, y, actual = design["components"][name]
        if actual != orient_names[orient]:
            fail(f"{name} is {actual}, not {orient}")
        width, height = (round(v * units) for v in macros[master]["size"])
        boxes[name] = box(design, macros, name)
        # A track of the tile's own grid, seen through the copy's orientation
        local_y = m6_start
        local_x = m5_start
        top_y = y + (height - local_y if orient in ("MX", "R180") else local_y)
        top_x = x + (width - local_x if orient in ("MY", "R180") else local_x)
        if (top_y - m6_start) % m6_pitch:
            fail(f"{name}: M6 tracks are {(top_y - m6_start) % m6_pitch} off the top's grid")
        if (top_x - m5_start) % m5_pitch:
            fail(f"{name}: M5 pins are {(top_x - m5_start) % m5_pitch} off the top's grid")
    west = [b for b in boxes.values() if b[0] == design["die"][0]]
    east = [b for b in boxes.values() if b[2] == design["die"][2]]
    south = [b for b in boxes.values() if b[1] == design["die"][1]]
    north = [b for b in boxes.values() if b[3] == design["die"][3]]
    if len(west) != 2 or len(east) != 2 or len(south) != 2 or len(north) != 2:
        fail("the four tiles do not fill the corners of the die")
        return None
    channel = (max(b[2] for b in west), min(b[0] for b in east))
    spine = (max(b[3] for b in south), min(b[1] for b in north))
    width = (channel[1] - channel[0]) / units
    note(f"channel {width:.3f} um, spine {(spine[1] - spine[0]) / units:.3f} um")
    if width > float(settings["max_channel"]):
        fail(f"channel of {width} um is wider than {settings['max_channel']} um")
    return spine, channel


# Scan chains
def check_chains(design, macros, settings):
    pin_net = {}
    for net, (terminals, _layers) in design["nets"].items():
        for component, pin in terminals:
            pin_net[(component, pin)] = net
    direction = {}
    for name, (master, *_rest) in design["components"].items():
        direction[name] = macros[master]["pins"]

    def driver(net):
        for component, pin in design["nets"][net][0]:
            if component == "PIN":
                return ("PIN", pin)
            if direction[component].get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = [p for p in ("CLK", "A") if (source[0], p) in pin_net]
            if not inputs:
                return None
            net = pin_net[(source[0], inputs[0])]
        return None

    first_stage = settings["sync_first_stage"]
    second_stage = settings["sync_second_stage"]
    limit = int(settings["scan_chain_limit"])
    expected = []
    for clock, count in zip(*[iter(settings["scan_domains"].split())] * 2):
        expected += [clock] * int(count)
    # Spare flops carry no function, so they stay off the chains.
    scan_flops = {n for n, c in design["components"].items()
                  if c[0].startswith("SDF") and not strip(n).startswith("spare_")}

    # The next scan input or the chain's port behind a net, through repair buffers
    def follow(net, port):
        nets = [net]
        for _ in range(16):
            found = [(c, p) for n in nets for c, p in design["nets"][n][0]
                     if (c, p) == ("PIN", port) or (p == "SI" and c in scan_flops)]
            if found:
                return found
            # The chain's end passes the AND gate that holds its scan output
            # low in functional mode.
            nets = [pin_net[(c, "Y")] for n in nets for c, p in design["nets"][n][0]
                    if p == "A" and (re.match(r"(BUF|INV|HB)", design["components"].get(c, ("",))[0])
                                     or strip(c).startswith("scan_out_gate_"))
                    and (c, "Y") in pin_net]
            if not nets:
                return []
        return []

    seen = set()
    for chain, clock in enumerate(expected):
        port = f"scan_out[{chain}]"
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        reached = False
        while net is not None:
            found = follow(net, port)
            if ("PIN", port) in found:
                reached = True
                break
            if len(found) != 1:
                fail(f"chain {chain} breaks after {len(flops)} flops")
                break
            flops.append(found[0][0])
            net = pin_net.get((found[0][0], "QN"))
        if not reached:
            fail(f"chain {chain} does not reach {port}")
        clocks = {clock_of(f) for f in flops}
        note(f"chain {chain}: {len(flops)} flops on {', '.join(sorted(str(c) for c in clocks))}")
        if clocks != {clock}:
            fail(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {clock} alone")
        if len(flops) > limit:
            fail(f"chain {chain} has {len(flops)} flops, over {limit}")
        if flops and first_stage in flops[-1]:
            fail(f"chain {chain} ends on synchronizer stage {strip(flops[-1])}")
        for index, flop in enumerate(flops):
            if first_stage in flop and (index + 1 == len(flops) or flops[index + 1] != flop.replace(
                    first_stage, second_stage)):
                fail(f"chain {chain}: {strip(flop)} is not followed by its own second stage")
        seen.update(flops)
    # A tile's chains go straight from the top's ports to its own, through
    # repair buffers only, after the top's chains
    def buffered(net, forward):
        nets, found = [net], set()
        while nets:
            net = nets.pop()
            found.add(net)
            for component, pin in design["nets"][net][0]:
                if re.match(r"(BUF|INV|HB)", design["components"].get(component, ("",))[0]) and \
                        pin == ("A" if forward else "Y"):
                    following = pin_net.get((component, "Y" if forward else "A"))
                    if following and following not in found:
                        nets.append(following)
        return {t for n in found for t in design["nets"][n][0]}

    tiles = sorted(dict(zip(*[iter(tcl_list(settings.get("tile_orientations", "")))] * 2)))
    for index, tile in enumerate(tiles):
        for bit in range(int(settings.get("tile_chains", 0))):
            port = len(expected) + index * int(settings["tile_chains"]) + bit
            for direction in ("in", "out"):
                net = pin_net.get(("PIN", f"scan_{direction}[{port}]"))
                if net is None or (tile, f"scan_{direction}[{bit}]") not in buffered(net, direction == "in"):
                    fail(f"scan_{direction}[{port}] does not reach {tile}/scan_{direction}[{bit}]")
    unchained = scan_flops - seen
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {strip(sorted(unchained)[0])}")
    plain = [n for n, c in design["components"].items() if re.match(r"DFF[HL]Q", c[0])]
    if plain:
        fail(f"{len(plain)} flops have no scan, such as {strip(plain[0])}")


# Routing layers
def check_layers(design, settings):
    low, high = (layer_index(v) for v in settings["signal_layers"].split("-"))
    for net, (_terminals, layers) in design["nets"].items():
        outside = [layer for layer in layers if not low <= layer_index(layer) <= high]
        if outside:
            fail(f"net {net} is routed on {', '.join(sorted(outside))}")
    supply = max((layer_index(s[0]) for s in design["special"]), default=0)
    if supply > layer_index(settings["top_supply_layer"]):
        fail(f"supply wires reach M{supply}, above {settings['top_supply_layer']}")


def check_pin_table(design, path):
    units = design["units"]
    table = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\w+) -location \{(\S+) (\S+)\} "
                             r"-pin_size \{(\S+) (\S+)\}", line)
            if match:
                name, layer, *numbers = match.groups()
                table[name] = (layer, *(round(float(v) * units) for v in numbers))
    if not table:
        fail(f"no pins in {path}")
        return
    signal = {n for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    for name in sorted(signal ^ set(table))[:5]:
        fail(f"pin {name} is in only one of the layout and {path}")
    moved = 0
    for name in sorted(signal & set(table)):
        layer, x, y, width, height = table[name]
        shapes = design["pins"][name]["shapes"]
        expected = (layer, x - width // 2, y - height // 2, x + width // 2, y + height // 2)
        if len(shapes) != 1 or shapes[0] != expected:
            moved += 1
            if moved <= 5:
                fail(f"pin {name} is {shapes[:1]}, the pin table has {[expected]}")
    note(f"pin table: {len(table)} pins, {moved} moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block placed in the level")
    parser.add_argument("--reference", help="DEF of the released layout whose outline and pins are kept")
    parser.add_argument("--pin-table", help="place_pin commands that the pins must follow")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_128x64.lef"] + arguments.lef
    for path in lefs + [arguments.placed, arguments.settings] + (
            [arguments.floorplan] if arguments.floorplan else []) + (
            [arguments.reference] if arguments.reference else []) + (
            [arguments.pin_table] if arguments.pin_table else []):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL missing {path}")
    macros = read_lefs(lefs)
    settings = read_settings(arguments.settings)
    placed = read_def(arguments.placed)
    unknown = {c[0] for c in placed["components"].values()} - set(macros)
    if unknown:
        raise SystemExit(f"FAIL no LEF for {', '.join(sorted(unknown))}")

    print(f"check_floorplan {arguments.level}: {arguments.placed}")
    if arguments.floorplan:
        start = read_def(arguments.floorplan)
        cells, blocks, utilization = check_utilization(start, macros, settings, "floorplan")
        if "start_utilization" in settings and utilization > float(settings["start_utilization"]) + 1e-3:
            fail(f"starting utilization {100 * utilization:.1f}% is over "
                 f"{100 * float(settings['start_utilization']):.0f}%")
        if "tile_width" in settings:
            check_outline(start, settings)
    unplaced = [n for n, c in placed["components"].items() if c[1] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} cells are not placed, such as {strip(unplaced[0])}")
    _cells, _blocks, utilization = check_utilization(placed, macros, settings, "placed")
    if utilization > float(settings["max_place_utilization"]):
        fail(f"placed utilization {100 * utilization:.1f}% is over "
             f"{100 * float(settings['max_place_utilization']):.0f}%")

    if "row_buffer_master" in settings:
        check_macros(placed, macros, settings)
        check_tile_pins(placed, settings)
        check_reserved(placed, settings)
    if "tile_orientations" in settings:
        windows = check_copies(placed, macros, settings)
        if windows:
            check_top_pins(placed, settings, *windows)
        blocks = [n for n, c in placed["components"].items() if macros[c[0]]["class"] == "BLOCK"]
        check_keepouts(placed, macros, blocks, round(float(settings["macro_halo"]) * placed["units"]))
    check_chains(placed, macros, settings)
    check_layers(placed, settings)
    if arguments.pin_table:
        check_pin_table(placed, arguments.pin_table)
    if arguments.reference:
        check_reference(placed, read_def(arguments.reference))

    print(f"check_floorplan {arguments.level}: {'FAIL' if FAILURES else 'PASS'} ({len(FAILURES)} failures)")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
