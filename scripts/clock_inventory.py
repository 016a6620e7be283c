#!/usr/bin/env python3
# ===================================================================
# clock_inventory.py : clock gates, their registers and saving
# ===================================================================

import argparse
import collections
import json
import os
import re
import sys

import power_breakdown as breakdown
import register_power
from power_breakdown import InputError

GATE_MODULE = "fdc_cg"
CORE = "clk_core"

# Planning figure for one tap copy of a gate: the gate cell and the five
# or six balance buffers that the clock tree puts in front of it
COPY_COST_UW = 20.0

TAP_NET = re.compile(r"\w+_row_(?P<tap>\w+)_out$")
DUTY_LINE = re.compile(r"DUTY (\S+) cycles (\d+) open (\d+) unknown (\d+) gated (\d+)$")
REPORT_ROW = re.compile(r"(\S+) +(\S+) +(\S+) +(enable|every-cycle|mixed) +(\S+) +(\d+) +(-?\d+\.\d+) +(-?\d+\.\d+)$")

# ===================================================================
# Reasons for the ungated core clock
# ===================================================================
# Matched in order on the register name, and on its load kind where one
# is given. A core-clock register left ungated that matches none of them
# joins its unit's remainder, which must be too small to pay for one
# gate copy per clock tap that it spans.
SYNCHRONIZER = "synchronizer stages"
EVERY_CYCLE = "loads every cycle"
EVERY_WORD = "enable fires on every input word"
CONTROL = "u_ctrl: phase state and gate enables, which could not open their own gate"
SMALL = "group too small to clear the cost of a gate copy"
NO_MARGIN = "saving does not clear a gate copy with margin"
BLOCK_COUNT = "block countdown, loads once a block: saves about 20 uW net of one copy, not gated"
UNEXPLAINED = "NONE: fits no listed reason"
REASONS = (
    (r"u_fe_fifo\.", None, SYNCHRONIZER),
    (r"u_rst_\w+\.", None, SYNCHRONIZER),
    (r"u_ctrl\.", None, CONTROL),
    (r"u_fft_seq\.", "every-cycle", EVERY_CYCLE),
    (r"u_xbar\.", "every-cycle", EVERY_CYCLE),
    (r"u_(ib|bank|ts)\d\.(wr_en_q|rd_pending)$", "every-cycle", EVERY_CYCLE),
    (r"u_parser\.(sync_req|cfg_error)$", "every-cycle", EVERY_CYCLE),
    # Word control: held holds only in the cycle after a word is taken
    (r"u_input\.(held|second)$", None, EVERY_CYCLE),
    # The transform's counters load while it runs, half of all cycles at
    # the workload: about 31 uW of 62 uW to save on one tap, against a
    # 20 uW copy
    (r"u_fft_seq\.(branch|cycle|half|inverse|pass|running)$", "enable", NO_MARGIN),
    # The block and pilot countdown took two taps' share of copy cost in
    # release 2.0 and stands at one tap with the 3.0 tree
    (r"u_input\.(countdown|in_half|prev_valid|synced)$", "enable", BLOCK_COUNT),
    (r"u_parser\.state$", "enable", EVERY_WORD),
    (r"u_input\.sample_index$", "enable", EVERY_WORD),
)
REASON_ORDER = (SYNCHRONIZER, EVERY_CYCLE, EVERY_WORD, CONTROL, NO_MARGIN, BLOCK_COUNT, SMALL, UNEXPLAINED)


def reason_of(register, loads):
    for pattern, kind, reason in REASONS:
        if re.match(pattern, register) and kind in (None, loads):
            return reason
    return None


