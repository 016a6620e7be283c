#!/usr/bin/env python3
# ===================================================================
# strip_netlist.py : drop ports and physical cells from a netlist
# ===================================================================

import argparse
import re
import sys


# Dropped outputs become plain wires, so that their drivers stay
def strip(text, ports, cells):
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit("strip_netlist: no module header")
    listed = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in listed]
    if missing:
        sys.exit(f"strip_netlist: no port {', '.join(missing)}")
    kept = [name for name in listed if name not in ports]
    header = module.group(0).replace(module.group(1), ", ".join(kept))
    text = text[: module.start()] + header + text[module.end():]

    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_netlist: port {port} is not declared once as an output")

    dropped = 0
    for cell in cells:
        text, count = re.subn(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
        dropped += count
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports and physical cells")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", default=[], help="output port to drop")
    parser.add_argument("--cell", action="append", default=[], help="cell whose instances are dropped")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text, dropped = strip(source.read(), args.port, args.cell)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"strip_netlist: {len(args.port)} ports and {dropped} instances dropped")


if __name__ == "__main__":
    main()
