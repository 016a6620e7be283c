#!/usr/bin/env python3
# ===================================================================
# unit_cells.py : cell count and area per top-level unit
# ===================================================================

import argparse
import collections
import os
import re
import sys

LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"


def cell_areas(path):
    areas = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def instances(path):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(", re.M)
    with open(path) as netlist:
        text = netlist.read()
    for cell, name in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a flat netlist by top-level instance")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fdc")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY))
    args = parser.parse_args()

    areas = cell_areas(args.liberty)
    count = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    macros = 0
    unknown = set()
    for cell, name in instances(args.netlist):
        if cell not in areas:
            if cell.startswith("sky130_sram"):
                macros += 1
            else:
                unknown.add(cell)
            continue
        unit = name.split(".")[0] if "." in name else f"({args.top})"
        count[unit] += 1
        area[unit] += areas[cell]
        if re.match(r"sky130_fd_sc_hd__s?e?df", cell):
            registers[unit] += 1
    if unknown:
        sys.exit(f"unit_cells: cells without a Liberty area: {', '.join(sorted(unknown))}")
    if not count:
        sys.exit("unit_cells: no cells found")

    print(f"{'unit':<24} {'cells':>8} {'flops':>8} {'area um2':>12}")
    for unit in sorted(count, key=lambda name: -area[name]):
        print(f"{unit:<24} {count[unit]:>8} {registers[unit]:>8} {area[unit]:>12.0f}")
    print(f"{'total':<24} {sum(count.values()):>8} {sum(registers.values()):>8} {sum(area.values()):>12.0f}")
    print(f"{'macros':<24} {macros:>8}")


if __name__ == "__main__":
    main()
