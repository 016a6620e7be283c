#!/usr/bin/env python3
# ===================================================================
# register_power.py : sign-off power of the block by RTL register
# ===================================================================

import argparse
import collections
import os
import re
import sys

import power_breakdown as breakdown
from power_breakdown import InputError

SPARE = re.compile(r"spare_\d+_")

# Synthesis names a register bit <register>[<index>]$_<type>_<polarities>_,
# the polarities being the clock's, then a reset's with its value, then
# an enable's.
REGISTER_NAME = re.compile(r"(?P<register>.+?)(?P<index>(\[\d+\])*)\$_(?P<type>S?DFFC?E?)_(?P<polarity>[PN]+[01]?[PN]?)_$")

COLUMNS = ("unit", "register", "clock", "loads", "reset", "bits", "total_uW", "uW_per_bit")
TABLE_TITLE = "1 Registers"


# ===================================================================
# Register names
# ===================================================================
def register_kind(name):
    """RTL register, unit, load kind and reset kind of one register bit."""
    match = REGISTER_NAME.fullmatch(name)
    if not match:
        raise InputError(f"{name}: unparsed register name")
    register = match.group("register")
    kind = match.group("type")
    polarity = match.group("polarity")
    enable = kind.endswith("E")
    plain = 1 + enable
    lengths = (plain + 2,) if kind.startswith("S") else (plain, plain + 2)
    if len(polarity) not in lengths or re.search(r"[01]", polarity[:2] + polarity[3:]):
        raise InputError(f"{name}: unparsed register type {kind}_{polarity}")
    if len(polarity) == plain:
        reset = "none"
    elif kind.startswith("S"):
        reset = f"sync-{polarity[2]}"
    else:
        reset = f"async-{polarity[2]}"
    unit = register.split(".")[0] if "." in register else "(top)"
    return register, unit, "enable" if enable else "every-cycle", reset


def clock_name(traced):
    """The port, or the last gate that the clock passes."""
    return traced.split(" via ")[-1]


def merge(values):
    values = sorted(set(values))
    if len(values) == 1:
        return values[0]
    if all(value.startswith("async-") for value in values):
        return "async-" + "/".join(value[-1] for value in values)
    return "mixed"


# ===================================================================
# Layout and power run
# ===================================================================
def layout_registers(netlist_path, liberty_path, ports):
    """Register bits of a routed netlist with their traced clocks."""
    netlist = breakdown.read_netlist(netlist_path)
    _, cells = breakdown.read_cells(liberty_path)
    nets = {net for _, pins in netlist.values() for connected in pins.values() for net in connected}
    missing = sorted(set(ports) - nets)
    if missing:
        raise InputError(f"{netlist_path}: clock ports {missing} are not nets of the netlist")
    tree, clocked, _ = breakdown.trace_clocks(sorted(ports), netlist, cells)
    registers = {name: master for name, (master, _) in netlist.items()
                 if master in cells and cells[master].register}
    return netlist, tree, registers, clocked


def register_rows(registers, clocked, table, table_path):
    """Rows by RTL register and clock, with the errors found."""
    errors = []
    rows = {}
    spares = 0
    for name in sorted(registers):
        if SPARE.match(name):
            spares += 1
            continue
        if name not in table:
            errors.append(f"{name}: register without a power row in {table_path}")
            continue
        if table[name][0] != registers[name]:
            errors.append(f"{name}: {table[name][0]} in the power table, {registers[name]} in the netlist")
        if name not in clocked:
            errors.append(f"{name}: register on no traced clock")
            continue
        try:
            register, unit, loads, reset = register_kind(name)
        except InputError as error:
            errors.append(str(error))
            continue
        root = clocked[name].split(" via ")[0]
        key = (register, clock_name(clocked[name]))
        row = rows.setdefault(key, {"unit": unit, "root": root, "loads": [], "reset": [], "bits": 0, "uW": 0.0})
        row["loads"].append(loads)
        row["reset"].append(reset)
        row["bits"] += 1
        row["uW"] += 1e3 * table[name][1][3]
    return rows, spares, errors


def sorted_rows(rows, core="clk_core"):
    """Core-clock registers first, by unit, then the other clocks."""
    return sorted(rows.items(), key=lambda item: (item[1]["root"] != core, item[1]["root"], item[1]["unit"],
                                                  item[0][1] != item[1]["root"], item[0][1], item[0][0]))


