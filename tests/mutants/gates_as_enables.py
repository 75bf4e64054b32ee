#!/usr/bin/env python3
"""Writes copies of RTL files in which each flop behind a cva_clock_gate loads on clk with the gate's enable."""

import re
import sys
from pathlib import Path

GATE = re.compile(
    r"cva_clock_gate\s+\w+\s*\(\s*"
    r"\.clk\s*\((?P<clk>\w+)\)\s*,\s*"
    r"\.enable\s*\((?P<enable>\w+)\)\s*,\s*"
    r"\.scan_en\s*\((?P<scan_en>\w+)\)\s*,\s*"
    r"\.gated_clk\s*\((?P<gated>\w+)\)\s*\)\s*;")


def convert(text, name):
    gates = {m["gated"]: m for m in GATE.finditer(text)}
    if text.count("cva_clock_gate") - text.count("module cva_clock_gate") != len(gates):
        sys.exit(f"gates_as_enables: {name} has a clock gate this script can't read")
    for gated, m in gates.items():
        pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + gated + r"\s*\)")
        replacement = f"always_ff @(posedge {m['clk']}) if ({m['enable']} | {m['scan_en']})"
        text = pattern.sub(replacement, text)
    return text


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sys.argv[2:]:
        path = Path(source)
        (out / path.name).write_text(convert(path.read_text(), source))
        written.append(str(out / path.name))
    print(" ".join(written))


if __name__ == "__main__":
    main()
