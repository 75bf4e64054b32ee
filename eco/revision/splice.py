#!/usr/bin/env python3
"""Splice the changed nets' routing from the scratch session into the start DEF."""

import argparse
import re
import sys


def read_changes(path):
    """The net lists of changes.tcl, which the scratch session reads too."""
    text = open(path).read()
    lists = {}
    for name in ("rerouted_nets", "new_nets", "tapped_nets"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if not match:
            sys.exit(f"splice: no {name} in {path}")
        lists[name] = match.group(1).split()
    lists["tapped_nets"] = lists["tapped_nets"][0::2]
    return lists


def split_nets(lines):
    """Head, the NETS section's entries by name (in order) and the tail."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit("splice: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"    - (\S+) ", line)
        if match:
            current = match.group(1)
            if current in entries:
                sys.exit(f"splice: net {current} twice")
            entries[current] = []
            order.append(current)
        elif current is None:
            sys.exit(f"splice: unparsed line in NETS: {line.rstrip()}")
        entries[current].append(line)
    return lines[:start], entries, order, lines[end:]


def parts(entry):
    """An entry's connections, its routing statements and its closing properties."""
    text = "".join(entry).rstrip()
    if not text.endswith(";"):
        sys.exit(f"splice: entry not closed: {entry[0].rstrip()}")
    text = text[:-1]
    head, _, routing = text.partition("+ ROUTED ")
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0])
    use = re.search(r"\+ USE (\S+)", head)
    statements = []
    if routing:
        for statement in re.split(r"\s+NEW\s+", routing.strip()):
            statements.append(" ".join(statement.split()))
    return pins, (use.group(1) if use else None), statements


def write_entry(name, pins, use, statements):
    lines = [f"    - {name}"]
    line = lines[0]
    out = []
    for inst, pin in pins:
        item = f" ( {inst} {pin} )"
        if len(line) + len(item) > 180:
            out.append(line + "\n")
            line = "     "
        line += item
    if use:
        line += f" + USE {use}"
    out.append(line + "\n")
    for index, statement in enumerate(statements):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        out.append(f"      {keyword} {statement}\n")
    out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("start")
    parser.add_argument("scratch")
    parser.add_argument("out")
    args = parser.parse_args()

    changes = read_changes(args.changes)
    start_head, start_nets, order, start_tail = split_nets(open(args.start).readlines())
    _, scratch_nets, _, _ = split_nets(open(args.scratch).readlines())

    # Rerouted nets take the scratch session's entry whole
    for name in changes["rerouted_nets"]:
        if name not in start_nets or name not in scratch_nets:
            sys.exit(f"splice: rerouted net {name} missing")
        pins, use, statements = parts(scratch_nets[name])
        if not statements:
            sys.exit(f"splice: rerouted net {name} has no routing")
        start_nets[name] = write_entry(name, pins, use, statements)

    # A tapped net keeps its pins and wiring and gains the branch
    for name in changes["tapped_nets"]:
        if name not in start_nets or name not in scratch_nets:
            sys.exit(f"splice: tapped net {name} missing")
        old_pins, use, old_statements = parts(start_nets[name])
        branch_pins, _, branch_statements = parts(scratch_nets[name])
        if not branch_statements:
            sys.exit(f"splice: tapped net {name} has no branch")
        pins = old_pins + [pin for pin in branch_pins if pin not in old_pins]
        start_nets[name] = write_entry(name, pins, use, old_statements + branch_statements)

    # New nets go after the others
    for name in changes["new_nets"]:
        if name in start_nets or name not in scratch_nets:
            sys.exit(f"splice: new net {name} exists already or was not routed")
        pins, use, statements = parts(scratch_nets[name])
        start_nets[name] = write_entry(name, pins, use, statements)
        order.append(name)

    # A pin taken by a changed net leaves the net it was on
    moved = set()
    for name in changes["rerouted_nets"] + changes["new_nets"] + changes["tapped_nets"]:
        for pin in parts(start_nets[name])[0]:
            if pin in moved:
                sys.exit(f"splice: pin {pin} on two changed nets")
            moved.add(pin)
    changed = set(changes["rerouted_nets"] + changes["new_nets"] + changes["tapped_nets"])
    for name in order:
        if name in changed:
            continue
        pins, _, _ = parts(start_nets[name])
        taken = [pin for pin in pins if pin in moved]
        if taken:
            sys.exit(f"splice: net {name} still holds {taken}, which a changed net took")

    with open(args.out, "w") as out:
        out.writelines(start_head)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.writelines(start_nets[name])
        out.writelines(start_tail)
    print(f"splice: {len(changes['rerouted_nets'])} nets rerouted, {len(changes['tapped_nets'])} tapped, "
          f"{len(changes['new_nets'])} new, {len(order)} nets in {args.out}")


if __name__ == "__main__":
    main()