# ===================================================================
# Report
# ===================================================================
def main():
    parser = argparse.ArgumentParser(description="Break sign-off's power of the registers down by RTL register")
    parser.add_argument("--signoff", required=True, help="sign-off folder with power/ and report.json")
    parser.add_argument("--instances", help="power table (default: power/instances.tsv of --signoff)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--lib", required=True, help="standard-cell Liberty, for the cell functions")
    args = parser.parse_args()
    try:
        errors = report(args)
    except InputError as error:
        errors = [str(error)]
    if errors:
        for error in errors[:20]:
            print(f"register_power: {error}", file=sys.stderr)
        if len(errors) > 20:
            print(f"register_power: {len(errors) - 20} more errors", file=sys.stderr)
        print("register_power: FAIL", file=sys.stderr)
        sys.exit(1)


def report(args):
    signoff = breakdown.read_report(os.path.join(args.signoff, "report.json"))
    figures = signoff["figures"]
    clocks, _ = breakdown.read_clock_groups(os.path.join(args.signoff, "power", "clocks.log"))
    table_path = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
    table, errors = breakdown.read_power_table(table_path)
    netlist, tree, registers, clocked = layout_registers(args.netlist, args.lib, clocks)

    # The power run must be of this layout
    extra = sorted(set(table) - set(netlist))
    if extra:
        errors.append(f"{len(extra)} rows of {table_path} name no instance of {args.netlist}, such as {extra[0]}")
    rows, spares, row_errors = register_rows(registers, clocked, table, table_path)
    errors += row_errors
    if errors:
        return errors

    # ---------------------------------------------------------------
    # Header
    # ---------------------------------------------------------------
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print("Generated file: power of the block by RTL register, written by scripts/register_power.py")
    print("(make register-power) from the inputs below. Do not edit.")
    print()
    print(f"{'Sign-off run':<14} {args.signoff}, {signoff['run']}, mode {signoff['mode']}, corner {signoff['corner']}")
    print(f"{'Power table':<14} {table_path}, {len(table):,d} rows")
    print(f"{'Layout':<14} {args.netlist}, {len(netlist):,d} instances")
    print(f"{'Liberty':<14} {args.lib} (cell functions only)")
    print(f"{'Logic+clock':<14} {logic:.3f} mW (power_mw {figures['power_mw']:.3f} - macro_power_mw {figures['macro_power_mw']:.3f})")
    print()
    print("One row per RTL register and clock. The bit index and the synthesis suffix are stripped from the")
    print("instance names, so an array is one row. clock is the port, or the clock gate that the register")
    print("sits behind, named by its RTL instance. loads is enable for a register with a load enable")
    print("(recirculation mux) and every-cycle for one without. reset is async-0 or async-1 for an")
    print("asynchronous reset or set, none without. Power is sign-off's total per instance (internal,")
    print("switching and leakage), at the run's corner and workload.")
    print()

    # ---------------------------------------------------------------
    # Registers
    # ---------------------------------------------------------------
    print(TABLE_TITLE)
    print("-" * len(TABLE_TITLE))
    width = max(len(register) for register, _ in rows) + 2
    print(f"{'unit':<14} {'register':<{width}} {'clock':<20} {'loads':<12} {'reset':<10} {'bits':>6} {'total_uW':>10} {'uW_per_bit':>10}")
    for (register, clock), row in sorted_rows(rows):
        print(f"{row['unit']:<14} {register:<{width}} {clock:<20} {merge(row['loads']):<12} {merge(row['reset']):<10}"
              f" {row['bits']:>6d} {row['uW']:>10.2f} {row['uW'] / row['bits']:>10.2f}")
    print()

    # ---------------------------------------------------------------
    # Totals
    # ---------------------------------------------------------------
    title = "2 Totals by clock"
    print(title)
    print("-" * len(title))
    totals = collections.defaultdict(lambda: [0, 0, 0.0])
    for (_, clock), row in rows.items():
        label = clock if clock == row["root"] else f"{row['root']} via {clock}"
        totals[label][0] += 1
        totals[label][1] += row["bits"]
        totals[label][2] += row["uW"]
    print(f"{'clock':<34} {'registers':>9} {'bits':>7} {'total_uW':>10}")
    for label, (count, bits, power) in sorted(totals.items()):
        print(f"{label:<34} {count:>9d} {bits:>7d} {power:>10.2f}")
    count = sum(row[0] for row in totals.values())
    bits = sum(row[1] for row in totals.values())
    power = sum(row[2] for row in totals.values())
    print(f"{'total':<34} {count:>9d} {bits:>7d} {power:>10.2f}")
    print()
    print(f"Spare registers (spare_*), left out: {spares}. Clock tree cells traced: {len(tree):,d}.")
    return []


if __name__ == "__main__":
    main()
