"""Copy of a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} has no endmodule")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    port_list = ",\n    ".join(kept)
    new_header = f"module {top} ({port_list});"

    # Declarations become wires, so the cells that drive them stay connected
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            raise ValueError(f"port {port} of {top} is not one plain output declaration")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, whole bus")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"remove_ports: {error}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
