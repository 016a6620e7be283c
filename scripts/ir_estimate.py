#!/usr/bin/env python3
# ===================================================================
# ir_estimate.py : static IR drop of the met5 straps
# ===================================================================

import argparse
import re
import sys

import numpy

SUPPLY = 1.8
LIMIT_PCT = 3.0
MACRO_MW = 5.0
SHEET_OHM = {"met1": 0.125, "met4": 0.047, "met5": 0.0285}
RAIL_WIDTH = 0.48
MET4_WIDTH = 1.6
MET4_PITCH = 50.0
ROW_HEIGHT = 2.72
NODE_STEP = 10.0
WINDOW = 50.0
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SKIPPED = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"ir_estimate: cannot read {path}: {error}")


def lef_sizes(text):
    return {name: (float(width), float(height))
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)}


def straps(text, unit, net):
    """Horizontal met5 straps of a net: (y centre, width, x0, x1) in um."""
    found = re.search(rf"^\s*- {net}\b(.*?);\s*$", text, re.S | re.M)
    if not found:
        sys.exit(f"ir_estimate: no special net {net}")
    result = []
    for width, x0, y0, x1 in re.findall(r"(?:ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (?:\*|-?\d+) \)", found.group(1)):
        result.append((float(y0) / unit, float(width) / unit, float(x0) / unit, float(x1) / unit))
    if not result:
        sys.exit(f"ir_estimate: {net} has no horizontal met5 straps")
    return sorted(result)


def strap_drop(strap, loads):
    """Worst drop on a strap fed at both ends, with point loads (x, amperes)."""
    y, width, x0, x1 = strap
    nodes = max(3, int(round((x1 - x0) / NODE_STEP)) + 1)
    step = (x1 - x0) / (nodes - 1)
    conductance = width / (SHEET_OHM["met5"] * step)
    current = numpy.zeros(nodes)
    for x, amperes in loads:
        current[min(nodes - 1, max(0, int(round((x - x0) / step))))] += amperes
    inner = nodes - 2
    matrix = numpy.zeros((inner, inner))
    for index in range(inner):
        matrix[index, index] = 2.0 * conductance
        if index > 0:
            matrix[index, index - 1] = -conductance
        if index < inner - 1:
            matrix[index, index + 1] = -conductance
    drop = numpy.linalg.solve(matrix, current[1:-1])
    return float(drop.max()), float(current.sum())


def main():
    parser = argparse.ArgumentParser(description="Estimate the static drop of each supply, fed at the strap ends only")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with the power grid")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--logic-mw", type=float, default=40.0, help="power of the standard cells")
    args = parser.parse_args()

    text = read(args.def_file)
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(read(args.cell_lef))
    sizes.update(lef_sizes(read(args.sram_lef)))
    special = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", text, re.S | re.M)
    if not special or not components:
        sys.exit("ir_estimate: DEF has no SPECIALNETS or COMPONENTS")

    # Loads: cell current by area, macro current at the sides of its ring
    cells = []
    macros = []
    for name, cell, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        if SKIPPED.match(cell):
            continue
        if cell not in sizes:
            sys.exit(f"ir_estimate: no LEF size for {cell}")
        width, height = sizes[cell]
        box = (float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height)
        (macros if cell == SRAM else cells).append((box, width * height))
    if not cells or len(macros) != 8:
        sys.exit(f"ir_estimate: found {len(cells)} cells and {len(macros)} macros")
    total_area = sum(area for box, area in cells)
    logic_amperes = args.logic_mw / 1000.0 / SUPPLY
    macro_amperes = MACRO_MW / 1000.0 / SUPPLY

    worst = {}
    for net in ("VPWR", "VGND"):
        lines = straps(special.group(1), unit, net)
        loads = {index: [] for index in range(len(lines))}
        for box, area in cells:
            centre = (box[1] + box[3]) / 2.0
            nearest = min(range(len(lines)), key=lambda index: abs(lines[index][0] - centre))
            loads[nearest].append(((box[0] + box[2]) / 2.0, logic_amperes * area / total_area))
        for box, area in macros:
            crossing = [index for index, line in enumerate(lines) if box[1] <= line[0] <= box[3]]
            if not crossing:
                sys.exit(f"ir_estimate: a macro at ({box[0]:.1f}, {box[1]:.1f}) has no {net} strap over it")
            share = macro_amperes / (2 * len(crossing))
            for index in crossing:
                loads[index] += [(box[0] + 5.0, share), (box[2] - 5.0, share)]
        results = [strap_drop(line, loads[index]) + (line,) for index, line in enumerate(lines)]
        drop, amperes, line = max(results, key=lambda result: result[0])

        # Local drop in the densest window: met1 rail to the met4 strap, and
        # met4 strap to the met5 strap, each fed from both ends
        grid = {}
        for box, area in cells:
            key = (int(box[0] // WINDOW), int(box[1] // WINDOW))
            grid[key] = grid.get(key, 0.0) + area
        density = max(grid.values()) / (WINDOW * WINDOW) * logic_amperes / total_area
        rail = density * ROW_HEIGHT * (SHEET_OHM["met1"] / RAIL_WIDTH) * MET4_PITCH ** 2 / 8.0
        pitch = abs(lines[1][0] - lines[0][0]) if len(lines) > 1 else MET4_PITCH
        column = density * MET4_PITCH * (SHEET_OHM["met4"] / MET4_WIDTH) * pitch ** 2 / 8.0
        total = drop + rail + column
        worst[net] = total
        print(f"{net}: {len(lines)} met5 straps, worst at y = {line[0]:.1f} um ({line[1]:.1f} um wide, "
              f"{amperes * 1000:.2f} mA): {drop * 1000:.2f} mV on met5, {rail * 1000:.3f} mV on met1, "
              f"{column * 1000:.3f} mV on met4, {total * 1000:.2f} mV = {100 * total / SUPPLY:.2f}% of {SUPPLY} V")

    print(f"assumed: {args.logic_mw:.1f} mW of logic by cell area, {MACRO_MW:.1f} mW a macro, fed at the west and east ends")
    failed = [net for net, drop in worst.items() if 100 * drop / SUPPLY > LIMIT_PCT]
    print(f"ir_estimate: {'FAIL ' + ' '.join(failed) if failed else 'PASS'} against {LIMIT_PCT}% a rail")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
