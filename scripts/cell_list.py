#!/usr/bin/env python3
"""Approved ASAP7 masters, derived from the kit's Liberty and LEF files."""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS_DIR = ROOT / "cells"
MACROS = ("fakeram_256x64", "fakeram7_128x64")

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<suffix>R|L|SL|SRAM)$")
SIZE = re.compile(r"x(?P<whole>\d*)(?:p\d+)?[A-Za-z]*$")
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")

RULES = {
    "below_unit_drive": "drive below x1 (an xp size)",
    "logic_over_four_inputs": "combinational cell with more than four inputs",
    "slvt_sequential": "SLVT flip-flop, latch or clock gate",
}

# Liberty scanning
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(
    r'(?P<open>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|\b(?P<key>direction|clock_gating_integrated_cell)\s*:\s*"?(?P<value>[\w.+-]+)')
SEQUENTIAL_GROUPS = {"ff": "flip-flop", "ff_bank": "flip-flop",
                     "latch": "latch", "latch_bank": "latch",
                     "statetable": "state table"}


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def liberty_files(platform):
    files = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*.lib*"))
    if not files:
        raise SystemExit(f"cell_list: no ASAP7 Liberty files under {platform}/lib/NLDM")
    return files


def lef_files(platform):
    files = sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))
    if not files:
        raise SystemExit(f"cell_list: no ASAP7 cell LEF files under {platform}/lef")
    return files


def flavour_of(path):
    match = re.search(r"_(RVT|LVT|SLVT|SRAM)_", path.name)
    if not match:
        raise SystemExit(f"cell_list: no threshold flavour in the file name {path.name}")
    return match.group(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return COMMENT.sub(" ", handle.read())


def scan_liberty(path):
    """Cells of one Liberty file: {name: (kind, inputs, outputs)}."""
    text = read_text(path)
    cells = {}
    stack = []
    cell = None
    pin_direction = []
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("open")
            args = match.group("args").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"name": args, "kind": "logic", "inputs": 0, "outputs": 0}
            elif cell is not None and group in SEQUENTIAL_GROUPS:
                cell["kind"] = SEQUENTIAL_GROUPS[group]
            elif cell is not None and group in ("pin", "bundle", "bus"):
                inherited = pin_direction[-1] if pin_direction else None
                pin_direction.append([group, inherited, False])
        elif match.group("close"):
            if not stack:
                raise SystemExit(f"cell_list: unbalanced braces in {path}")
            group = stack.pop()
            if cell is not None and group in ("pin", "bundle", "bus"):
                kind, direction, has_members = pin_direction.pop()
                if kind == "pin" or not has_members:
                    if direction == "input":
                        cell["inputs"] += 1
                    elif direction in ("output", "inout"):
                        cell["outputs"] += 1
                if pin_direction:
                    pin_direction[-1][2] = True
            elif group == "cell" and cell is not None and len(stack) == 1:
                cells[cell["name"]] = (cell["kind"], cell["inputs"], cell["outputs"])
                cell = None
        elif cell is not None:
            key, value = match.group("key"), match.group("value")
            if key == "direction" and pin_direction:
                pin_direction[-1][1] = value
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
    if stack:
        raise SystemExit(f"cell_list: {path} ends inside a group")
    if not cells:
        raise SystemExit(f"cell_list: no cells in {path}")
    return path, cells


def scan_lef_classes(paths):
    """{master: (class, file name)} for every macro of the cell LEFs."""
    classes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = (" ".join(words[1:]).rstrip(" ;"), path.name)
            elif master and words[:1] == ["END"] and words[1:] == [master]:
                master = None
    return classes


def removal_rules(name, flavour, kind, inputs, outputs):
    rules = []
    base = NAME.match(name).group("base")
    size = SIZE.search(base)
    if outputs and size and size.group("whole") == "":
        rules.append("below_unit_drive")
    if kind == "logic" and inputs > 4:
        rules.append("logic_over_four_inputs")
    if flavour == "SLVT" and kind != "logic":
        rules.append("slvt_sequential")
    return rules


