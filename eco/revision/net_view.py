#!/usr/bin/env python3
"""Copy of a DEF in which only the nets named keep their routing, for a picture."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    kept = set(args.net)
    seen = set()
    in_nets = False
    entry = []
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                entry.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(entry)
                entry = []
                name = re.match(r"\s*- (\S+)", text)
                if not name:
                    sys.exit(f"net_view: unparsed entry {text[:80]}")
                seen.add(name.group(1))
                if name.group(1) not in kept and "+ ROUTED" in text:
                    text = text[:text.index("+ ROUTED")].rstrip() + " ;\n"
                out.write(text)
                continue
            out.write(line)
    missing = kept - seen
    if missing:
        sys.exit(f"net_view: no net {sorted(missing)}")


if __name__ == "__main__":
    main()
