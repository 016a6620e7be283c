#!/usr/bin/env python3
# ===================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===================================================================

import argparse
import collections
import os
import re
import sys

UTILIZATION = (45.0, 47.0)
FROZEN_CORE = (4313.0, 1438.0)
DIE_AREA = (6250000.0, 6380000.0)
FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+$")
ASPECT = (2.7, 3.3)
STRIP = (100.0, 165.0)
CHANNEL = (300.0, 360.0)
GAP = (135.0, 165.0)

# Square derivative fdc-sq
# Utilization is held around the plan's 44.9%, since the square keeps
# 3.0's netlist on a core of about the same area. Run 038 placed 45.5%.
SQUARE_UTILIZATION = (44.0, 47.0)
SQUARE_FROZEN_CORE = (2496.0, 2497.0)
SQUARE_ASPECT = (1.0, 1.10)
DIE_MARGIN = (10.0, 12.72)
OUTER_STRIP = (45.0, 60.0)
CHANNEL_A = (290.0, 310.0)
MIDDLE_STRIP = (95.0, 110.0)
CHANNEL_B = (320.0, 340.0)
ROW_END = (470.0, 510.0)

# Figures of each layout
# Rows are listed in the order in which they are reported, each with its
# units from west to east, orientation and the band that its read ports
# face. A band lies between two rows, or a row and the core edge (None),
# given as indexes into the rows, lower row first. A pin span runs across
# a group of macros, over the middle macro width of a group, or up from
# the top of one group to the bottom of another.
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
LAYOUTS = {
    "release": {
        "utilization": (UTILIZATION, "target 46%; release 2.0 placed 45.1%, and the registers and repair "
                                     "of the 10.0 ns layout add about a point"),
        "core": FROZEN_CORE,
        "aspect": ASPECT,
        "margin": None,
        "rows": [("north row", "u_bank0 to u_bank3", BANKS, "FS", "the channel"),
                 ("south row", "u_ib0, u_ib1, u_ts0, u_ts1", ["u_ib0", "u_ib1", "u_ts0", "u_ts1"], "N", "the channel")],
        "bands": [("central channel", CHANNEL, [("", 1, 0)]),
                  ("outer strips", STRIP, [("south", None, 1), ("north", 0, None)])],
        "row_end": None,
        "pins": [(r"fe_", "south", ("across", ["u_ib0", "u_ib1"])),
                 (r"dm_", "north", ("across", BANKS)),
                 (r"st_", "east", None),
                 (r"(clk_|rst_|scan_)", "west", None)],
        "bit_order": False,
    },
    "square": {
        "utilization": (SQUARE_UTILIZATION, "plan 44.9% on release 3.0's netlist"),
        "core": SQUARE_FROZEN_CORE,
        "aspect": SQUARE_ASPECT,
        "margin": DIE_MARGIN,
        "rows": [("row 1", "u_ib0, u_ib1", ["u_ib0", "u_ib1"], "N", "channel A"),
                 ("row 2", "u_ts0, u_ts1", ["u_ts0", "u_ts1"], "FS", "channel A"),
                 ("row 3", "u_bank0, u_bank1", ["u_bank0", "u_bank1"], "N", "channel B"),
                 ("row 4", "u_bank2, u_bank3", ["u_bank2", "u_bank3"], "FS", "channel B")],
        "bands": [("south strip", OUTER_STRIP, [("", None, 0)]),
                  ("channel A", CHANNEL_A, [("", 0, 1)]),
                  ("middle strip", MIDDLE_STRIP, [("", 1, 2)]),
                  ("channel B", CHANNEL_B, [("", 2, 3)]),
                  ("north strip", OUTER_STRIP, [("", 3, None)])],
        "row_end": ROW_END,
        "pins": [(r"fe_", "south", ("across", ["u_ib0", "u_ib1"])),
                 (r"dm_", "north", ("middle", ["u_bank2", "u_bank3"])),
                 (r"st_", "east", ("up", ["u_ts0", "u_ts1"], ["u_bank0", "u_bank1"])),
                 (r"(clk_|rst_|scan_)", "west", ("up", ["u_ts0", "u_ts1"], ["u_bank0", "u_bank1"]))],
        "bit_order": True,
    },
}
ORIENTATIONS = {"N": "R0", "FS": "MX"}
HALO = 10.0
ROW_MIN = 15.0
CHAINS = 8
SCAN_ENABLE_FANOUT = 32
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
CLOCKS = ("clk_core", "clk_fe")
CHAIN_SUMMARY = re.compile(r"chain (\d)\s+(\S+)\s+(\d+) flops\s+(\d+) synchronizer stages\s+\d+ moved\s+last (\S+)$")
CHAIN_END = 8
CHAIN_ENTRY = re.compile(r"(\d)\s+(\S+)\s+(synchronizer|ordinary)\s+(\S+)$")
CELL_LEF = "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+$")
SPARE_FUNCTIONS = [("inverter", r"(clk)?inv_"), ("buffer", r"(clk)?buf_"), ("nand2", r"nand2b?_"), ("nor2", r"nor2b?_"),
                   ("and-or", r"[ao]\d+(bb)?\d*[ao]\d*i?_"), ("mux2", r"mux2i?_"), ("scan flop", r"sdf"),
                   ("flop", r"e?df"), ("tie", r"conb_")]

