#!/usr/bin/env python3
# ===================================================================
# area_growth.py : standard-cell area growth by cause and stage
# ===================================================================

import argparse
import collections
import os
import re
import sys

CELL_LEF = "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM_LEF = "views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
STAGES = ("floorplan", "place", "cts", "route")

# ===================================================================
# Causes
# ===================================================================
# New instances are told apart by the names that the layout commands
# give them. Taps and fill are physical only and stay out of the cell
# area that the runs table gives. Timing-driven global placement names
# its buffers as setup repair does, so the two share one cause. The
# clock tree copies each clock gate, at the top or inside a unit, to the
# taps with its registers as <gate>.u_gate_<column>_<row>.
NAMED_CAUSES = (
    (r"TAP_", "taps"),
    (r"FILLER_", "fill"),
    (r"clkbuf_|clkload\d+$|clk_core_|clk_fe_|([\w\[\]]+\.)*u_cg_\w+\.u_gate_\w+$", "clock tree"),
    (r"input\d+$|output\d+$|scan_mode_buf\d*$", "port buffers"),
    (r"load_slew\d+$|max_cap\d+$|max_length\d+$|wire\d+$|fanout\d+$", "design repair buffers"),
    (r"rebuffer\d+$|split\d+$", "timing buffers"),
    (r"remap\d+$", "setup repair, rebuilt logic"),
    (r"clone\d+$", "setup repair, gate clones"),
    (r"hold\d+$", "hold cells"),
    (r"ANTENNA_|diode\d+$|macro_diode_\d+$", "antenna diodes"),
    (r"macro_scan_buffer_\d+$", "scan buffers at macro inputs"),
    (r"antbuf\d+$|antload\d+$", "antenna repair buffers"),
    (r"rst_(core|fe)_\d+_", "reset trees"),
    (r"spare_\d+_", "spare cells"),
)

# Causes whose instances must use these masters
CAUSE_MASTERS = {
    "taps": r"sky130_fd_sc_hd__tapvpwrvgnd_1$",
    "fill": r"sky130_fd_sc_hd__(fill|decap)_\d+$",
    "antenna diodes": r"sky130_fd_sc_hd__diode_2$",
}

# Repair copies a tie cell that drives too many pins and names the copy
# after one of its loads, so it carries a unit's name.
TIE_MASTER = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
TIE_CAUSE = "design repair, tie cell copies"

APART = ("taps", "fill")
CHANGES = ("scan flop swap", "resizing", "resizing to another function")
BUFFER_FAMILY = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER_FAMILY = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(e?df\w+)_(\d+)$")

CAUSE_ORDER = (
    "scan flop swap", "port buffers", "design repair buffers", TIE_CAUSE,
    "timing buffers", "setup repair, rebuilt logic", "setup repair, gate clones",
    "clock tree", "reset trees", "spare cells", "scan buffers at macro inputs", "hold cells", "antenna diodes",
    "antenna repair buffers",
    "resizing", "resizing to another function", "removed buffers and inverters",
    "removed logic", "taps", "fill",
)


class InputError(Exception):
    pass


