#!/usr/bin/env python3
# ===================================================================
# power_breakdown.py : sign-off power of the block by cause
# ===================================================================

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE = 0.001
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

# ===================================================================
# Classes
# ===================================================================
CLASSES = ("macros", "clock tree", "registers", "repair buffers", "synthesis buffers",
           "other buffers", "combinational logic", "physical cells")
LOGIC_PARTS = ("synthesis logic", "repair logic", "tie cells", "logic of other names")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+$")
NO_DEVICES = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")

# Names that placement and repair give to the cells they insert,
# matched on the last part of the instance name
REPAIR_NAMES = (
    ("rebuffer", "timing repair, rebuffering"),
    ("split", "timing repair, load splitting"),
    ("remap", "timing repair, rebuilt logic"),
    ("clone", "timing repair, gate cloning"),
    ("load_slew", "design repair, slew"),
    ("max_cap", "design repair, capacitance"),
    ("max_length", "design repair, wire length"),
    ("fanout", "design repair, fanout"),
    ("wire", "design repair, long wire"),
    ("input", "port buffer, input"),
    ("output", "port buffer, output"),
    ("hold", "hold repair"),
    ("antbuf", "antenna repair, buffer"),
    ("antload", "antenna repair, load"),
)
REPAIR_NAME = re.compile(r"(%s)\d+$" % "|".join(prefix for prefix, _ in REPAIR_NAMES))


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def leaf(name):
    return name.rsplit(".", 1)[-1]


