#!/usr/bin/env python3
"""Hold a gate netlist to the approved cell list, the SLVT cap and the hold-buffer limit."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS_DIR = ROOT / "cells"
HARDENED = {"cva_top": {"cva_tile"}}

SLVT_MAX_PCT = 32.0
HOLD_LIMIT_PCT = 7.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# The router's hold repair names its buffers hold1, hold2, ...
HOLD_BUFFER = re.compile(r"(^|[/.])hold\d+$")
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")


class NetlistError(Exception):
    pass


# Netlist reading
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+(\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{},;.:#=+\-~&|^?!<>*/%@])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
                "genvar", "specparam"}
KEYWORDS = DECLARATIONS | {
    "module", "macromodule", "endmodule", "always", "always_ff", "always_comb", "always_latch",
    "initial", "begin", "end", "if", "else", "case", "endcase", "for", "generate",
    "endgenerate", "function", "endfunction", "task", "endtask", "primitive", "endprimitive",
    "specify", "endspecify", "integer", "real", "time", "event"}


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind in ("name", "escaped", "number", "string", "symbol"):
            tokens.append((kind, value.rstrip() if kind == "escaped" else value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index]

    def line(self):
        token = self.peek()
        return token[2] if token else (self.tokens[-1][2] if self.tokens else 1)

    def take(self):
        token = self.peek()
        if token is None:
            raise NetlistError("the file ends inside a statement (truncated?)")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"line {token[2]}: expected '{value}', found '{token[1]}'")
        return token

    def skip_balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1

    def skip_statement(self):
        while True:
            token = self.take()
            if token[1] == ";":
                return
            if token[0] == "name" and token[1] in ("endmodule", "module"):
                raise NetlistError(f"line {token[2]}: '{token[1]}' inside a statement")

    def identifier(self):
        token = self.take()
        if token[0] == "escaped" or (token[0] == "name" and token[1] not in KEYWORDS):
            return token[1]
        raise NetlistError(f"line {token[2]}: expected a name, found '{token[1]}'")

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token[1] not in ("module", "macromodule"):
                raise NetlistError(f"line {token[2]}: expected 'module', found '{token[1]}'")
            name = self.identifier()
            if name in found:
                raise NetlistError(f"line {token[2]}: module {name} is defined twice")
            found[name] = self.module_body(name)
        if not found:
            raise NetlistError("no module in the file")
        return found

    def module_body(self, name):
        if self.peek() and self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() and self.peek()[1] == "(":
            self.skip_balanced("(", ")")
        self.expect(";")
        instances = []
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"the file ends inside module {name} (truncated?)")
            if token[1] == "endmodule":
                self.take()
                return instances
            if token[0] == "name" and token[1] in DECLARATIONS:
                self.skip_statement()
            elif token[0] == "escaped" or (token[0] == "name" and token[1] not in KEYWORDS):
                instances.extend(self.instances())
            else:
                raise NetlistError(f"line {token[2]}: cannot read a statement that starts with '{token[1]}'")

    def instances(self):
        master = self.identifier()
        line = self.line()
        if self.peek() and self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        found = []
        while True:
            name = self.identifier()
            if self.peek() and self.peek()[1] == "[":
                self.skip_balanced("[", "]")
            if not self.peek() or self.peek()[1] != "(":
                raise NetlistError(f"line {line}: cannot read the instance {name} of {master}")
            self.skip_balanced("(", ")")
            found.append((master, name))
            token = self.take()
            if token[1] == ";":
                return found
            if token[1] != ",":
                raise NetlistError(f"line {token[2]}: expected ';' after the instance {name}")


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    return Parser(tokenize(text)).modules()


def flatten(modules, top):
    """Leaf masters of the flattened top: instance counts, and counts of hold buffers."""
    done = {}

    def visit(name, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        if name in done:
            return done[name]
        leaves, holds = Counter(), Counter()
        for master, instance in modules[name]:
            if master in modules:
                below, below_holds = visit(master, trail | {name})
                leaves.update(below)
                holds.update(below_holds)
            else:
                leaves[master] += 1
                if HOLD_BUFFER.search(instance.lstrip("\\")):
                    holds[master] += 1
        done[name] = (leaves, holds)
        return done[name]

    return visit(top, frozenset())


def pick_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"no module {wanted} in the netlist")
        return wanted
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}: give --top")
    return tops[0]


# Kit views
def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    names = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
    if not names:
        raise NetlistError(f"{path} lists no master")
    return names


def read_lefs(platform):
    """{master: (area in um2, physical-only)} from the kit's cell LEFs."""
    paths = sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))
    if not paths:
        raise NetlistError(f"no cell LEF files under {platform}/lef")
    masters = {}
    for path in paths:
        master, size, physical = None, None, False
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, size, physical = words[1], None, False
            elif master and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = float(words[1]) * float(words[3])
            elif master and words[0] == "CLASS":
                physical = len(words) > 2 and words[1] == "CORE" and words[2] in PHYSICAL_CLASSES
            elif master and words == ["END", master]:
                if size is None:
                    raise NetlistError(f"{path.name}: {master} has no SIZE")
                masters.setdefault(master, (size, physical))
                master = None
    return masters