# ===================================================================
# Inputs
# ===================================================================
def read_register_report(path):
    """Rows of a register power report, by register, and its header."""
    rows = collections.defaultdict(list)
    header = {}
    errors = []
    in_table = False
    with breakdown.open_input(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("Generated file: power of the block by RTL register"):
        raise InputError(f"{path}:1: not a register power report")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not in_table:
            if words[:1] == ["Logic+clock"]:
                try:
                    header["logic_mw"] = float(words[1])
                except (IndexError, ValueError):
                    errors.append(f"{path}:{number}: unparsed line: {line}")
            elif words[:1] in (["Sign-off"], ["Layout"]):
                header[words[0]] = line
            elif words == list(register_power.COLUMNS):
                in_table = True
            continue
        if not line.strip():
            break
        match = REPORT_ROW.fullmatch(line)
        if not match:
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        unit, register, clock, loads, reset, bits, power, per_bit = match.groups()
        if clock in {row["clock"] for row in rows[register]}:
            errors.append(f"{path}:{number}: {register} on {clock} appears twice")
        rows[register].append({"register": register, "unit": unit, "clock": clock, "loads": loads, "reset": reset,
                               "bits": int(bits), "uW": float(power)})
    if not in_table:
        errors.append(f"{path}: no register table")
    elif not rows:
        errors.append(f"{path}: the register table is empty")
    if "logic_mw" not in header:
        errors.append(f"{path}: no Logic+clock line")
    return rows, header, errors


def read_duty(path):
    """Open share of every gate, by RTL instance, from the workload run."""
    announced = []
    counts = {}
    errors = []
    passed = False
    with breakdown.open_input(path) as log:
        for number, line in enumerate(log, 1):
            line = line.strip()
            passed |= line == "BENCH PASS"
            words = line.split()
            if words[:1] == ["DUTY_GATE"]:
                if len(words) != 2:
                    errors.append(f"{path}:{number}: unparsed duty line: {line}")
                else:
                    announced.append(words[1])
                continue
            if words[:1] != ["DUTY"]:
                continue
            match = DUTY_LINE.fullmatch(line)
            if not match:
                errors.append(f"{path}:{number}: unparsed duty line: {line}")
                continue
            gate = match.group(1)
            cycles, opened, unknown, gated = (int(value) for value in match.groups()[1:])
            if gate in counts:
                errors.append(f"{path}:{number}: {gate} has two duty lines")
            if unknown:
                errors.append(f"{path}:{number}: {gate}: {unknown} cycles with an unknown enable")
            if not cycles or opened > cycles:
                errors.append(f"{path}:{number}: {gate}: {opened} open cycles of {cycles}")
            if gated != opened:
                errors.append(f"{path}:{number}: {gate}: {gated} gated clock edges, {opened} open cycles counted")
            counts[gate] = (cycles, opened)
    if not passed:
        errors.append(f"{path}: the workload run did not end with BENCH PASS")
    for gate in announced:
        if gate not in counts:
            errors.append(f"{path}: {strip_bench(gate)}: gate with no duty line")
    if len({cycles for cycles, _ in counts.values()}) > 1:
        errors.append(f"{path}: the gates count different numbers of cycles")
    prefixes = {".".join(gate.split(".")[:2]) for gate in counts}
    if len(prefixes) > 1 or any(gate.count(".") < 2 for gate in counts):
        errors.append(f"{path}: gates under more than one design instance: {sorted(prefixes)}")
    duty = {strip_bench(gate): (opened / cycles, opened, cycles) for gate, (cycles, opened) in counts.items()}
    return duty, errors


def strip_bench(gate):
    """RTL instance of a gate below the testbench and the design instance."""
    return gate.split(".", 2)[-1]


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)


