#!/usr/bin/env python3
"""Writes the [frozen] except list of an ECO: the cells it removed, and the
name patterns of the cells it adds that the frozen checks would count."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("removed", help="one removed cell a line, as the ECO wrote them")
    parser.add_argument("--pattern", action="append", default=[], help="added cells, such as spare_*")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in Path(arguments.removed).read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit(f"write_except: {arguments.removed} lists no cell")
    lines = [f"# Written by eco/write_except.py from {Path(arguments.removed).name}, the cells that the",
             "# ECO removed, and the patterns of the cells that it adds",
             "[frozen]",
             "except = ["]
    lines += [f"  {json.dumps(name)}," for name in arguments.pattern + sorted(names)]
    lines.append("]")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"write_except: {len(names)} removed cells and {len(arguments.pattern)} patterns")


if __name__ == "__main__":
    main()