# ===================================================================
# Liberty
# ===================================================================
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{$")
LIBERTY_SIMPLE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?$")
LIBERTY_COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?$")
TABLES = {"values", "index_1", "index_2", "index_3"}


def read_liberty(path, keep_tables):
    root = Group("file", path)
    stack = [root]
    pending = ""
    with open_input(path) as liberty:
        for number, line in enumerate(liberty, 1):
            text = re.sub(r"/\*.*?\*/", "", line).strip()
            if text.endswith("\\"):
                pending += text[:-1]
                continue
            text = pending + text
            pending = ""
            while text:
                if text.startswith("}"):
                    if len(stack) == 1:
                        raise InputError(f"{path}:{number}: unmatched brace")
                    stack.pop()
                    text = text[1:].strip()
                    continue
                group = LIBERTY_GROUP.match(text)
                if group:
                    child = Group(group.group(1), group.group(2).strip().strip('"'))
                    stack[-1].groups.append(child)
                    stack.append(child)
                    break
                simple = LIBERTY_SIMPLE.fullmatch(text)
                if simple:
                    stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
                    break
                complex_attribute = LIBERTY_COMPLEX.fullmatch(text)
                if complex_attribute:
                    if keep_tables or complex_attribute.group(1) not in TABLES:
                        stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2)
                    break
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1 or pending:
        raise InputError(f"{path}: the file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def power_unit_mw(library, path):
    unit = re.fullmatch(r"1\s*([munp]?)W", library.attributes.get("leakage_power_unit", ""))
    if not unit:
        raise InputError(f"{path}: no leakage_power_unit that can be read")
    return {"": 1e3, "m": 1.0, "u": 1e-3, "n": 1e-6, "p": 1e-9}[unit.group(1)]


class Cell:
    def __init__(self, group, path):
        self.name = group.name
        self.leakage = group.attributes.get("cell_leakage_power")
        self.pins = {}
        self.functions = {}
        for pin in group.find("pin") + group.find("bus"):
            self.pins[pin.name] = pin.attributes.get("direction", "")
            if "function" in pin.attributes:
                self.functions[pin.name] = pin.attributes["function"].replace(" ", "")
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.gate_clock = [pin.name for pin in group.find("pin") if "clock_gate_clock_pin" in pin.attributes]
        self.gate_out = [pin.name for pin in group.find("pin") if "clock_gate_out_pin" in pin.attributes]
        if self.clock_gate and (len(self.gate_clock) != 1 or len(self.gate_out) != 1):
            raise InputError(f"{path}: clock gate {self.name} without one clock and one output pin")
        self.clock_pins = set()
        for storage in group.find("ff") + group.find("latch"):
            for key in ("clocked_on", "enable"):
                self.clock_pins |= set(re.findall(r"[A-Za-z_]\w*", storage.attributes.get(key, "")))
        self.register = bool(self.clock_pins) and not self.clock_gate
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        self.buffer = False
        self.inverter = False
        if len(inputs) == 1 and len(outputs) == 1 and not self.clock_pins:
            function = self.functions.get(outputs[0], "")
            while function.startswith("(") and function.endswith(")"):
                function = function[1:-1]
            self.buffer = function == inputs[0]
            self.inverter = function in ("!" + inputs[0], inputs[0] + "'")

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_cells(path, keep_tables=False):
    library = read_liberty(path, keep_tables)
    cells = {group.name: Cell(group, path) for group in library.find("cell")}
    if not cells:
        raise InputError(f"{path}: no cells")
    return library, cells


def macro_clock_energy(library, path):
    """Internal energy per cycle of every clock pin, and whether it depends on the selects."""
    energy = {}
    steady = True
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            if pin.attributes.get("clock") != "true":
                continue
            values = set()
            for power in pin.find("internal_power"):
                edges = []
                for edge in ("rise_power", "fall_power"):
                    tables = power.find(edge)
                    if len(tables) != 1 or "values" not in tables[0].attributes:
                        raise InputError(f"{path}: {cell.name}/{pin.name} internal power without {edge}")
                    numbers = re.findall(r"[-+0-9.eE]+", tables[0].attributes["values"])
                    if len(numbers) != 1:
                        raise InputError(f"{path}: {cell.name}/{pin.name} {edge} is not one value")
                    edges.append(float(numbers[0]))
                values.add(sum(edges))
            if not values:
                raise InputError(f"{path}: clock pin {cell.name}/{pin.name} has no internal power")
            steady &= len(values) == 1
            energy[pin.name] = max(values)
    if not energy:
        raise InputError(f"{path}: no clock pin")
    return energy, steady


# ===================================================================
# Layout and netlist
# ===================================================================
def def_components(path):
    """Instance name to master from the COMPONENTS section of a DEF."""
    instances = {}
    declared = None
    record = []
    with open_input(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words == ["END", "COMPONENTS"]:
                break
            record += words
            if record and record[-1] == ";":
                if len(record) < 4 or record[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed component: {' '.join(record)}")
                name = record[1].replace("\\", "")
                if name in instances:
                    raise InputError(f"{path}:{number}: component {name} appears twice")
                instances[name] = record[2]
                record = []
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if record or not instances or len(instances) != declared:
        raise InputError(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


VERILOG_INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
VERILOG_CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or VERILOG_CONSTANT.match(part):
            continue
        names.append(part.lstrip("\\").replace(" ", ""))
    return names


def read_netlist(path):
    """Instance name to master and pin connections of a flat netlist."""
    with open_input(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    instances = {}
    modules = 0
    position = 0
    for statement in text.split(";"):
        start = position
        position += len(statement) + 1
        words = statement.split()
        while words and words[0] == "endmodule":
            words.pop(0)
            statement = statement.split("endmodule", 1)[1]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        if words[0] in DECLARATIONS:
            continue
        match = VERILOG_INSTANCE.fullmatch(statement.strip())
        if words[0] == "assign" or not match:
            line = text.count("\n", 0, start) + 1
            raise InputError(f"{path}:{line}: unparsed statement starting {words[0]!r}")
        name = match.group(2).lstrip("\\")
        body = match.group(3)
        pins = {pin: net_names(nets) for pin, nets in VERILOG_PIN.findall(body)}
        if VERILOG_PIN.sub("", body).replace(",", "").strip():
            raise InputError(f"{path}: unparsed connections of {name}")
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = (match.group(1), pins)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist has one")
    return instances


# ===================================================================
# Clock trace
# ===================================================================
# A clock gate cell is the u_gate of an RTL gate, or one of the copies
# that the clock tree makes of it (u_gate_<column>_<row>), so the gate is
# named by the RTL instance that holds it.
def gate_instance(name):
    return re.sub(r"\.u_gate(_\w+)?$", "", name)


def trace_clocks(ports, instances, cells):
    """Clock tree cells and register clock pins reached from the clock ports."""
    sinks = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, nets in pins.items():
            if cell is not None and cell.pins.get(pin) != "input":
                continue
            for net in nets:
                sinks[net].append((name, pin))

    tree = {}
    registers = {}
    stops = collections.Counter()
    queue = collections.deque((port, port) for port in ports)
    seen = set(ports)
    while queue:
        net, clock = queue.popleft()
        for name, pin in sinks.get(net, ()):
            master, pins = instances[name]
            cell = cells.get(master)
            if cell is None:
                stops[f"{master}/{pin}"] += 1
                continue
            if PHYSICAL.match(master):
                continue
            if cell.buffer or cell.inverter:
                outputs = cell.outputs()
                branch = clock
            elif cell.clock_gate and pin in cell.gate_clock:
                outputs = cell.gate_out
                branch = f"{clock} via {gate_instance(name)}"
            elif cell.register and pin in cell.clock_pins:
                registers[name] = clock
                continue
            else:
                stops[f"{master}/{pin}"] += 1
                continue
            tree[name] = clock
            for output in outputs:
                for driven in pins.get(output, ()):
                    if driven not in seen:
                        seen.add(driven)
                        queue.append((driven, branch))
    return tree, registers, stops


# ===================================================================
# Sign-off's power run
# ===================================================================
def read_power_table(path):
    rows = {}
    errors = []
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise InputError(f"{path}:1: columns {header}, expected {TABLE_COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                errors.append(f"{path}:{number}: unparsed row: {line.strip()[:100]}")
                continue
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                errors.append(f"{path}:{number}: total_w is not the sum of the three parts")
            if fields[0] in rows:
                errors.append(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        errors.append(f"{path}: no rows")
    return rows, errors


def read_report(path):
    with open_input(path) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    power = report.get("checks", {}).get("power", {})
    figures = {}
    for key in POWER_FIGURES:
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: no figure {key}")
        figures[key] = float(value)
    if power.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass ({power.get('status')})")
    texts = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    total = re.search(r"on the run (.*), mode (\w+), corner (\w+)", texts.get("total", ""))
    if not total:
        raise InputError(f"{path}: the power check names no run, mode and corner")
    workload_ns = power.get("figures", {}).get("workload_ns", {}).get("value")
    if not isinstance(workload_ns, (int, float)):
        raise InputError(f"{path}: no workload_ns figure")
    return {
        "figures": figures,
        "run": total.group(1),
        "mode": total.group(2),
        "corner": total.group(3),
        "annotated": texts.get("annotated", "?"),
        "workload_ns": float(workload_ns),
        "notes": power.get("notes", []),
    }


def read_power_run(folder):
    with open_input(os.path.join(folder, "power", "power.log")) as log:
        if "SCRIPT FINISHED" not in log.read():
            raise InputError(f"{folder}/power/power.log: sign-off's power run did not finish")
    with open_input(os.path.join(folder, "power", "power.tcl")) as script:
        text = script.read()
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not libraries or "instance_power" not in text:
        raise InputError(f"{folder}/power/power.tcl: no Liberty list or instance_power call")
    return [os.path.basename(name.strip('"')) for name in libraries.group(1).split()]


def read_clock_groups(path):
    clocks = {}
    group = set()
    with open_input(path) as log:
        for line in log:
            words = line.split()
            if words[:2] == ["GROUP", "clock"] and len(words) == 3:
                group.add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                clocks[words[1]] = float(words[2]) * 1e9
    if not clocks:
        raise InputError(f"{path}: no CLOCK lines")
    return clocks, group


def read_limits(path):
    with open_input(path) as file:
        try:
            limits = tomllib.loads(file.read())
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    adders = limits.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict) or not adders:
        raise InputError(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in adders.items()}


# ===================================================================
# Macro selects
# ===================================================================
SELECT_LINE = re.compile(r"SELECT (\S+)\.select_monitor cycles (\d+) unknown (\d+) write (\d+) unchanged (\d+)"
                         r" read (\d+) unwritten (\d+) both (\d+)$")
SELECT_FIELDS = ("cycles", "unknown", "write", "unchanged", "read", "unwritten", "both")


def read_selects(path, macros):
    wrappers = {}
    passed = False
    with open_input(path) as log:
        for line in log:
            line = line.strip()
            passed |= line == "BENCH PASS"
            match = SELECT_LINE.match(line)
            if match:
                wrappers[match.group(1)] = dict(zip(SELECT_FIELDS, map(int, match.groups()[1:])))
    if not passed:
        raise InputError(f"{path}: the workload run did not end with BENCH PASS")
    selects = {}
    for macro in macros:
        wrapper = macro.rsplit(".", 1)[0]
        found = [counts for path_name, counts in wrappers.items() if path_name.endswith("." + wrapper)]
        if len(found) != 1:
            raise InputError(f"{path}: {len(found)} select counts for {macro}")
        selects[macro] = found[0]
    if len(wrappers) != len(macros):
        raise InputError(f"{path}: {len(wrappers)} monitored wrappers, {len(macros)} macros placed")
    return selects


def read_activity(folder, macros):
    """Share of the run with csb0 and csb1 low, from sign-off's activity."""
    shares = {}
    pattern = re.compile(r'set "::so::activity\((.+)\.(csb[01])\)" \{(\S+) (\S+)\}')
    with open_input(os.path.join(folder, "activity", "activity.tcl")) as activity:
        for line in activity:
            if "csb" in line:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    shares[(name, match.group(2))] = 1.0 - float(match.group(4))
    cycles = None
    with open_input(os.path.join(folder, "activity", "run.log")) as log:
        for line in log:
            words = line.split()
            if words[:3] == ["SIGNOFF", "clock", "clk_core"] and len(words) == 5:
                cycles = int(words[4])
    if cycles is None:
        raise InputError(f"{folder}/activity/run.log: no clk_core cycle count")
    for macro in macros:
        for port in ("csb0", "csb1"):
            if (macro, port) not in shares:
                raise InputError(f"{folder}/activity/activity.tcl: no activity on {macro}/{port}")
    return shares, cycles


# ===================================================================
# Report
# ===================================================================
def add(row, values, count=1):
    row[0] += count
    for index, value in enumerate(values):
        row[index + 1] += value


def new_rows():
    return collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])


def title(text):
    print(text)
    print("-" * len(text))


def power_line(label, row, width, total, logic=None):
    count, internal, switching, leakage, power = row
    line = (f"{label:<{width}} {count:>10,d} {internal:>12.3f} {switching:>12.3f}"
            f" {leakage:>11.4f} {power:>10.3f} {100.0 * power / total:>7.1f}%")
    if logic:
        line += f" {100.0 * power / logic:>7.1f}%"
    print(line)


def power_header(label, width, logic=False):
    line = (f"{label:<{width}} {'instances':>10} {'internal mW':>12} {'switching mW':>12}"
            f" {'leakage mW':>11} {'total mW':>10} {'share':>8}")
    if logic:
        line += f" {'of L+C':>8}"
    print(line)


def main():
    parser = argparse.ArgumentParser(description="Break sign-off's power of the block down by cause")
    parser.add_argument("--signoff", required=True, help="sign-off folder with power/, activity/ and report.json")
    parser.add_argument("--instances", help="power table (default: power/instances.tsv of --signoff)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--slow-lib", required=True, help="standard-cell Liberty at ss")
    parser.add_argument("--sram-lib", required=True, help="SRAM Liberty (typical only)")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--selects", required=True, help="log of the workload run with the select monitor")
    args = parser.parse_args()
    try:
        errors = report(args)
    except InputError as error:
        errors = [str(error)]
    if errors:
        for error in errors[:20]:
            print(f"power_breakdown: {error}", file=sys.stderr)
        if len(errors) > 20:
            print(f"power_breakdown: {len(errors) - 20} more errors", file=sys.stderr)
        print("power_breakdown: FAIL", file=sys.stderr)
        sys.exit(1)


def report(args):
    errors = []

    # Inputs
    signoff = read_report(os.path.join(args.signoff, "report.json"))
    figures = signoff["figures"]
    libraries = read_power_run(args.signoff)
    clocks, signoff_clock_group = read_clock_groups(os.path.join(args.signoff, "power", "clocks.log"))
    adders = read_limits(args.limits)
    table_path = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
    table, table_errors = read_power_table(table_path)
    errors += table_errors
    slow_library, cells = read_cells(args.slow_lib)
    slow_unit = power_unit_mw(slow_library, args.slow_lib)
    sram_library, sram_cells = read_cells(args.sram_lib, keep_tables=True)
    sram_unit = power_unit_mw(sram_library, args.sram_lib)
    sram_energy, sram_steady = macro_clock_energy(sram_library, args.sram_lib)
    placed = def_components(args.layout)
    netlist = read_netlist(args.netlist)

    # Instance sets
    netlist_masters = {name: master for name, (master, _) in netlist.items()}
    if netlist_masters != placed:
        differing = sorted(set(netlist_masters.items()) ^ set(placed.items()))
        raise InputError(f"{args.netlist} and {args.layout} differ in {len(differing)} instances, such as {differing[0]}")
    missing = sorted(set(placed) - set(table))
    extra = sorted(set(table) - set(placed))
    for name in missing[:10]:
        errors.append(f"{name}: no row in {table_path}")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more placed instances have no row in {table_path}")
    if extra:
        errors.append(f"{len(extra)} rows of {table_path} are not placed, such as {extra[0]}")
    for name, (master, _) in table.items():
        if name in placed and placed[name] != master:
            errors.append(f"{name}: {master} in the power table, {placed[name]} placed")
    for master in sorted(set(placed.values())):
        if master not in cells and master not in sram_cells and not NO_DEVICES.match(master):
            errors.append(f"{master}: in neither Liberty")
    macros = sorted(name for name, master in placed.items() if master in sram_cells)
    if not macros:
        errors.append(f"no placed instance of a cell of {args.sram_lib}")

    # Clock tree
    nets = {net for _, pins in netlist.values() for connected in pins.values() for net in connected}
    ports = [port for port in clocks if port in nets]
    if sorted(ports) != sorted(clocks):
        errors.append(f"clock sources {sorted(set(clocks) - set(ports))} are not nets of the netlist")
    tree, clocked, stops = trace_clocks(ports, netlist, cells)

    # Classes
    classes = new_rows()
    parts = new_rows()
    repair = new_rows()
    tree_clocks = new_rows()
    register_clocks = new_rows()
    masters = new_rows()
    master_class = collections.defaultdict(collections.Counter)
    slow_leakage = collections.defaultdict(float)
    other_buffer_names = collections.Counter()
    register_names = set()
    no_leakage = set()
    for name, master in placed.items():
        cell = cells.get(master)
        stem = leaf(name)
        repaired = REPAIR_NAME.match(stem)
        if master in sram_cells:
            group = "macros"
        elif PHYSICAL.match(master):
            group = "physical cells"
        elif name in tree:
            group = "clock tree"
        elif cell is not None and cell.register:
            group = "registers"
            register_names.add(name)
        elif cell is not None and (cell.buffer or cell.inverter):
            if repaired:
                group = "repair buffers"
            elif SYNTHESIS_NAME.search(stem):
                group = "synthesis buffers"
            else:
                group = "other buffers"
                other_buffer_names[re.sub(r"\d+", "N", stem)] += 1
        else:
            group = "combinational logic"
        if name not in table:
            continue
        values = table[name][1]
        add(classes[group], values)
        if group not in ("macros", "physical cells"):
            add(masters[master], values)
            master_class[master][group] += values[3]
        if group == "combinational logic":
            if cell is not None and re.match(r"sky130_fd_sc_hd__conb_\d+$", master):
                part = "tie cells"
            elif repaired:
                part = "repair logic"
            elif SYNTHESIS_NAME.search(stem) or "$" in stem:
                part = "synthesis logic"
            else:
                part = "logic of other names"
            add(parts[part], values)
        if repaired and group in ("repair buffers", "combinational logic"):
            add(repair[(repaired.group(1), group)], values)
        if group == "clock tree":
            add(tree_clocks[tree[name]], values)
        if group == "registers":
            add(register_clocks[clocked.get(name, "no traced clock")], values)
        if master in sram_cells:
            leakage, unit = sram_cells[master].leakage, sram_unit
        elif cell is not None:
            leakage, unit = cell.leakage, slow_unit
        else:
            continue
        try:
            slow_leakage[group] += float(leakage) * unit
        except (TypeError, ValueError):
            no_leakage.add(master)
    unreached = sorted(register_names - set(clocked))
    errors += [f"{master}: no cell_leakage_power" for master in sorted(no_leakage)]

    # Macro adder, in the table or on top of it
    table_sum = sum(values[3] for _, values in table.values())
    adder_total = sum(adders.get(placed[name], 0.0) for name in macros)
    tolerance = TOLERANCE * figures["power_mw"]
    adder_on_top = abs(table_sum + adder_total - figures["power_mw"]) <= tolerance
    adder_in_table = not adder_on_top and abs(table_sum - figures["power_mw"]) <= tolerance
    if not adder_on_top and not adder_in_table:
        errors.append(f"the classes sum to {table_sum:.3f} mW, or {table_sum + adder_total:.3f} mW with the macro adder,"
                      f" but sign-off's power_mw is {figures['power_mw']:.3f} mW (more than {100 * TOLERANCE:.1f}% apart)")
    classes["macros"][4] += 0.0 if adder_in_table else adder_total
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for group in CLASSES:
        add(total, classes[group][1:], classes[group][0])
    if not adder_in_table:
        for key, index in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
            if abs(total[index] - figures[key]) > tolerance:
                errors.append(f"the classes' {key[:-3]} is {total[index]:.3f} mW, sign-off's {figures[key]:.3f} mW")
    if abs(classes["macros"][4] - figures["macro_power_mw"]) > tolerance:
        errors.append(f"the macros' power is {classes['macros'][4]:.3f} mW, sign-off's macro_power_mw {figures['macro_power_mw']:.3f} mW")

    # Selects
    selects = read_selects(args.selects, macros)
    activity, activity_cycles = read_activity(args.signoff, macros)
    for macro, counts in selects.items():
        if counts["cycles"] != activity_cycles:
            errors.append(f"{macro}: {counts['cycles']} clk_core cycles in the select run, {activity_cycles} in sign-off's activity run")
        if counts["unknown"]:
            errors.append(f"{macro}: {counts['unknown']} cycles with an unknown select")
        for port, key in (("csb0", "write"), ("csb1", "read")):
            share = counts[key] / counts["cycles"]
            if abs(share - activity[(macro, port)]) > 0.01:
                errors.append(f"{macro}/{port}: low in {100 * share:.1f}% of the select run's cycles,"
                              f" {100 * activity[(macro, port)]:.1f}% of sign-off's activity run")

    if errors:
        return errors

    # ---------------------------------------------------------------
    # Header
    # ---------------------------------------------------------------
    period = clocks.get("clk_core")
    power = figures["power_mw"]
    logic = power - classes["macros"][4]
    sram_names = sorted({placed[name] for name in macros})
    print("Power of the block by cause, from sign-off's power run and the routed netlist.")
    print("Written by scripts/power_breakdown.py (make power-breakdown).")
    print()
    print(f"{'Sign-off run':<16} {args.signoff}, power check pass, mode {signoff['mode']}, corner {signoff['corner']}")
    print(f"{'Liberty':<16} {', '.join(libraries)}")
    print(f"{'Workload':<16} {signoff['run']}, {signoff['workload_ns']:,.1f} ns, {activity_cycles:,d} clk_core cycles"
          f" of {period:.2f} ns, pins annotated {signoff['annotated']}")
    print(f"{'Layout':<16} {args.layout}, {len(placed):,d} instances, {len(macros)} macros")
    print(f"{'Power table':<16} {table_path}, {len(table):,d} rows")
    for master in sram_names:
        count = sum(1 for name in macros if placed[name] == master)
        where = "already in the table" if adder_in_table else "added to the table by sign-off"
        print(f"{'Macro adder':<16} {adders.get(master, 0.0):.1f} mW per {master} ([power] macro_mw),"
              f" {count} x = {count * adders.get(master, 0.0):.3f} mW, {where}")
    print(f"{'Closure':<16} table {table_sum:.3f} mW + adder {0.0 if adder_in_table else adder_total:.3f} mW"
          f" = {total[4]:.3f} mW, sign-off power_mw {power:.3f} mW ({100 * (total[4] - power) / power:+.4f}%)")
    print()

    # ---------------------------------------------------------------
    # Classes
    # ---------------------------------------------------------------
    width = 34
    title("1 Power by class (typical corner, workload activity)")
    power_header("class", width, logic=True)
    for group in CLASSES:
        if group == "other buffers" and not classes[group][0]:
            continue
        power_line(group, classes[group], width, power, None if group == "macros" else logic)
        if group == "macros":
            liberty = list(classes[group])
            liberty[4] -= 0.0 if adder_in_table else adder_total
            power_line("  Liberty power of the SRAM", [len(macros)] + liberty[1:], width, power)
            if not adder_in_table:
                print(f"{'  fixed adder ([power] macro_mw)':<{width}} {len(macros):>10,d} {'':>12} {'':>12}"
                      f" {'':>11} {adder_total:>10.3f} {100 * adder_total / power:>7.1f}%")
        if group == "combinational logic":
            for part in LOGIC_PARTS:
                if parts[part][0]:
                    power_line(f"  {part}", parts[part], width, power, logic)
    power_line("total", total, width, power)
    logic_row = [total[0] - classes["macros"][0]] + [total[index] - classes["macros"][index] for index in range(1, 4)] + [logic]
    power_line("logic and clock (total - macros)", logic_row, width, power, logic)
    print()
    print("Sign-off's own groups are listed below for comparison. Its clock group holds every cell with")
    print("an output on a clock network, its sequential group every register.")
    print()
    print(f"{'sign-off figure':<26} {'mW':>10}")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"):
        print(f"{key:<26} {figures[key]:>10.3f}")
    tree_only = sorted(set(tree) - signoff_clock_group)
    group_only = sorted(signoff_clock_group - set(tree))
    print(f"clock tree traced here: {len(tree)} cells; sign-off's clock group: {len(signoff_clock_group)};"
          f" only here: {len(tree_only)}; only in sign-off's group: {len(group_only)}")
    print()

    # ---------------------------------------------------------------
    # Clock tree and registers by clock
    # ---------------------------------------------------------------
    title("2 Clock tree and registers by clock")
    print("The tree is traced from the clock ports through buffers, inverters and clock gates.")
    print()
    clock_width = max([28] + [len(clock) + 1 for clock in set(tree_clocks) | set(register_clocks)])
    print(f"{'clock':<{clock_width}} {'tree cells':>10} {'tree mW':>10} {'registers':>10} {'register mW':>12}")
    for clock in sorted(set(tree_clocks) | set(register_clocks)):
        print(f"{clock:<{clock_width}} {tree_clocks[clock][0]:>10,d} {tree_clocks[clock][4]:>10.3f}"
              f" {register_clocks[clock][0]:>10,d} {register_clocks[clock][4]:>12.3f}")
    print()
    register_units = new_rows()
    for name, clock in clocked.items():
        unit = re.sub(r"\[\d+\]", "[]", name.split(".")[0]) if "." in name else "(top)"
        add(register_units[(unit, clock)], table[name][1])
    print("Registers by unit and clock are listed below, by power.")
    print()
    print(f"{'unit':<16} {'clock':<{clock_width}} {'registers':>10} {'total mW':>10} {'uW each':>9}")
    for (unit, clock), row in sorted(register_units.items(), key=lambda item: -item[1][4]):
        print(f"{unit:<16} {clock:<{clock_width}} {row[0]:>10,d} {row[4]:>10.3f} {1e3 * row[4] / row[0]:>9.2f}")
    print()
    tree_masters = new_rows()
    for name in tree:
        add(tree_masters[placed[name]], table[name][1])
    power_header("clock tree master", width)
    for master, row in sorted(tree_masters.items(), key=lambda item: -item[1][4]):
        power_line(master, row, width, power)
    stopped = ", ".join(f"{pin} {count}" for pin, count in sorted(stops.items()))
    print()
    print(f"Clock nets also reach: {stopped or 'nothing else'}.")
    repair_named = sum(1 for name in tree if REPAIR_NAME.match(leaf(name)))
    print(f"Cells on the clock tree with a repair name: {repair_named}."
          f" Registers on no traced clock: {len(unreached)}.")
    clock_named = sum(1 for name, master in placed.items()
                      if name not in tree and re.match(r"clkbuf_|clknet_|clk_", leaf(name)))
    data_clkbuf = sum(1 for name, master in placed.items()
                      if name not in tree and re.search(r"__clkbuf_\d+$", master))
    print(f"Cells of a clkbuf master off the clock tree (data buffers): {data_clkbuf}."
          f" Cells with a clock-tree name off the tree: {clock_named}.")
    print()

    # ---------------------------------------------------------------
    # Repair
    # ---------------------------------------------------------------
    title("3 Cells inserted by placement and repair, by name")
    steps = dict(REPAIR_NAMES)
    power_header("name prefix and class", width, logic=True)
    for (prefix, group), row in sorted(repair.items(), key=lambda item: -item[1][4]):
        power_line(f"{prefix} ({'buffers' if group == 'repair buffers' else 'logic'})", row, width, power, logic)
    buffer_power = sorted((table[name][1][3] for name, master in placed.items()
                           if name in table and REPAIR_NAME.match(leaf(name)) and name not in tree
                           and master in cells and (cells[master].buffer or cells[master].inverter)), reverse=True)
    if buffer_power:
        print()
        for top in (100, 1000, 2000):
            if top < len(buffer_power):
                print(f"The {top:,d} repair buffers of highest power carry {sum(buffer_power[:top]):.3f} mW,"
                      f" {100 * sum(buffer_power[:top]) / sum(buffer_power):.0f}% of the class.")
    print()
    print("Name prefixes are read as follows:")
    for prefix, step in REPAIR_NAMES:
        found = sum(row[0] for (name, _), row in repair.items() if name == prefix)
        print(f"  {prefix:<12} {step:<32} {found:>7,d} instances")
    if other_buffer_names:
        print("Buffers of other names: " + ", ".join(f"{name} {count}" for name, count in other_buffer_names.most_common()))
    print("Synthesis buffers are buffers and inverters with the synthesis names (_N_).")
    print()

    # ---------------------------------------------------------------
    # Masters
    # ---------------------------------------------------------------
    title("4 Top 10 cell masters by logic and clock power")
    print(f"{'master':<34} {'instances':>10} {'total mW':>10} {'of L+C':>8} {'uW each':>9}  main class")
    for master, row in sorted(masters.items(), key=lambda item: -item[1][4])[:10]:
        main_class = master_class[master].most_common(1)[0][0]
        print(f"{master:<34} {row[0]:>10,d} {row[4]:>10.3f} {100 * row[4] / logic:>7.1f}%"
              f" {1e3 * row[4] / row[0]:>9.2f}  {main_class}")
    print()

    # ---------------------------------------------------------------
    # Leakage at ss
    # ---------------------------------------------------------------
    title("5 Leakage at the slow corner")
    print(f"Sum of cell_leakage_power of every placed instance, from {os.path.basename(args.slow_lib)}")
    print(f"(leakage_power_unit {slow_library.attributes['leakage_power_unit']}). The SRAM has a typical view only,")
    print(f"so its figure is the typical one from {os.path.basename(args.sram_lib)}. Fill and tap")
    print("cells have no Liberty view and no devices, and count as zero.")
    print()
    print(f"{'class':<{width}} {'instances':>10} {'ss uW':>10} {'typical uW':>11}")
    slow_total = 0.0
    for group in CLASSES:
        if group == "other buffers" and not classes[group][0]:
            continue
        slow_total += slow_leakage[group]
        print(f"{group:<{width}} {classes[group][0]:>10,d} {1e3 * slow_leakage[group]:>10.2f} {1e3 * classes[group][3]:>11.2f}")
    print(f"{'total':<{width}} {total[0]:>10,d} {1e3 * slow_total:>10.2f} {1e3 * total[3]:>11.2f}")
    logic_slow = slow_total - slow_leakage["macros"]
    print(f"{'logic and clock':<{width}} {logic_row[0]:>10,d} {1e3 * logic_slow:>10.2f} {1e3 * logic_row[3]:>11.2f}")
    print()

    # ---------------------------------------------------------------
    # Macro selects
    # ---------------------------------------------------------------
    title("6 Macro port selects in the workload")
    print("Port 0 only writes (web0 tied low, wmask0 all ones) and port 1 only reads, so a select of port 0")
    print("is a write and a select of port 1 a read. Counts are clk_core rising edges of the workload run on")
    print("the RTL with the select monitor. A read of a word that was never written in the run returns no")
    print("defined data, so the design cannot use it. It is the only select without a usable access that")
    print("the pins show. Whether the data of the other reads is used further on cannot be told there.")
    print("A write that stores the word already held is counted as unchanged. It is still an access.")
    print()
    print(f"{'macro':<18} {'cycles':>7} {'writes':>7} {'unchgd':>7} {'p0 idle':>7} {'reads':>7}"
          f" {'unwrtn':>7} {'p1 idle':>7} {'both':>7} {'neither':>7} {'so p0%':>7} {'so p1%':>7}")
    idle_energy = 0.0
    for macro in macros:
        counts = selects[macro]
        cycles = counts["cycles"]
        neither = cycles - counts["write"] - counts["read"] + counts["both"]
        print(f"{macro:<18} {cycles:>7,d} {counts['write']:>7,d} {counts['unchanged']:>7,d}"
              f" {cycles - counts['write']:>7,d} {counts['read']:>7,d} {counts['unwritten']:>7,d}"
              f" {cycles - counts['read']:>7,d} {counts['both']:>7,d} {neither:>7,d}"
              f" {100 * activity[(macro, 'csb0')]:>6.1f}% {100 * activity[(macro, 'csb1')]:>6.1f}%")
        idle_energy += (cycles - counts["write"]) / cycles * sram_energy.get("clk0", 0.0)
        idle_energy += (cycles - counts["read"]) / cycles * sram_energy.get("clk1", 0.0)
    print()
    print("so p0% and so p1% give the share of time with csb0 and csb1 low in sign-off's activity (netlist run).")
    energy = ", ".join(f"{pin} {value:.2f} pJ" for pin, value in sorted(sram_energy.items()))
    if sram_steady:
        print(f"The SRAM Liberty gives each clock pin the same internal energy per cycle whether the port is")
        print(f"selected or not ({energy}), so sign-off's macro power does not depend on the selects.")
        print(f"Were each port clocked only in its selected cycles, the Liberty power of the {len(macros)} macros")
        print(f"would fall by {idle_energy / period:.2f} mW of {classes['macros'][1]:.2f} mW (estimate on the typical-only view).")
    else:
        print(f"The SRAM Liberty's internal energy per cycle depends on the selects ({energy}).")
    print()

    # ---------------------------------------------------------------
    # Notes
    # ---------------------------------------------------------------
    title("7 Notes")
    for note in signoff["notes"]:
        print(f"Sign-off: {note}.")
    print("Classes are exclusive and checked to sum to sign-off's power_mw within 0.1%.")
    print("A cell reached from a clock port through buffers, inverters and clock gates is clock tree")
    print("whatever its name. The remaining buffers and inverters are repair buffers by their repair name")
    print("or synthesis buffers by their synthesis name. Repair cells of other functions count as")
    print("combinational logic (repair logic).")
    return []


if __name__ == "__main__":
    main()