def rtl_enables(design_path):
    """Enable expression of every gate, by RTL instance path."""
    with breakdown.open_input(design_path) as file:
        design = json.load(file)
    modules = {}
    for source in design["files"]:
        with breakdown.open_input(source) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)

    # Gates and their enables in each module
    local = collections.defaultdict(dict)
    for module, body in modules.items():
        for match in re.finditer(rf"\b{GATE_MODULE}\s+(\w+)\s*\((.*?)\)\s*;", body, re.S):
            connection = re.search(r"\.enable\s*\(([^()]*)\)", match.group(2))
            if not connection:
                raise InputError(f"{design_path}: {module}.{match.group(1)}: unparsed enable connection")
            enable = " ".join(connection.group(1).split())
            assigned = re.search(rf"\bassign\s+{re.escape(enable)}\s*=\s*(.*?);", body, re.S)
            if assigned:
                enable = " ".join(assigned.group(1).split())
            local[module][match.group(1)] = enable

    # Instance paths of each module from the top
    parents = collections.defaultdict(list)
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    for module, body in modules.items():
        for child in modules:
            for match in re.finditer(rf"(?:^|[\s;]){child}\s+{parameters}(\w+)\s*\(", body):
                parents[child].append((module, match.group(1)))

    def paths(module, depth=0):
        if module == design["top"]:
            return [""]
        if depth > len(modules):
            raise InputError(f"{design_path}: module {module} instances itself")
        return [prefix + instance + "." for parent, instance in parents[module] for prefix in paths(parent, depth + 1)]

    enables = {}
    for module, gates in local.items():
        for prefix in paths(module):
            for instance, enable in gates.items():
                enables[prefix + instance] = enable
    return enables


# ===================================================================
# Gated layout
# ===================================================================
def gated_layout(path, liberty, ports):
    """Register rows, gate copies and clock taps of the gated layout."""
    netlist, _, registers, clocked = register_power.layout_registers(path, liberty, ports)
    _, cells = breakdown.read_cells(liberty)
    errors = []

    # Gate copies and the balance buffers in front of them
    copies = collections.defaultdict(list)
    balance = collections.Counter()
    for name, (master, _) in netlist.items():
        if master in cells and cells[master].clock_gate:
            copies[breakdown.gate_instance(name)].append(name)
    for name in netlist:
        match = re.match(r"(.+)\.u_gate(_\w+)?_delay_\d+$", name)
        if match:
            balance[match.group(1)] += 1

    # Tap of every register: the row net of the tree above its clock pin
    driver = {}
    for name, (master, pins) in netlist.items():
        cell = cells.get(master)
        if cell is None or not (cell.buffer or cell.inverter):
            continue
        inputs = [nets[0] for pin, nets in pins.items() if cell.pins.get(pin) == "input" and nets]
        for pin, nets in pins.items():
            if cell.pins.get(pin) == "output":
                for net in nets:
                    driver[net] = inputs[0] if inputs else None

    def tap_of(name):
        master, pins = netlist[name]
        nets = [net for pin in cells[master].clock_pins for net in pins.get(pin, ())]
        net = nets[0] if nets else None
        seen = 0
        while net is not None and seen < 64:
            match = TAP_NET.match(net)
            if match:
                return match.group("tap")
            net = driver.get(net)
            seen += 1
        return "(no tap)"

    rows = {}
    for name in sorted(registers):
        if register_power.SPARE.match(name):
            continue
        if name not in clocked:
            errors.append(f"{name}: register of the gated netlist on no traced clock")
            continue
        try:
            register, unit, loads, reset = register_power.register_kind(name)
        except InputError as error:
            errors.append(str(error))
            continue
        clock = register_power.clock_name(clocked[name])
        row = rows.setdefault((register, clock), {"unit": unit, "root": clocked[name].split(" via ")[0],
                                                  "loads": [], "bits": 0, "names": [], "taps": set()})
        row["loads"].append(loads)
        row["bits"] += 1
        row["names"].append(name)
        if clock == row["root"]:
            row["taps"].add(tap_of(name))
    return rows, copies, balance, errors