def derive(platform):
    libraries = liberty_files(platform)
    lefs = lef_files(platform)

    with ProcessPoolExecutor(max_workers=4) as pool:
        scanned = list(pool.map(scan_liberty, libraries))

    # One view of each cell over every corner
    cells = {}
    for path, found in scanned:
        flavour = flavour_of(path)
        for name, view in found.items():
            match = NAME.match(name)
            if not match:
                raise SystemExit(f"cell_list: {name} in {path.name} is not an ASAP7 cell name")
            if FLAVOURS[flavour] != match.group("suffix"):
                raise SystemExit(f"cell_list: {name} sits in the {flavour} file {path.name}")
            known = cells.setdefault(name, (flavour, view, path.name))
            if known[1] != view:
                raise SystemExit(
                    f"cell_list: {name} reads {known[1]} in {known[2]} but {view} in {path.name}")

    approved = {}
    removed = {}
    for name, (flavour, (kind, inputs, outputs), _) in cells.items():
        rules = removal_rules(name, flavour, kind, inputs, outputs)
        if rules:
            removed[name] = rules
        else:
            approved[name] = kind

    # Tap, filler and decap cells have no Liberty view and no drive
    physical = {}
    for master, (lef_class, source) in scan_lef_classes(lefs).items():
        words = lef_class.split()
        if len(words) >= 2 and words[0] == "CORE" and words[1] in PHYSICAL_CLASSES:
            if master in cells:
                raise SystemExit(f"cell_list: physical cell {master} has a Liberty view")
            physical[master] = words[1]

    for macro in MACROS:
        for view in (platform / "lib" / "NLDM" / f"{macro}.lib", platform / "lef" / f"{macro}.lef"):
            if not view.is_file():
                raise SystemExit(f"cell_list: approved macro {macro} has no view {view}")

    return libraries, lefs, approved, removed, physical


def header(libraries, lefs):
    lines = [
        "# Generated by scripts/cell_list.py from the installed ASAP7 kit; do not edit.",
        "# Regenerate with 'make cells'.",
        f"# Liberty files read ({len(libraries)}), in $FLOW_HOME/platforms/asap7/lib/NLDM:",
    ]
    lines += [f"#   {path.name}" for path in libraries]
    lines.append("# LEF files read for the physical-only cells, in $FLOW_HOME/platforms/asap7/lef:")
    lines += [f"#   {path.name}" for path in lefs]
    return lines


def render(platform):
    libraries, lefs, approved, removed, physical = derive(platform)
    head = header(libraries, lefs)

    approved_lines = head + [
        "# Removed: every cell below unit drive, every logic cell with more than four",
        "# inputs, and every SLVT flip-flop, latch and clock gate. Nothing is added.",
        "# Tap, filler and decap cells (LEF class CORE WELLTAP or SPACER) have no",
        "# Liberty view and no drive, and stay.",
        f"# {len(approved) + len(physical)} masters: {len(approved)} from Liberty, {len(physical)} physical-only",
    ]
    approved_lines += sorted(set(approved) | set(physical))

    removed_lines = head + [f"# {len(removed)} masters, each with the rules that removed it"]
    removed_lines += [f"# {rule}: {text}" for rule, text in RULES.items()]
    removed_lines += [f"{name} {','.join(rules)}" for name, rules in sorted(removed.items())]

    macro_lines = [
        "# Generated by scripts/cell_list.py; do not edit.",
        "# Approved SRAM macros of the kit (Liberty in lib/NLDM, LEF in lef).",
    ] + list(MACROS)

    return {
        "approved.txt": "\n".join(approved_lines) + "\n",
        "removed.txt": "\n".join(removed_lines) + "\n",
        "macros.txt": "\n".join(macro_lines) + "\n",
    }


def stale_lists(files, folder):
    return [name for name, text in files.items()
            if not (folder / name).is_file() or (folder / name).read_text() != text]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CELLS_DIR, help="folder for the lists")
    parser.add_argument("--check", action="store_true",
                        help="compare with the lists in the folder and write nothing")
    args = parser.parse_args()

    files = render(platform_dir())
    if args.check:
        stale = stale_lists(files, args.out)
        for name in stale:
            print(f"cell_list: {args.out / name} differs from the kit; run 'make cells'")
        return 1 if stale else 0

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (args.out / name).write_text(text)
        print(f"cell_list: wrote {args.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