# ===================================================================
# LEF sizes
# ===================================================================
def lef_sizes(path):
    sizes = {}
    blocks = set()
    name = None
    with open_input(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if name is not None:
                    raise InputError(f"{path}:{number}: MACRO {words[1]} inside MACRO {name}")
                name = words[1]
            elif name is None:
                continue
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                sizes[name] = float(words[1]) * float(words[3])
            elif words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif words == ["END", name]:
                if name not in sizes:
                    raise InputError(f"{path}:{number}: MACRO {name} has no SIZE")
                name = None
    if name is not None:
        raise InputError(f"{path}: MACRO {name} has no END")
    if not sizes:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return sizes, blocks


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# ===================================================================
# Verilog netlist
# ===================================================================
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#-])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def verilog_instances(path):
    """Instance name to master of a flat netlist with one module."""
    with open_input(path) as netlist:
        text = netlist.read()
    instances = {}
    statement = []
    line = 1
    start_line = 1
    modules = 0
    for token in VERILOG_TOKEN.finditer(text):
        kind = token.lastgroup
        value = token.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise InputError(f"{path}:{line}: unparsed character {value!r}")
        if not statement:
            start_line = line
            if value == "endmodule":
                continue
        statement.append((kind, value))
        if value != ";":
            continue

        first_kind, first = statement[0]
        if first == "module":
            modules += 1
        elif first in DECLARATIONS or first == "assign":
            pass
        elif (first_kind == "name" and len(statement) >= 4 and statement[1][0] in ("name", "escaped")
              and statement[2][1] == "(" and statement[-2][1] == ")"):
            name = statement[1][1].lstrip("\\")
            if name in instances:
                raise InputError(f"{path}:{start_line}: instance {name} appears twice")
            instances[name] = first
        else:
            raise InputError(f"{path}:{start_line}: unparsed statement starting {first!r}")
        statement = []
    if statement:
        raise InputError(f"{path}:{start_line}: statement without an end")
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist has one")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# ===================================================================
# DEF components
# ===================================================================
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_components(path):
    """Instance name to master from the COMPONENTS section of a DEF."""
    instances = {}
    declared = None
    record = []
    start_line = 0
    with open_input(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words == ["END", "COMPONENTS"]:
                if record:
                    raise InputError(f"{path}:{start_line}: component without an end")
                break
            for word in words:
                if not record:
                    if word != "-":
                        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                    start_line = number
                record.append(word)
                if word == ";":
                    name, master = component(record, path, start_line)
                    if name in instances:
                        raise InputError(f"{path}:{start_line}: component {name} appears twice")
                    instances[name] = master
                    record = []
        else:
            if declared is None:
                raise InputError(f"{path}: no COMPONENTS section")
            raise InputError(f"{path}: no END COMPONENTS")
    if declared == 0 or not instances:
        raise InputError(f"{path}: no components")
    if len(instances) != declared:
        raise InputError(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


def component(record, path, line):
    if len(record) < 4:
        raise InputError(f"{path}:{line}: unparsed component: {' '.join(record)}")
    name = record[1].replace("\\", "")
    master = record[2]
    options = record[3:-1]
    index = 0
    while index < len(options):
        if options[index] != "+" or index + 1 >= len(options):
            raise InputError(f"{path}:{line}: unparsed component: {' '.join(record)}")
        key = options[index + 1]
        value = options[index + 2:]
        if key in ("PLACED", "FIXED", "COVER"):
            if (len(value) < 5 or value[0] != "(" or value[3] != ")" or value[4] not in ORIENTATIONS
                    or not all(re.fullmatch(r"-?\d+", word) for word in value[1:3])):
                raise InputError(f"{path}:{line}: unparsed placement: {' '.join(record)}")
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and value:
            index += 3
        else:
            raise InputError(f"{path}:{line}: unparsed option + {key}: {' '.join(record)}")
    return name, master


# ===================================================================
# Classification
# ===================================================================
def cause_of_new(name, master):
    for pattern, cause in NAMED_CAUSES:
        if re.match(pattern, name):
            expected = CAUSE_MASTERS.get(cause)
            if expected and not re.match(expected, master):
                raise InputError(f"{name} is named as {cause} but is a {master}")
            return cause
    if TIE_MASTER.match(master):
        return TIE_CAUSE
    return None


def cause_of_change(old, new):
    flop = FLOP.match(old)
    if flop and new == f"sky130_fd_sc_hd__s{flop.group(1)}_{flop.group(2)}":
        return "scan flop swap"
    family = re.sub(r"_\d+$", "", old)
    if re.sub(r"_\d+$", "", new) == family:
        return "resizing"
    for group in (BUFFER_FAMILY, INVERTER_FAMILY):
        if group.match(old) and group.match(new):
            return "resizing"
    return "resizing to another function"


def stage_growth(before, after, area, stage):
    """Rows of cause to [instances, area] from one stage to the next."""
    rows = collections.defaultdict(lambda: [0, 0.0])
    unknown = []
    for name, master in after.items():
        old = before.get(name)
        if old is None:
            cause = cause_of_new(name, master)
            if cause is None:
                unknown.append(f"{name} ({master})")
                continue
            rows[cause][0] += 1
            rows[cause][1] += area(master)
        elif old != master:
            cause = cause_of_change(old, master)
            rows[cause][0] += 1
            rows[cause][1] += area(master) - area(old)
    for name, master in before.items():
        if name not in after:
            if BUFFER_FAMILY.match(master) or INVERTER_FAMILY.match(master):
                cause = "removed buffers and inverters"
            else:
                cause = "removed logic"
            rows[cause][0] -= 1
            rows[cause][1] -= area(master)
    if unknown:
        listed = ", ".join(unknown[:5])
        raise InputError(f"{stage}: {len(unknown)} new instances of no known cause, such as {listed}")
    return rows


# ===================================================================
# Report
# ===================================================================
def print_table(title, rows, base):
    print(title)
    print("-" * len(title))
    print(f"{'cause':<34} {'instances':>10} {'area um2':>12} {'share':>8}")
    cells = [0, 0.0]
    for cause in CAUSE_ORDER:
        if cause in rows and cause not in APART:
            count, growth = rows[cause]
            if cause not in CHANGES:
                cells[0] += count
            cells[1] += growth
            print(f"{cause:<34} {count:>+10,d} {growth:>+12,.0f} {100.0 * growth / base:>7.2f}%")
    print(f"{'cells':<34} {cells[0]:>+10,d} {cells[1]:>+12,.0f} {100.0 * cells[1] / base:>7.2f}%")
    for cause in APART:
        if cause in rows:
            count, growth = rows[cause]
            print(f"{cause + ' (apart)':<34} {count:>+10,d} {growth:>+12,.0f} {100.0 * growth / base:>7.2f}%")
    print()
    return cells


def physical_only(master):
    return any(re.match(CAUSE_MASTERS[cause], master) for cause in APART)


def cell_area(instances, area, blocks):
    return sum(area(master) for master in instances.values()
               if master not in blocks and not physical_only(master))


def main():
    parser = argparse.ArgumentParser(description="Break the standard-cell area growth from synthesis to routing down by cause")
    parser.add_argument("--build", default=os.environ.get("FDC_BUILD", "build/fdc"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_LEF))
    parser.add_argument("--sram-lef", help="macro LEF (default: the build's views copy)")
    args = parser.parse_args()

    try:
        report(args)
    except InputError as error:
        sys.exit(f"area_growth: {error}")


def report(args):
    sizes, blocks = lef_sizes(args.lef)
    sram_sizes, sram_blocks = lef_sizes(args.sram_lef or os.path.join(args.build, SRAM_LEF))
    sizes.update(sram_sizes)
    blocks |= sram_blocks

    def area(master):
        if master not in sizes:
            raise InputError(f"master {master} has no LEF size")
        return sizes[master]

    # Stage outputs
    views = {"synth": verilog_instances(os.path.join(args.build, "synth", "fdc.v"))}
    for stage in STAGES:
        views[stage] = def_components(os.path.join(args.build, stage, "fdc.def"))

    # The placed netlist must hold exactly the placed DEF's instances
    placed_netlist = verilog_instances(os.path.join(args.build, "place", "fdc.v"))
    if placed_netlist != views["place"]:
        differing = sorted(set(placed_netlist.items()) ^ set(views["place"].items()))
        raise InputError(f"place/fdc.v and place/fdc.def differ in {len(differing)} instances, such as {differing[0]}")

    # Macros stay as synthesized
    macros = {name: master for name, master in views["synth"].items() if master in blocks}
    for stage in STAGES:
        placed = {name: master for name, master in views[stage].items() if master in blocks}
        if placed != macros:
            raise InputError(f"{stage}: macros differ from the synthesized netlist")

    synthesized = cell_area(views["synth"], area, blocks)
    synth_cells = sum(1 for master in views["synth"].values() if master not in blocks)
    macro_area = sum(area(master) for master in macros.values())
    print(f"Build {args.build}")
    print(f"synthesized cells {synth_cells:,d}, {synthesized:,.0f} um2; macros {len(macros)}, {macro_area:,.0f} um2 (not counted)")
    print("instances: added or removed, or for a swap or resizing those that changed master")
    print("share: growth over the synthesized cell area")
    print()

    # Growth per stage
    total = collections.defaultdict(lambda: [0, 0.0])
    previous = "synth"
    for stage in STAGES:
        rows = stage_growth(views[previous], views[stage], area, stage)
        print_table(f"{previous} to {stage}", rows, synthesized)
        for cause, (count, change) in rows.items():
            total[cause][0] += count
            total[cause][1] += change
        previous = stage
    added, growth = print_table("synth to route", total, synthesized)

    # Totals against the routed layout itself
    routed = cell_area(views["route"], area, blocks)
    routed_cells = sum(1 for master in views["route"].values() if master not in blocks and not physical_only(master))
    print(f"routed cells {routed_cells:,d}, {routed:,.0f} um2 ({100.0 * (routed - synthesized) / synthesized:+.1f}% over synthesis)")
    if synth_cells + added != routed_cells or abs(synthesized + growth - routed) > 0.5:
        raise InputError(f"growth of {added:+,d} cells and {growth:+,.1f} um2 does not add up to the routed layout")


if __name__ == "__main__":
    main()