# ===================================================================
# Report
# ===================================================================
def main():
    parser = argparse.ArgumentParser(description="Inventory of the clock gates and the ungated core clock")
    parser.add_argument("--registers", required=True, help="register power report of the layout without the new gates")
    parser.add_argument("--added", help="register power report of the gated layout, for the registers "
                        "that the layout without the new gates lacks")
    parser.add_argument("--duty", required=True, help="log of the RTL workload run with the gate duty monitor")
    parser.add_argument("--gated-netlist", required=True, help="routed netlist of the gated layout")
    parser.add_argument("--gated-signoff", help="sign-off folder of the gated layout's power run (optional)")
    parser.add_argument("--design", required=True, help="design.json, for the RTL files and the clock ports")
    parser.add_argument("--lib", required=True, help="standard-cell Liberty, for the cell functions")
    args = parser.parse_args()
    try:
        errors = report(args)
    except InputError as error:
        errors = [str(error)]
    if errors:
        for error in errors[:30]:
            print(f"clock_inventory: {error}", file=sys.stderr)
        if len(errors) > 30:
            print(f"clock_inventory: {len(errors) - 30} more errors", file=sys.stderr)
        print("clock_inventory: FAIL", file=sys.stderr)
        sys.exit(1)


def percent(value):
    return f"{100 * value:.2f}%"


def title(text):
    print(text)
    print("-" * len(text))