failures = []


def check(condition, item, detail):
    print(f"{'PASS' if condition else 'FAIL'}  {item}: {detail}")
    if not condition:
        failures.append(item)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read {path}: {error}")


def lef_sizes(path):
    sizes = {}
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(path), re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def lef_pins(path):
    """Signal pins of each macro as {macro: {pin: direction}}."""
    pins = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read(path), re.S | re.M):
        pins[name] = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            use = re.search(r"USE\s+(\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            pins[name][pin] = direction.group(1) if direction else "INPUT"
    return pins


def read_spares(path):
    spares = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            sys.exit(f"check_floorplan: {path} line {number} not understood: {line[:100]}")
        spares[fields[0]] = (fields[1], fields[2])
    return spares


def spare_function(cell):
    base = cell.replace("sky130_fd_sc_hd__", "")
    for function, pattern in SPARE_FUNCTIONS:
        if re.match(pattern, base):
            return function
    return base


def read_used(path, spares):
    used = set()
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name = line.split("\t")[0]
        if name not in spares:
            sys.exit(f"check_floorplan: {path} line {number}: {name} is not a spare")
        used.add(name)
    if not used:
        sys.exit(f"check_floorplan: {path} lists no spare")
    return used


def check_spares(spares, components, nets, pins_of, used=frozenset()):
    """Spares tied off, outputs free, and off every functional net; used
    spares driven and loaded."""
    net_of = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
    unplaced = [name for name, (cell, cluster) in spares.items()
                if name not in components or components[name][0] != cell or components[name][1] is None
                or cell not in pins_of]
    check(spares and not unplaced, "spare list", f"{len(spares)} spares listed" +
          (f", {len(unplaced)} missing, unplaced, of another master or without LEF pins, first {unplaced[0]}" if unplaced else ""))

    def tie_driven(net):
        return any(pin in ("HI", "LO") and TIE.match(components.get(instance, ("", None))[0])
                   for instance, pin in nets.get(net, []))

    floating = []
    untied = []
    driving = []
    ties_out = []
    undriven = []
    unloaded = []
    for name, (cell, cluster) in sorted(spares.items()):
        if name in unplaced:
            continue
        if name in used:
            for pin, direction in sorted(pins_of[cell].items()):
                net = net_of.get((name, pin))
                others = [(instance, other) for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
                if direction == "INPUT":
                    drivers = [(instance, other) for instance, other in others
                               if pins_of.get(components.get(instance, ("", None))[0], {}).get(other) == "OUTPUT"
                               and not TIE.match(components[instance][0])]
                    if net is None or not drivers:
                        undriven.append(f"{name}/{pin}" + (f" on {net}" if net else ""))
                elif not [(instance, load) for instance, load in others
                          if not DIODE.match(components.get(instance, ("", None))[0])]:
                    unloaded.append(f"{name}/{pin}")
            continue
        for pin, direction in sorted(pins_of[cell].items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    floating.append(f"{name}/{pin}")
                elif not tie_driven(net):
                    untied.append(f"{name}/{pin} on {net}")
                continue
            loads = [(instance, load) for instance, load in nets.get(net, [])
                     if (instance, load) != (name, pin) and not DIODE.match(components.get(instance, ("", None))[0])]
            if TIE.match(cell):
                ties_out += [f"{name}/{pin} drives {instance}/{load}" for instance, load in loads if instance not in spares]
            elif loads:
                more = f" and {len(loads) - 1} more" if len(loads) > 1 else ""
                driving.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}{more}")
    check(not floating and not untied, "spare inputs", "every spare input on a tie net" +
          (f"; floating: {' '.join(floating[:4])}" if floating else "") +
          (f"; not tied: {'; '.join(untied[:4])}" if untied else ""))
    check(not driving, "spare outputs", "no spare output drives a load" + (f"; {'; '.join(driving[:4])}" if driving else ""))
    check(not ties_out, "spare ties", "spare tie cells drive spare inputs only" + (f"; {'; '.join(ties_out[:4])}" if ties_out else ""))
    if used:
        check(not undriven and not unloaded, "used spares",
              f"{len(used)} used spares, every input driven by logic and every output loaded" +
              (f"; undriven: {' '.join(undriven[:4])}" if undriven else "") +
              (f"; unloaded: {' '.join(unloaded[:4])}" if unloaded else ""))
        kinds = collections.Counter((spare_function(spares[name][0]), spares[name][1]) for name in used)
        print("spares: used " + ", ".join(f"{count} {function} in cluster {cluster}"
                                          for (function, cluster), count in sorted(kinds.items())))

    # Mix by function, in total and by cluster
    total = collections.Counter(spare_function(cell) for cell, cluster in spares.values())
    clusters = collections.defaultdict(collections.Counter)
    for cell, cluster in spares.values():
        clusters[cluster][spare_function(cell)] += 1
    order = [function for function, pattern in SPARE_FUNCTIONS] + sorted(set(total) - {f for f, p in SPARE_FUNCTIONS})
    print(f"spares: {len(spares)} in {len(clusters)} clusters: " +
          ", ".join(f"{total[function]} {function}" for function in order if total[function]))
    for cluster in sorted(clusters):
        print(f"spares: cluster {cluster}: " + ", ".join(f"{clusters[cluster][function]} {function}"
                                                         for function in order if clusters[cluster][function]))


def section(text, name):
    found = re.search(rf"^{name}\b.*?$(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        sys.exit(f"check_floorplan: DEF has no {name} section")
    return found.group(1)


def parse_def(path):
    text = read(path)
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / unit, float(y) / unit, int(count), float(step) / unit)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, cell, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4)) if place else None
        components[name] = (cell, location)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not found:
            continue
        places = []
        for layer, x, y in re.findall(r"\+ LAYER (\w+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S):
            places.append((layer, float(x) / unit, float(y) / unit))
        pins[found.group(1)] = places

    nets = {}
    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if found:
            nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", found.group(2))

    specials = section(text, "SPECIALNETS")
    met4_straps = []
    for width, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) met4 ([1-9]\d*) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", specials):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = float(width) / unit / 2.0
        met4_straps.append((float(x0) / unit - half, float(y0) / unit, float(x1) / unit + half, float(y1) / unit))
    special_layers = set(re.findall(r"\b(?:ROUTED|NEW)\s+(\w+)\s+[1-9]\d*\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN)", specials))
    return die, rows, components, pins, nets, special_layers, met4_straps


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def trace_chains(components, nets):
    """Follow each chain from scan_in[i] through SCD pins and buffers to scan_out[i]."""
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    # Loads of a net, seen through buffers and inverters, with the number
    # of inversions on the way
    def reach(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in nets[current]:
                cell = components.get(instance, ("", None))[0]
                if instance == "PIN" or (pin == "SCD" and SCAN_FLOP.match(cell)):
                    found.append((instance, pin, inversions))
                elif pin == "A" and BUFFER.match(cell):
                    frontier.append((net_of.get((instance, "X")), inversions))
                elif pin == "A" and INVERTER.match(cell):
                    frontier.append((net_of.get((instance, "Y")), inversions + 1))
        return found

    chains = {}
    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        while net is not None:
            loads = [load for load in reach(net) if load[:2] != ("PIN", f"scan_in[{index}]")]
            if any(load[:2] == ("PIN", f"scan_out[{index}]") and load[2] % 2 == 0 for load in loads):
                break
            successors = [(instance, inversions) for instance, pin, inversions in loads if pin == "SCD"]
            if len(successors) != 1 or successors[0][1] % 2 or successors[0][0] in flops:
                flops = None
                break
            flops.append(successors[0][0])
            net = net_of.get((successors[0][0], "Q"))
        chains[index] = flops if net is not None else None
    return chains


def driver(connections, components):
    """Output pin on a net as (instance, pin), or ("PIN", port) for an input port."""
    for instance, pin in connections:
        cell = components.get(instance, ("", None))[0]
        if instance == "PIN" or (pin == "Q" and FLOP.match(cell)) or (pin == "GCLK" and CLOCK_GATE.match(cell)) \
                or (pin == "X" and BUFFER.match(cell)) or (pin == "Y" and INVERTER.match(cell)):
            return instance, pin
    return None


def flop_clocks(components, nets, flops):
    """Clock port of each flop, traced back through buffers, inverters and clock gates."""
    net_of = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
    root_of = {}

    def root(net):
        path = []
        while net is not None and net not in root_of and net not in path:
            path.append(net)
            ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN" and pin in CLOCKS]
            if ports:
                root_of[net] = ports[0]
                break
            source = driver([connection for connection in nets.get(net, []) if connection[0] != "PIN"], components)
            if source is None or source[1] == "Q":
                root_of[net] = None
                break
            net = net_of.get((source[0], "CLK" if source[1] == "GCLK" else "A"))
        found = root_of.get(net) if net is not None else None
        for step in path:
            root_of[step] = found
        return found

    return {flop: root(net_of.get((flop, "CLK"), net_of.get((flop, "CLK_N")))) for flop in flops}


def synchronizer_stages(components, nets, flops):
    """Stages of fdc_sync (register stage) and fdc_rst_sync (meta, held) instances.

    An instance counts when it holds no other flop and each stage after the
    first is fed from the Q of the stage before, through buffers or
    inverter pairs at most.
    """
    net_of = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
    stage_flop = {}
    members = collections.defaultdict(list)
    for flop in flops:
        plain = flop.replace("\\", "")
        found = re.match(r"(.+)\.(meta|held)(\$.*)?$", plain)
        if found:
            key = (found.group(1), int(found.group(2) == "held"), "")
        else:
            found = re.match(r"(.+)\.stage\[(\d+)\](\[\d+\])?(\$.*)?$", plain)
            if not found:
                continue
            key = (found.group(1), int(found.group(2)), found.group(3) or "")
        stage_flop[key] = flop
        members[key[0]].append(flop)

    stages = set()
    unchained = []
    for wrapper, names in members.items():
        inside = sum(1 for flop in flops if flop.replace("\\", "").startswith(wrapper + "."))
        if inside != len(names):
            continue
        for (owner, index, bit), flop in stage_flop.items():
            if owner != wrapper or index == 0:
                continue
            net = net_of.get((flop, "D"))
            source = None
            inversions = 0
            while net is not None:
                source = driver(nets.get(net, []), components)
                cell = components.get(source[0], ("", None))[0] if source else ""
                if not (BUFFER.match(cell) or INVERTER.match(cell)):
                    break
                inversions += 1 if INVERTER.match(cell) else 0
                net = net_of.get((source[0], "A"))
            if source != (stage_flop.get((wrapper, index - 1, bit)), "Q") or inversions % 2:
                unchained.append(flop)
        stages.update(names)
    return stages, unchained


def read_chain_report(path):
    summary = {}
    listing = collections.defaultdict(list)
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip():
            continue
        found = CHAIN_SUMMARY.match(line)
        if found:
            summary[int(found.group(1))] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
            continue
        found = CHAIN_ENTRY.match(line)
        if found:
            listing[int(found.group(1))].append((found.group(4), found.group(2), found.group(3)))
            continue
        sys.exit(f"check_floorplan: {path} line {number} not understood: {line[:100]}")
    return summary, listing


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_LEF))
    parser.add_argument("--setup", required=True, help="flow setup script")
    parser.add_argument("--pdn", required=True, help="power grid script")
    parser.add_argument("--chains", required=True, help="scan chain report of the placement")
    parser.add_argument("--spares", help="spare cell list of the placement (instance, master, cluster)")
    parser.add_argument("--used-spares", help="spares that a metal-only change has used (instance first)")
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="release",
                        help="figures of release 3.0's outline or of the square derivative")
    args = parser.parse_args()

    sizes = lef_sizes(args.cell_lef)
    sizes.update(lef_sizes(args.sram_lef))
    die, rows, components, pins, nets, special_layers, met4_straps = parse_def(args.def_file)
    if not rows or not components or not pins:
        sys.exit("check_floorplan: DEF has no rows, components or pins")

    # Outline and utilization
    layout = LAYOUTS[args.layout]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + sizes[TAP][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: place for name, (cell, place) in components.items() if cell == SRAM}
    macro_width, macro_height = sizes[SRAM]
    placed = 0.0
    for cell, place in components.values():
        if FILL.match(cell):
            continue
        if cell not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {cell}")
        placed += sizes[cell][0] * sizes[cell][1]
    utilization = 100.0 * placed / core_area
    bounds, reading = layout["utilization"]
    check(bounds[0] <= utilization <= bounds[1], "utilization",
          f"{utilization:.1f}% of the core (placed cells, taps and macros, fill aside), {reading}")
    width, height = core[2] - core[0], core[3] - core[1]
    frozen = layout["core"]
    check(abs(width - frozen[0]) <= 0.46 and abs(height - frozen[1]) <= 2.72, "frozen outline",
          f"core {width:.1f} x {height:.1f} um, frozen {frozen[0]:.0f} x {frozen[1]:.0f} um")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(DIE_AREA[0] <= die_area <= DIE_AREA[1], "die area", f"{die_area / 1e6:.3f} mm2")

    # The square's ratio is the longer side over the shorter; 3.0's is the
    # width over the height, with its long edges south and north
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if args.layout == "square":
        aspect = max(aspect, 1.0 / aspect)
    check(layout["aspect"][0] <= aspect <= layout["aspect"][1], "outline",
          f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {aspect:.2f}")
    if layout["margin"]:
        margins = {"west": core[0] - die[0], "south": core[1] - die[1], "east": die[2] - core[2], "north": die[3] - core[3]}
        check(all(layout["margin"][0] <= margin <= layout["margin"][1] for margin in margins.values()), "die margin",
              ", ".join(f"{edge} {margin:.2f}" for edge, margin in margins.items()) + " um")

    # Macro rows
    check(len(macros) == 8, "macros", f"{len(macros)} SRAM instances")
    boxes = {}
    for name, place in macros.items():
        if place is None:
            check(False, f"macro {name}", "not placed")
            continue
        boxes[name] = (place[0], place[1], place[0] + macro_width, place[1] + macro_height)
    members = []
    for item, units_text, units, orientation, faces in layout["rows"]:
        row = sorted((name for name in boxes if name.split(".")[0] in units), key=lambda name: boxes[name][0])
        check(row == [f"{unit}.u_macro" for unit in units], item, f"{units_text} from west to east: " + " ".join(row))
        members.append(row)
    for row, (item, units_text, units, orientation, faces) in zip(members, layout["rows"]):
        for name in row:
            check(macros[name][2] == orientation, f"orientation {name}",
                  f"{macros[name][2]}, {ORIENTATIONS[orientation]} ({orientation}) puts port 1 on {faces}")
    if all(members):
        check(all(len({boxes[name][1] for name in row}) == 1 for row in members), "row alignment", "each row on one line")
        for item, bounds, spans in layout["bands"]:
            heights = []
            for label, below, above in spans:
                bottom = core[1] if below is None else max(boxes[name][3] for name in members[below])
                top = core[3] if above is None else min(boxes[name][1] for name in members[above])
                heights.append((label, top - bottom))
            check(all(bounds[0] <= band <= bounds[1] for label, band in heights), item,
                  ", ".join(f"{label} {band:.1f} um".strip() for label, band in heights))
        gaps = [boxes[right][0] - boxes[left][2] for row in members for left, right in zip(row, row[1:])]
        check(all(GAP[0] <= gap <= GAP[1] for gap in gaps), "gaps", " ".join(f"{gap:.1f}" for gap in gaps) + " um")
        if layout["row_end"]:
            ends = [(boxes[row[0]][0] - core[0], core[2] - boxes[row[-1]][2]) for row in members]
            check(all(layout["row_end"][0] <= end <= layout["row_end"][1] for pair in ends for end in pair), "row ends",
                  "west " + " ".join(f"{west:.1f}" for west, east in ends) + ", east " +
                  " ".join(f"{east:.1f}" for west, east in ends) + " um")
    site_width = rows[0][3]
    row_height = sizes[TAP][1]
    for name, box in boxes.items():
        sites = (box[0] - core[0]) / site_width
        rows_up = (box[1] - core[1]) / row_height
        on_grid = abs(sites - round(sites)) < 1e-6 and abs(rows_up - round(rows_up)) < 1e-6
        check(on_grid, f"grid {name}", f"at ({box[0]:.3f}, {box[1]:.3f}) on the placement grid")

    # Halos and rows
    halos = {name: (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for name, box in boxes.items()}
    intruders = []
    for name, (cell, place) in components.items():
        if cell == SRAM or place is None or cell not in sizes:
            continue
        box = (place[0], place[1], place[0] + sizes[cell][0], place[1] + sizes[cell][1])
        intruders += [name for halo in halos.values() if overlaps(box, halo)]
    check(not intruders, "halos", f"{len(intruders)} cells within {HALO:.0f} um of a macro" + (f", first {intruders[0]}" if intruders else ""))
    short = [row for row in rows if row[2] * row[3] < ROW_MIN]
    check(not short, "rows", f"{len(short)} row pieces under {ROW_MIN:.0f} um")
    in_halo = [row for row in rows for halo in halos.values()
               if overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height), halo)]
    check(not in_halo, "row cut", f"{len(in_halo)} rows inside a macro halo")

    # Pin sides
    def side(layer, x, y):
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        return min(edges, key=edges.get)

    def extent(units):
        group = [boxes.get(f"{unit}.u_macro") for unit in units]
        if not all(group):
            return None
        return (min(box[0] for box in group), min(box[1] for box in group),
                max(box[2] for box in group), max(box[3] for box in group))

    # A span is skipped when a macro of its group is missing, which the
    # row checks fail
    def span_of(rule):
        if rule is None:
            return None
        if rule[0] == "up":
            lower, upper = extent(rule[1]), extent(rule[2])
            return ("y", lower[3], upper[1]) if lower and upper else None
        box = extent(rule[1])
        if box is None:
            return None
        if rule[0] == "middle":
            middle = (box[0] + box[2]) / 2.0
            return ("x", middle - macro_width / 2.0, middle + macro_width / 2.0)
        return ("x", box[0], box[2])

    for prefix, edge, rule in layout["pins"]:
        span = span_of(rule)
        names = [name for name in pins if re.match(prefix, name)]
        wrong = []
        for name in names:
            layer, x, y = pins[name][0] if pins[name] else ("", float("nan"), float("nan"))
            inside = True
            if span:
                inside = span[1] <= (x if span[0] == "x" else y) <= span[2]
            if side(layer, x, y) != edge or not inside or layer not in ("met2", "met3"):
                wrong.append(name)
        check(names and not wrong, f"pins {prefix.strip('()')}", f"{len(names)} on the {edge} edge" +
              (f", misplaced: {' '.join(sorted(wrong)[:6])}" if wrong else ""))

    # Each bus runs from bit 0 at its west or south end
    if layout["bit_order"]:
        buses = collections.defaultdict(list)
        for name, places in pins.items():
            found = re.match(r"(\w+)\[(\d+)\]$", name)
            if found and places:
                layer, x, y = places[0]
                along = x if side(layer, x, y) in ("south", "north") else y
                buses[found.group(1)].append((int(found.group(2)), along))
        out_of_order = []
        for bus, bits in sorted(buses.items()):
            positions = [along for index, along in sorted(bits)]
            if any(second <= first for first, second in zip(positions, positions[1:])):
                out_of_order.append(bus)
        check(buses and not out_of_order, "pin order",
              f"{len(buses)} buses ({' '.join(sorted(buses))}) in bit order from the west or south end" +
              (f", out of order: {' '.join(out_of_order)}" if out_of_order else ""))

    # Routing layers and supplies
    setup = read(args.setup)
    check(re.search(r"set_routing_layers\s+-signal\s+met1-met4\b", setup) is not None, "signal layers",
          "set_routing_layers -signal met1-met4 in the flow setup")
    check(special_layers <= {"met1", "met4", "met5"} and {"met1", "met4", "met5"} <= special_layers,
          "supply layers", "grid on " + " ".join(sorted(special_layers)))
    supply_pins = [(name, place) for name in ("VPWR", "VGND") for place in pins.get(name, [])]
    at_ends = all(layer == "met5" and side(layer, x, y) in ("west", "east") for name, (layer, x, y) in supply_pins)
    check(supply_pins and at_ends, "supply pins", f"{len(supply_pins)} met5 pins at the west and east ends")
    check(re.search(r"add_pdn_stripe[^\n]*-layer met4", read(args.pdn)) is not None, "met4 straps", "met4 straps in the grid script")
    over = [strap for strap in met4_straps for box in boxes.values() if overlaps(strap, box)]
    check(met4_straps and not over, "met4 keep-out", f"{len(met4_straps)} met4 strap pieces, {len(over)} over a macro")

    # Scan chains
    # Spare flops stay off the chains, so they are kept out of the flop count.
    # The list may name instances without the DEF's escapes.
    spares = read_spares(args.spares) if args.spares else {}
    escaped = {name.replace("\\", ""): name for name in components} if spares else {}
    spares = {escaped.get(name.replace("\\", ""), name): entry for name, entry in spares.items()}
    flops = {name for name, (cell, place) in components.items() if FLOP.match(cell) and name not in spares}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name][0]))
    check(not plain, "scan flops", f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[0]}" if plain else ""))
    chains = trace_chains(components, nets)
    broken = [index for index, chain in chains.items() if chain is None]
    check(not broken, "chain count", f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out")
    stitched = [flop for chain in chains.values() if chain for flop in chain]
    check(len(stitched) == len(set(stitched)) == len(flops), "chain cover",
          f"{len(stitched)} flops in chains, {len(set(stitched))} distinct, {len(flops)} in the design" +
          (" besides spares" if spares else ""))
    if spares:
        spare_flops = sorted(name for name in spares if FLOP.match(components.get(name, ("", None))[0]))
        chained = [flop for flop in spare_flops if flop in set(stitched)]
        check(not chained, "spare chains", f"{len(spare_flops)} spare flops, {len(chained)} on a chain" +
              (f", first {chained[0]}" if chained else ""))
    core_lengths = [len(chains[index]) for index in range(CHAINS - 1) if chains[index]]
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 1, "chain balance",
              "clk_core chains " + " ".join(str(length) for length in core_lengths))
    summary, listing = read_chain_report(args.chains)
    expected_domains = {index: "clk_core" for index in range(CHAINS - 1)}
    expected_domains[CHAINS - 1] = "clk_fe"
    check(all(summary.get(index, ("",))[0] == domain for index, domain in expected_domains.items()),
          "chain domains", "chains 0 to 6 on clk_core, chain 7 on clk_fe")

    # Chain order and clocks against the report
    clock_of = flop_clocks(components, nets, flops)
    stages, unchained = synchronizer_stages(components, nets, flops)
    check(stages and not unchained, "synchronizers",
          f"{len(stages)} stages of fdc_sync and fdc_rst_sync" + (f", {len(unchained)} not fed by the stage before, first {unchained[0]}" if unchained else ""))
    mismatches = []
    for index in range(CHAINS):
        entries = listing.get(index, [])
        marked = [(flop, clock_of.get(flop) or "none", "synchronizer" if flop in stages else "ordinary") for flop in chains[index] or []]
        stated = summary.get(index, (None, -1, -1, None))
        if chains[index] is None or entries != marked:
            mismatches.append(f"chain {index} order, clocks or stages")
        elif not entries or stated[1:] != (len(entries), sum(kind == "synchronizer" for flop, clock, kind in entries), entries[-1][0]):
            mismatches.append(f"chain {index} summary")
    check(not mismatches, "chain report", "traced order, clocks and stages equal the stitching report" +
          (f", differs in {', '.join(mismatches[:4])}" if mismatches else ""))

    # One clock per chain, ordinary flops at the end
    sources = [("layout", {index: chains[index] for index in range(CHAINS)}),
               ("report", {index: [entry[0] for entry in listing.get(index, [])] or None for index in range(CHAINS)})]
    mixed = []
    ends = []
    for source, orders in sources:
        for index, order in orders.items():
            if not order:
                mixed.append(f"{source} chain {index} not read")
                ends.append(f"{source} chain {index} not read")
                continue
            counts = collections.Counter(clock_of.get(flop) or "untraced" for flop in order)
            if set(counts) != {expected_domains[index]}:
                mixed.append(f"{source} chain {index} holds " + " and ".join(f"{count} {clock}" for clock, count in sorted(counts.items())))
            if order[-1] in stages:
                ends.append(f"{source} chain {index} ends on synchronizer stage {order[-1]}")
            elif any(flop in stages for flop in order[-CHAIN_END:]):
                ends.append(f"{source} chain {index} has synchronizer stage "
                            f"{next(flop for flop in order[-CHAIN_END:] if flop in stages)} among its last {CHAIN_END} flops")
    check(not mixed, "chain clocks", "every chain holds flops of its own clock only" + (f"; {'; '.join(mixed[:4])}" if mixed else ""))
    check(not ends, "chain ends", f"no synchronizer stage among the last {CHAIN_END} flops of a chain" + (f"; {'; '.join(ends[:4])}" if ends else ""))

    # scan_en tree
    net_of = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
    frontier = ["scan_en"]
    widest = 0
    enables = 0
    while frontier:
        net = frontier.pop()
        loads = [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN" and pin not in ("X", "Y", "Q")]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            cell = components.get(instance, ("", None))[0]
            if pin == "A" and BUFFER.match(cell):
                frontier.append(net_of.get((instance, "X")))
            elif pin == "A" and INVERTER.match(cell):
                frontier.append(net_of.get((instance, "Y")))
            elif pin == "SCE":
                enables += 1
    gates = sum(1 for name, (cell, place) in components.items()
                if cell.startswith("sky130_fd_sc_hd__sdlclkp") and name not in spares)
    check(widest <= SCAN_ENABLE_FANOUT and enables == len(flops) + gates, "scan_en tree",
          f"{enables} scan enables ({len(flops)} flops, {gates} clock gates), at most {widest} loads a net")

    # Spare cells
    if args.spares:
        pins_of = lef_pins(args.cell_lef)
        pins_of.update(lef_pins(args.sram_lef))
        used = read_used(args.used_spares, spares) if args.used_spares else frozenset()
        check_spares(spares, components, nets, pins_of, used)

    print(f"check_floorplan: {len(failures)} failed" + (f": {' '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