def check(netlist, level, top, cells_dir, platform):
    modules = read_netlist(netlist)
    top = pick_top(modules, top)
    level = level or top
    leaves, holds = flatten(modules, top)
    if not leaves:
        raise NetlistError(f"module {top} holds no cell")

    approved = read_list(cells_dir / "approved.txt")
    macros = read_list(cells_dir / "macros.txt")
    hardened = HARDENED.get(level, set())
    lefs = read_lefs(platform)

    failures = []
    unapproved = {master: count for master, count in leaves.items()
                  if master not in approved and master not in macros and master not in hardened}
    for master, count in sorted(unapproved.items()):
        failures.append(f"{count} instance(s) of {master}, which is not approved at {level}")

    # Standard cells, physical-only cells aside
    standard = {master: count for master, count in leaves.items()
                if master not in macros and master not in hardened}
    missing = sorted(master for master in standard if master not in lefs)
    if missing:
        failures.append(f"no LEF area for {', '.join(missing[:5])}"
                        + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
                        + ", so the SLVT and hold-buffer shares cannot be computed")
        return failures
    logic = {master: count for master, count in standard.items() if not lefs[master][1]}
    instances = sum(logic.values())
    if not instances:
        raise NetlistError(f"module {top} holds no standard cell")
    slvt = sum(count for master, count in logic.items() if STANDARD_CELL.search(master)
               and STANDARD_CELL.search(master).group(1) == "SL")
    area = sum(lefs[master][0] * count for master, count in logic.items())
    hold_area = sum(lefs[master][0] * count for master, count in holds.items() if master in logic)
    slvt_pct = 100.0 * slvt / instances
    hold_pct = 100.0 * hold_area / area

    if slvt_pct > SLVT_MAX_PCT:
        failures.append(f"SLVT is {slvt_pct:.2f}% of {instances} standard cells, over {SLVT_MAX_PCT:g}%")
    if hold_pct >= HOLD_LIMIT_PCT:
        failures.append(f"hold buffers are {hold_pct:.2f}% of {area:.2f} um2 of standard cells,"
                        f" at or over {HOLD_LIMIT_PCT:g}%")

    physical = sum(count for master, count in standard.items() if lefs[master][1])
    print(f"check_cells: {netlist} at {level}: {instances} standard cells ({area:.2f} um2),"
          f" of which {sum(holds.values())} hold buffers; {physical} tap, filler and decap cells left out")
    print(f"FIGURE unapproved_instances {sum(unapproved.values())}")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE hold_buffer_area_pct {hold_pct:.2f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog netlist")
    parser.add_argument("--level", help="cva_tile or cva_top (default: the top module's name)")
    parser.add_argument("--top", help="top module, if the file holds several")
    parser.add_argument("--cells", type=Path, default=CELLS_DIR, help="folder of approved.txt and macros.txt")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    try:
        failures = check(args.netlist, args.level, args.top, args.cells, platform)
    except NetlistError as error:
        print(f"check_cells: FAIL: {args.netlist}: {error}")
        return 1
    for failure in failures:
        print(f"check_cells: FAIL: {failure}")
    if failures:
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