def report(args):
    base, base_header, errors = read_register_report(args.registers)
    added = {}
    if args.added:
        added, _, added_errors = read_register_report(args.added)
        errors += added_errors
    added_used = []
    duty, duty_errors = read_duty(args.duty)
    errors += duty_errors
    enables = rtl_enables(args.design)
    with breakdown.open_input(args.design) as file:
        ports = [clock["port"] for clock in json.load(file)["clocks"]]
    gated, copies, balance, layout_errors = gated_layout(args.gated_netlist, args.lib, ports)
    errors += layout_errors

    # Gates of the layout, the RTL and the run must agree
    for gate in sorted(copies):
        if gate not in duty:
            errors.append(f"{gate}: gate of the gated netlist with no duty line in {args.duty}")
        if gate not in enables:
            errors.append(f"{gate}: gate of the gated netlist with no {GATE_MODULE} instance in the RTL")
    for gate in sorted(duty):
        if gate not in copies:
            errors.append(f"{gate}: gate of the duty log with no cell in {args.gated_netlist}")

    # Registers before and after
    items = []
    for (register, clock), row in gated.items():
        before = base.get(register)
        if not before and register in added:
            # A register that the RTL added since the base is taken on the
            # clock and at the power that it has in the gated layout
            before = added[register]
            added_used.append(register)
        if not before:
            where = args.registers + (f" or {args.added}" if args.added else "")
            errors.append(f"{register}: register of the gated netlist with no power row in {where}")
            continue
        base_bits = sum(entry["bits"] for entry in before)
        gated_bits = sum(other["bits"] for (name, _), other in gated.items() if name == register)
        power = sum(entry["uW"] for entry in before) * row["bits"] / base_bits
        old_clocks = sorted({entry["clock"] for entry in before})
        if clock == row["root"]:
            status = "ungated"
        elif old_clocks == [clock]:
            status = "existing"
        elif old_clocks == [row["root"]]:
            status = "new"
        else:
            errors.append(f"{register}: on {', '.join(old_clocks)} before, on {clock} in the gated layout")
            continue
        items.append({"register": register, "clock": clock, "row": row, "power": power, "status": status,
                      "loads": register_power.merge(row["loads"]), "bits_changed": base_bits != gated_bits,
                      "base_clocks": old_clocks})
    gated_registers = {register for register, _ in gated}
    removed = sorted(set(base) - gated_registers)
    if errors:
        return errors

    # Saving of each register
    for item in items:
        clock = item["clock"]
        if item["status"] == "ungated":
            item["duty"] = None
            item["saving"] = 0.0
            item["enable"] = "none, loads every cycle" if item["loads"] == "every-cycle" else "own enable, ungated"
            continue
        share = duty[clock][0]
        item["duty"] = share
        item["enable"] = enables[clock]
        if item["status"] == "new":
            item["saving"] = item["power"] * (1.0 - share)
        else:
            # Measured behind the gate, so scaled back to a free clock
            item["saving"] = item["power"] * (1.0 - share) / share if share > 0 else None

    # Reasons for the ungated core clock
    remainder = collections.defaultdict(list)
    unexplained = []
    for item in items:
        if item["status"] == "ungated" and item["row"]["root"] == CORE:
            item["reason"] = reason_of(item["register"], item["loads"])
            if item["reason"] is None:
                remainder[item["row"]["unit"]].append(item)
    for unit, members in sorted(remainder.items()):
        taps = set().union(*(item["row"]["taps"] for item in members))
        power = sum(item["power"] for item in members)
        if power <= COPY_COST_UW * len(taps):
            for item in members:
                item["reason"] = SMALL
                item["group"] = (power, len(taps))
        else:
            # Listed in the report, and the run fails at its end
            for item in members:
                item["reason"] = UNEXPLAINED
            names = ", ".join(item["register"] for item in members)
            unexplained.append(f"{unit}: ungated core-clock registers with no reason: {names}"
                               f" ({power:.1f} uW on {len(taps)} taps, more than {COPY_COST_UW:.0f} uW a tap)")

    # Optional power run of the gated layout
    measured = None
    if args.gated_signoff:
        report_path = os.path.join(args.gated_signoff, "report.json")
        if os.path.exists(report_path):
            signoff = breakdown.read_report(report_path)
            table_path = os.path.join(args.gated_signoff, "power", "instances.tsv")
            table, table_errors = breakdown.read_power_table(table_path)
            errors += table_errors
            for item in items:
                for name in item["row"]["names"]:
                    if name not in table:
                        errors.append(f"{name}: register of the gated netlist with no row in {table_path}")
            if errors:
                return errors
            measured = {"signoff": signoff, "table": table, "path": table_path}
            for item in items:
                item["measured"] = 1e3 * sum(table[name][1][3] for name in item["row"]["names"])

    core_items = [item for item in items if item["row"]["root"] == CORE]
    gates = sorted({item["clock"] for item in core_items if item["status"] != "ungated"})

    # ---------------------------------------------------------------
    # Header
    # ---------------------------------------------------------------
    print("Generated file: clock gate inventory, written by scripts/clock_inventory.py (make clock-inventory)")
    print("from the inputs below. Do not edit.")
    if unexplained:
        print("FAIL: core-clock registers are left ungated with no listed reason, see section 3.")
    print()
    print(f"{'Registers':<15} {args.registers}, register power of the layout without the new gates")
    if args.added:
        print(f"{'':<15} {len(added_used)} registers added since, from {args.added} (gated layout)")
    for key in ("Sign-off", "Layout"):
        if key in base_header:
            print(f"{'':<15} {base_header[key]}")
    cycles = next(iter(duty.values()))[2] if duty else 0
    print(f"{'Duty':<15} {args.duty}, RTL workload, {len(duty)} gates, {cycles:,d} {CORE} cycles")
    print(f"{'Gated layout':<15} {args.gated_netlist}, {sum(len(names) for names in copies.values())} gate copies")
    if args.gated_signoff:
        state = measured["path"] if measured else "no report.json yet, measured figures left out"
        print(f"{'Gated power':<15} {args.gated_signoff}, {state}")
    print(f"{'RTL':<15} {args.design}, for the gate enables")
    print()
    print("duty is the share of clk_core edges with the gate open (enable or test_enable high before the")
    print("edge). before is sign-off's power of the register in the layout without the new gates. The")
    print("saving of a register behind a new gate is before x (1 - duty). Behind an existing gate the")
    print("register was already gated before, so its saving against a free clock is estimated as")
    print("before x (1 - duty) / duty and is not part of the release's saving. A gate copy is costed at")
    print(f"{COPY_COST_UW:.0f} uW, a planning figure for the gate and five or six balance buffers in front of it.")
    print()

    # ---------------------------------------------------------------
    # Registers
    # ---------------------------------------------------------------
    title("1 Core-clock registers")
    width = max(len(item["register"]) for item in core_items) + 2
    print(f"{'unit':<12} {'register':<{width}} {'bits':>5} {'before uW':>10} {'status':<9} {'gate':<20}"
          f" {'duty':>7} {'saving uW':>10}  enable")
    for item in sorted(core_items, key=lambda item: (item["row"]["unit"], item["register"])):
        saving = "n/a" if item["saving"] is None else f"{item['saving']:.1f}"
        shown = "-" if item["duty"] is None else percent(item["duty"])
        gate = item["clock"] if item["status"] != "ungated" else "ungated"
        print(f"{item['row']['unit']:<12} {item['register']:<{width}} {item['row']['bits']:>5d} {item['power']:>10.1f}"
              f" {item['status']:<9} {gate:<20} {shown:>7} {saving:>10}  {item['enable']}")
    changed = [item["register"] for item in core_items if item["bits_changed"]]
    if changed:
        print()
        print("Registers whose bit count differs between the layouts, their power taken per bit: " + ", ".join(changed))
    if removed:
        print()
        print("Registers of the report that the gated netlist no longer holds: " + ", ".join(removed))
    print()

    # ---------------------------------------------------------------
    # Gates
    # ---------------------------------------------------------------
    title("2 Gates")
    print("copies are the gate's tap copies in the gated layout and buffers the balance buffers in front")
    print(f"of them there. cost is copies x {COPY_COST_UW:.0f} uW. net is saving - cost.")
    if measured:
        print("measured columns are from the gated layout's power run: the registers behind the gate, their")
        print("change from before, and the gate copies with their balance buffers.")
    print()
    line = (f"{'gate':<20} {'status':<9} {'regs':>4} {'bits':>5} {'duty':>7} {'copies':>6} {'buffers':>7}"
            f" {'cost uW':>8} {'saving uW':>10} {'net uW':>9} {'clears':<6}")
    if measured:
        line += f" {'meas. regs':>10} {'meas. saved':>11} {'meas. copies':>12}"
    print(line)
    totals = collections.defaultdict(float)
    for gate in gates:
        members = [item for item in core_items if item["clock"] == gate]
        status = members[0]["status"]
        bits = sum(item["row"]["bits"] for item in members)
        cost = COPY_COST_UW * len(copies[gate])
        savings = [item["saving"] for item in members]
        saving = None if None in savings else sum(savings)
        net = None if saving is None else saving - cost
        clears = "n/a" if net is None else ("yes" if net > 0 else "no")
        line = (f"{gate:<20} {status:<9} {len(members):>4d} {bits:>5d} {percent(duty[gate][0]):>7} {len(copies[gate]):>6d}"
                f" {balance[gate]:>7d} {cost:>8.1f} {'n/a' if saving is None else f'{saving:.1f}':>10}"
                f" {'n/a' if net is None else f'{net:.1f}':>9} {clears:<6}")
        if measured:
            registers_now = sum(item["measured"] for item in members)
            saved = sum(item["power"] for item in members) - registers_now
            copies_now = 1e3 * sum(values[3] for name, (_, values) in measured["table"].items()
                                   if name.startswith(gate + ".u_gate"))
            line += f" {registers_now:>10.1f} {f'{saved:.1f}' if status == 'new' else '-':>11} {copies_now:>12.1f}"
            if status == "new":
                totals["measured saved"] += saved
                totals["measured copies"] += copies_now
        print(line.rstrip())
        if status == "new":
            totals["saving"] += saving
            totals["cost"] += cost
            totals["copies"] += len(copies[gate])
            totals["gates"] += 1
            totals["bits"] += bits
    print()

    # ---------------------------------------------------------------
    # Ungated remainder
    # ---------------------------------------------------------------
    title("3 Ungated core clock in the gated layout")
    print(f"A remainder that matches no listed reason is too small when its power before is at most")
    print(f"{COPY_COST_UW:.0f} uW for each clock tap that it spans, as then an enable that never opens could not pay")
    print("for its copies.")
    print()
    ungated = [item for item in core_items if item["status"] == "ungated"]
    groups = collections.defaultdict(lambda: [0, 0, 0.0, set()])
    for item in ungated:
        group = groups[(item["row"]["unit"], item["reason"])]
        group[0] += 1
        group[1] += item["row"]["bits"]
        group[2] += item["power"]
        group[3] |= item["row"]["taps"]
    reason_width = max(len(reason) for reason in REASON_ORDER) + 1
    print(f"{'unit':<12} {'reason':<{reason_width}} {'regs':>4} {'bits':>5} {'before uW':>10} {'taps':>4}")
    for (unit, reason), (count, bits, power, taps) in sorted(groups.items()):
        print(f"{unit:<12} {reason:<{reason_width}} {count:>4d} {bits:>5d} {power:>10.1f} {len(taps):>4d}")
    print()
    print(f"{'reason':<{reason_width + 13}} {'regs':>4} {'bits':>5} {'before uW':>10}")
    for reason in REASON_ORDER:
        members = [item for item in ungated if item["reason"] == reason]
        if members:
            print(f"{reason:<{reason_width + 13}} {len(members):>4d} {sum(item['row']['bits'] for item in members):>5d}"
                  f" {sum(item['power'] for item in members):>10.1f}")
    print(f"{'total':<{reason_width + 13}} {len(ungated):>4d} {sum(item['row']['bits'] for item in ungated):>5d}"
          f" {sum(item['power'] for item in ungated):>10.1f}")
    print()

    # ---------------------------------------------------------------
    # Totals
    # ---------------------------------------------------------------
    title("4 Totals")
    before_bits = sum(entry["bits"] for rows in base.values() for entry in rows if entry["clock"] == CORE)
    before_power = sum(entry["uW"] for rows in base.values() for entry in rows if entry["clock"] == CORE)
    after_bits = sum(item["row"]["bits"] for item in ungated)
    print(f"{'Registers on the ungated core clock, layout without the new gates':<70} {before_bits:>7,d} ({before_power:.1f} uW)")
    print(f"{'Registers on the ungated core clock, gated layout':<70} {after_bits:>7,d}")
    print(f"{'New gates, registers behind them (bits)':<70} {int(totals['bits']):>7,d}")
    print(f"{'New gates, tap copies':<70} {int(totals['copies']):>7,d}")
    print(f"{'New gates, estimated saving (uW)':<70} {totals['saving']:>7.1f}")
    print(f"{'New gates, estimated cost (uW)':<70} {totals['cost']:>7.1f}")
    print(f"{'New gates, estimated saving - cost (uW)':<70} {totals['saving'] - totals['cost']:>7.1f}")
    if measured:
        figures = measured["signoff"]["figures"]
        logic = figures["power_mw"] - figures["macro_power_mw"]
        print(f"{'New gates, measured register saving (uW)':<70} {totals['measured saved']:>7.1f}")
        print(f"{'New gates, measured copies and balance buffers (uW)':<70} {totals['measured copies']:>7.1f}")
        print(f"{'Logic and clock power, layout without the new gates (mW)':<70} {base_header['logic_mw']:>7.3f}")
        print(f"{'Logic and clock power, gated layout, measured (mW)':<70} {logic:>7.3f}"
              f" ({figures['power_mw']:.3f} - {figures['macro_power_mw']:.3f})")
        print(f"{'Change (mW)':<70} {logic - base_header['logic_mw']:>+7.3f}")
    else:
        print(f"{'Logic and clock power, layout without the new gates (mW)':<70} {base_header['logic_mw']:>7.3f}")
        print("The gated layout's power run was not read, so no measured figure is given.")
    if unexplained:
        print()
        print("FAIL: core-clock registers are left ungated with no listed reason (section 3).")
    return unexplained


if __name__ == "__main__":
    main()
