#!/usr/bin/env python3
# ===================================================================
# check_handoff.py : hand-off views read back against the layout
# ===================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", help="DEF of the hand-off")
parser.add_argument("--db", help="database of the hand-off")
parser.add_argument("--gds", help="GDS of the hand-off")
parser.add_argument("--source-def")
parser.add_argument("--source-db")
parser.add_argument("--source-gds")
parser.add_argument("--lef")
parser.add_argument("--netlist", help="netlist without supply pins")
parser.add_argument("--netlist-pg", help="netlist with supply pins")
parser.add_argument("--liberty", action="append", default=[], help="fdc_MODE_CORNER.lib")
parser.add_argument("--spef", action="append", default=[], help="fdc_CORNER.spef")
parser.add_argument("--sdc", action="append", default=[], help="fdc_MODE.sdc")
parser.add_argument("--period", type=float, help="clk_core period of the functional mode, ns")
parser.add_argument("--tech-lef")
parser.add_argument("--cell-lef")
parser.add_argument("--sram-lef")
parser.add_argument("--cell-lib-dir", help="folder of the cells' Liberty, one file per corner")
parser.add_argument("--sram-lib")
parser.add_argument("--work", required=True, help="folder for the timing sessions")
parser.add_argument("--tolerance", type=float, default=0.05, help="clock-to-output, ns")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--signoff", help="sign-off folder of the revision: report.json, timing/MODE/CORNER/sta.tcl and sta.tsv")
parser.add_argument("--signoff-mode", action="append", default=[], help="mode in which each SPEF is held to sign-off's slack")
parser.add_argument("--endpoints", type=int, default=100, help="worst endpoints of each check compared with sign-off")
parser.add_argument("--slack-tolerance", type=float, default=0.05, help="slack against sign-off's, ns")
parser.add_argument("--jobs", type=int, default=3, help="slack timing sessions at once, one thread each")
parser.add_argument("--top", default="fdc")
args = parser.parse_args()

FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
SIGNAL_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"
PIN_REACH_UM = 1.0
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_PIN = 16
GDS_DRAWING = 20
SLOW_TO_FAST = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

failures = 0


def report(passed, message):
    global failures
    if not passed:
        failures += 1
    print(("PASS  " if passed else "FAIL  ") + message)


def fail(message):
    report(False, message)


def plain(name):
    return name.replace("\\", "")


def listed(names, count=8):
    names = sorted(names)
    text = " ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_sets(label, what, expected, found):
    missing = expected - found
    extra = found - expected
    if missing:
        fail(f"{label}: {what} missing: {listed(missing)}")
    if extra:
        fail(f"{label}: {what} not in the layout: {listed(extra)}")
    if not missing and not extra:
        report(True, f"{label}: {len(expected)} {what}, as in the layout")
    return not missing and not extra


# ===================================================================
# Readers
# ===================================================================
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, origin, orient):
    x0, y0 = ORIENT[orient](rect[0], rect[1])
    x1, y1 = ORIENT[orient](rect[2], rect[3])
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
            max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def read_def(path):
    layout = {"dbu": None, "die": None, "pins": {}, "components": {}, "straps": [], "nets": set()}
    section = None
    statement = ""
    net = None
    number = r"(-?\d+|\*)"
    stripe = re.compile(rf"(?:ROUTED|NEW)\s+{STRAP_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        rf"\(\s*{number}\s+{number}\s*\)\s+\(\s*{number}\s+{number}\s*\)")
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(values[:4])
                elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    layout["components"][plain(match.group(1))] = match.group(2)
            elif section == "PINS":
                statement += line
                if statement.rstrip().endswith(";"):
                    pin = read_def_pin(statement)
                    layout["pins"][pin["name"]] = pin
                    statement = ""
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = stripe.search(line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) // 2
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    layout["straps"].append((net, rect))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = plain(match.group(1))
                elif re.match(r"\s*(\+ ROUTED|NEW) ", line):
                    layout["nets"].add(net)
    for key in ("dbu", "die"):
        if layout[key] is None:
            raise ValueError(f"no {key.upper()} statement")
    if not layout["pins"] or not layout["components"]:
        raise ValueError("no PINS or COMPONENTS section")
    return layout


def read_def_pin(statement):
    name = plain(re.match(r"\s*- (\S+)", statement).group(1))
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    shapes = []
    for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            raise ValueError(f"pin {name} has no placement")
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *corners in re.findall(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            shapes.append((layer, placed_rect(tuple(int(value) for value in corners), origin, place.group(3))))
    return {"name": name, "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}


def read_lef(path, dbu):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    block = None
    scale = lambda value: int(round(float(value) * dbu))
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["name"]:
                macro["size"] = (scale(words[1]), scale(words[3]))
            elif words[0] == "PIN":
                pin = {"name": plain(words[1]), "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
                block = "PIN"
            elif words[0] == "OBS":
                block = "OBS"
            elif words[0] == "DIRECTION" and block == "PIN":
                pin["direction"] = words[1]
            elif words[0] == "USE" and block == "PIN":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and block in ("PIN", "OBS"):
                layer = words[1]
            elif words[0] == "RECT" and block in ("PIN", "OBS"):
                values = [word for word in words[1:] if word not in (";", "MASK")]
                rect = tuple(scale(value) for value in values[-4:])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if block == "PIN":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif words[0] == "END" and len(words) > 1 and pin and plain(words[1]) == pin["name"]:
                pin["shapes"].sort()
                pin = None
                block = None
            elif words[0] == "END" and len(words) == 1 and block == "OBS":
                block = None
    if macro["name"] is None or macro["size"] is None:
        raise ValueError("no MACRO with a SIZE")
    if not macro["pins"]:
        raise ValueError("no PIN")
    return macro


def bits(name, range_text):
    if not range_text:
        return [name]
    high, low = (int(value) for value in range_text.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist(path):
    header = None
    ports = {}
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    statement = ""
    with open(path) as text:
        for line in text:
            if header is None:
                statement += line
                match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", statement, re.S)
                if match:
                    if match.group(1) != args.top:
                        raise ValueError(f"top module is {match.group(1)}, not {args.top}")
                    header = [name.strip() for name in match.group(2).replace("\n", " ").split(",")]
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+:\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                for bit in bits(plain(match.group(3)), match.group(2)):
                    ports[bit] = match.group(1)
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                name = plain(match.group(2))
                if name in instances:
                    raise ValueError(f"instance {name} twice")
                instances[name] = match.group(1)
    if header is None:
        raise ValueError("no module header")
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(header) != declared:
        raise ValueError("header and declarations list different ports")
    return ports, instances


def read_spef(path):
    names = {}
    design = None
    units = {}
    nets = {}
    in_map = False
    with open(path) as text:
        for line in text:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif re.match(r"\*(T|C)_UNIT ", line):
                units[line[1]] = " ".join(line.split()[1:])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, capacitance = line.split()[:3]
                nets[plain(names.get(name, name))] = float(capacitance)
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                key, value = line.split()[:2]
                names[key] = value
            elif line.startswith("*PORTS"):
                in_map = False
    if design is None:
        raise ValueError("no *DESIGN")
    return design, units, nets


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    """Groups as (name, arguments, attributes, subgroups)."""
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    sub_attributes, sub_groups = group_body()
                    position += 1
                    groups.append((name, arguments, sub_attributes, sub_groups))
                else:
                    attributes.setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unparsed token {tokens[position]!r} after {name}")
        return attributes, groups

    attributes, groups = group_body()
    if position != len(tokens) or len(groups) != 1 or groups[0][0] != "library":
        raise ValueError("not one library group")
    return groups[0]


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item]


def table_value(table, templates, point):
    name, arguments, attributes, _ = table
    template = templates.get(arguments[0], {}) if arguments else {}
    variables = [template.get(f"variable_{axis}") for axis in (1, 2) if template.get(f"variable_{axis}")]
    indexes = []
    for axis, variable in enumerate(variables, 1):
        given = attributes.get(f"index_{axis}") or template.get(f"index_{axis}")
        indexes.append(numbers(given[0][0]))
    rows = [numbers(row) for row in attributes["values"][0]]
    grid = numpy.array(rows).reshape([len(index) for index in indexes] or [1])

    def interpolate(index, values, target):
        if len(index) == 1:
            return values[0]
        upper = min(max(1, int(numpy.searchsorted(index, target))), len(index) - 1)
        x0, x1 = index[upper - 1], index[upper]
        return values[upper - 1] + (values[upper] - values[upper - 1]) * (target - x0) / (x1 - x0)

    if not variables:
        return float(grid.flat[0])
    if len(variables) == 1:
        return interpolate(indexes[0], grid, point[variables[0]])
    along = [interpolate(indexes[1], grid[row], point[variables[1]]) for row in range(len(indexes[0]))]
    return interpolate(indexes[0], along, point[variables[0]])


class Raster:
    """Rectangles on the grid of all their edges, within a box."""

    def __init__(self, box, rects, dbu):
        self.box = box
        self.dbu = dbu
        rects = [self.clip(rect) for rect in rects]
        self.xs = sorted({box[0], box[2]} | {rect[0] for rect in rects} | {rect[2] for rect in rects})
        self.ys = sorted({box[1], box[3]} | {rect[1] for rect in rects} | {rect[3] for rect in rects})
        self.x_index = {value: index for index, value in enumerate(self.xs)}
        self.y_index = {value: index for index, value in enumerate(self.ys)}

    def clip(self, rect):
        x0, y0, x1, y1 = self.box
        return (max(rect[0], x0), max(rect[1], y0), min(rect[2], x1), min(rect[3], y1))

    def grid(self, rects):
        cells = numpy.zeros((len(self.ys) - 1, len(self.xs) - 1), bool)
        for rect in rects:
            x0, y0, x1, y1 = self.clip(rect)
            if x1 > x0 and y1 > y0:
                cells[self.y_index[y0]:self.y_index[y1], self.x_index[x0]:self.x_index[x1]] = True
        return cells

    def area(self, cells):
        sizes = numpy.outer(numpy.diff(self.ys), numpy.diff(self.xs)).astype(float) / self.dbu ** 2
        return sizes[cells].sum()

    def first(self, cells):
        row, column = (int(index[0]) for index in numpy.nonzero(cells))
        return self.xs[column] / self.dbu, self.ys[row] / self.dbu


# ===================================================================
# Timing sessions
# ===================================================================
SESSION_TCL = r"""
set_thread_count 2
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
}

puts "handoff-check: reading constraints"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "handoff-check: ERROR $message"
    exit 1
}
puts "handoff-check: constraints read"

set out [open $::env(CHECK_OUTPUT).tmp w]
if {$::env(CHECK_TASK) eq "timing"} {
    # The models hold delays without derate, and so does the reference
    read_spef $::env(CHECK_SPEF)
    unset_timing_derate
    report_worst_slack -max
    report_worst_slack -min

    foreach port [get_ports *] {
        puts $out [join [list port [get_full_name $port] [get_property $port direction]] \t]
    }

    # Arrivals at each output by launching clock
    foreach port [all_outputs] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach side {max min} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock clock_edge]} {
                        puts $out [join [list arrival [get_full_name $port] $clock $clock_edge $side $edge \
                            [sta::time_sta_ui [$path arrival]]] \t]
                    }
                }
                $paths finish
            }
        }
    }

    # Checks that each input reaches
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        lappend data_inputs $port
        set found {}
        foreach side {max min} {
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [$end target_clk]
                if {$clock eq "NULL"} continue
                dict set found [list [get_name $clock] [[$end target_clk_edge] transition] $side] 1
            }
        }
        foreach key [dict keys $found] {
            puts $out [join [list check [get_full_name $port] {*}$key] \t]
        }
    }

    # Paths from an input straight to an output
    foreach end [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1000] {
        puts $out [join [list through [get_full_name [get_property $end startpoint]] \
                             [get_full_name [get_property $end endpoint]]] \t]
    }
}
puts $out done
close $out
file rename -force $::env(CHECK_OUTPUT).tmp $::env(CHECK_OUTPUT)
"""


def run_session(task, sdc, corner, spef=""):
    """Runs one openroad session; returns (records, warnings) or raises."""
    os.makedirs(args.work, exist_ok=True)
    for option in ("tech_lef", "cell_lef", "sram_lef", "cell_lib_dir", "sram_lib", "netlist"):
        if not getattr(args, option):
            raise ValueError(f"--{option.replace('_', '-')} not given")
    cell_lib = os.path.join(args.cell_lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
    inputs = [args.tech_lef, args.cell_lef, args.sram_lef, cell_lib, args.sram_lib, args.netlist, sdc] + ([spef] if spef else [])
    digest = hashlib.sha256(SESSION_TCL.encode() + task.encode())
    for path in inputs:
        digest.update(sha256(path).encode())
    stem = os.path.join(args.work, f"{task}_{digest.hexdigest()[:16]}")
    output = stem + ".tsv"
    log = stem + ".log"
    if not os.path.isfile(output):
        with open(stem + ".tcl", "w") as script:
            script.write(SESSION_TCL)
        environment = dict(os.environ,
                           CHECK_LEFS=" ".join(inputs[:3]), CHECK_LIBS=" ".join(inputs[3:5]),
                           CHECK_NETLIST=args.netlist, CHECK_TOP=args.top, CHECK_SPEF=spef,
                           CHECK_SDC=sdc, CHECK_TASK=task, CHECK_OUTPUT=output)
        with open(log, "w") as stream:
            try:
                result = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", stem + ".tcl"],
                                        stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=3600)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise ValueError(f"openroad did not run: {error}")
        if result.returncode != 0 or not os.path.isfile(output):
            raise ValueError(f"openroad session failed, see {log}")
    with open(log) as stream:
        text = stream.read()
    if "handoff-check: constraints read" not in text:
        raise ValueError(f"no end of the constraints in {log}")
    reading = text.partition("handoff-check: reading constraints")[2].partition("handoff-check: constraints read")[0]
    warnings = [line for line in reading.splitlines() if re.search(r"WARNING|ERROR|Error", line)]
    with open(output) as stream:
        records = [line.rstrip("\n").split("\t") for line in stream]
    if not records or records[-1] != ["done"]:
        raise ValueError(f"timing session output {output} is cut short")
    return records[:-1], warnings


def sdc_without_driving_cells(path):
    with open(path) as stream:
        text = stream.read()
    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, "nodrive_" + os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(re.sub(r"(?m)^set_driving_cell\b.*$", "", text))
    return copy, text


def port_loads(sdc_text):
    loads = {}
    pattern = r"(?m)^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]"
    for value, listed_names, name in re.findall(pattern, sdc_text):
        for port in (listed_names or name).split():
            loads[plain(port)] = float(value)
    return loads


# ===================================================================
# Slack against sign-off's
# ===================================================================
# One mode and corner timed as sign-off's sta.tcl times its own layout:
# its Liberty files, SDC, variables and settings, with the hand-off
# netlist and SPEF. With sign-off's own SPEF it gives sign-off's slack
# at every endpoint to the last digit of sta.tsv.
SLACK_TCL = r"""
suppress_message STA 1212
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

proc read_parasitics {} {
    set divider /
    set channel [open $::env(CHECK_SPEF)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $::env(CHECK_SPEF)
    sta::set_path_divider /
}
read_parasitics

source $::env(CHECK_HELPER)
set ::clock_tree_built 1

# As in sign-off's sta.tcl: a latency on a pin is left out, and supply
# ports take no load.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { real_clock_latency_cmd $clock $pin {*}$args }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
}

puts "handoff-check: reading constraints"
foreach {name value} $::env(CHECK_VARS) { set ::$name $value; set ::env($name) $value }
set here [pwd]
cd $::env(CHECK_ROOT)
foreach file $::env(CHECK_SDC) { source $file }
cd $here
puts "handoff-check: constraints read"
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

sta::worst_slack_cmd max
set out [open $::env(CHECK_OUTPUT).tmp w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        puts $out [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
                             [get_full_name [$end pin]]] \t]
    }
    puts $out [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
puts $out done
close $out
file rename -force $::env(CHECK_OUTPUT).tmp $::env(CHECK_OUTPUT)
"""

SIDES = (("max", "setup"), ("min", "hold"))


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def read_signoff_script(path):
    """The Liberty files, SDC files, variables, root and helper of sign-off's sta.tcl."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set ::so::(libs|sdc|vars|root|helper) (.*)$", line.rstrip("\n"))
            if match:
                value = match.group(2)
                listed_value = re.fullmatch(r"\[list ?(.*)\]", value)
                words = shlex.split(listed_value.group(1) if listed_value else value)
                settings[match.group(1)] = words if listed_value else (words[0] if words else "")
    missing = [key for key in ("libs", "sdc", "vars", "root", "helper") if key not in settings]
    if missing:
        raise ValueError(f"no {' '.join('::so::' + key for key in missing)}")
    if len(settings["vars"]) % 2:
        raise ValueError("::so::vars is no list of names and values")
    settings["vars"] = dict(zip(settings["vars"][0::2], settings["vars"][1::2]))
    absent = [file for file in settings["libs"] + settings["sdc"] + [settings["helper"]] if not os.path.isfile(file)]
    if not settings["libs"] or not settings["sdc"]:
        raise ValueError("no Liberty or SDC file")
    if absent:
        raise ValueError(f"files missing: {listed(absent, 3)}")
    if not os.path.isdir(settings["root"]):
        raise ValueError(f"root {settings['root']} missing")
    return settings


def read_slacks(path, signoff):
    """{(side, endpoint): worst slack} and {side: worst} of sign-off's sta.tsv or of a session's output."""
    slacks = {}
    worst = {}
    last = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            last = fields
            if fields[0] == "slack":
                # sign-off: slack side role port slack pin start; session: slack side role slack pin
                side, value, pin = (fields[1], fields[4], fields[5]) if signoff else (fields[1], fields[3], fields[4])
                key = (side, pin)
                slacks[key] = min(slacks.get(key, float(value)), float(value))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    if last != (["end"] if signoff else ["done"]):
        raise ValueError("cut short, no end line")
    for side, word in SIDES:
        if not any(key[0] == side for key in slacks):
            raise ValueError(f"no {word} slack")
    return slacks, worst


def slack_session(mode, corner, spef, settings):
    """A job for run_slack_sessions: its script, environment and output."""
    lefs = [args.tech_lef, args.cell_lef, args.sram_lef]
    inputs = lefs + settings["libs"] + [args.netlist, spef] + settings["sdc"] + [settings["helper"]]
    digest = hashlib.sha256(SLACK_TCL.encode() + repr((settings["vars"], settings["root"], inputs)).encode())
    for path in inputs:
        digest.update(sha256(path).encode())
    stem = os.path.join(args.work, f"slack_{mode}_{corner}_{digest.hexdigest()[:16]}")
    environment = dict(os.environ, CHECK_LEFS=tcl_list(lefs), CHECK_LIBS=tcl_list(settings["libs"]),
                       CHECK_NETLIST=os.path.abspath(args.netlist), CHECK_TOP=args.top, CHECK_SPEF=os.path.abspath(spef),
                       CHECK_HELPER=settings["helper"], CHECK_SDC=tcl_list(settings["sdc"]),
                       CHECK_VARS=tcl_list(item for pair in settings["vars"].items() for item in pair),
                       CHECK_ROOT=settings["root"], CHECK_OUTPUT=os.path.abspath(stem + ".tsv"))
    return {"stem": stem, "output": stem + ".tsv", "log": stem + ".log", "environment": environment}


def run_slack_session(job):
    """Runs one session unless its output is there; returns an error text or None."""
    if os.path.isfile(job["output"]):
        return None
    with open(job["stem"] + ".tcl", "w") as script:
        script.write(SLACK_TCL)
    with open(job["log"], "w") as stream:
        try:
            result = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", job["stem"] + ".tcl"],
                                    stdout=stream, stderr=subprocess.STDOUT, env=job["environment"], timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"openroad did not run: {error}"
    if result.returncode != 0 or not os.path.isfile(job["output"]):
        return f"openroad session failed, see {job['log']}"
    return None


# ===================================================================
# Views present, copies of the revision's own
# ===================================================================
views = [args.def_file, args.db, args.gds, args.lef, args.netlist, args.netlist_pg] + args.liberty + args.spef + args.sdc
present = set()
for path in [view for view in views if view]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
    elif os.path.getsize(path) == 0:
        fail(f"empty {path}")
    else:
        present.add(path)
        report(True, f"view {path} ({os.path.getsize(path)} bytes)")

for copy, source in ((args.def_file, args.source_def), (args.db, args.source_db), (args.gds, args.source_gds)):
    if copy in present and source:
        if not os.path.isfile(source):
            fail(f"copy {copy}: source {source} missing")
        elif sha256(copy) != sha256(source):
            fail(f"copy {copy}: differs from {source}")
        else:
            report(True, f"copy {copy}: equal to {source}")

layout = None
if args.def_file in present:
    try:
        layout = read_def(args.def_file)
    except (ValueError, OSError, AttributeError) as error:
        fail(f"def {args.def_file}: {error}")


def need_layout(label):
    if layout is None:
        fail(f"{label}: no DEF read, nothing compared")
        return False
    return True


# ===================================================================
# GDS outline and pins
# ===================================================================
# Pin shapes of the top cell stand on the pin datatype, and a copy on
# the drawing datatype is what the chip's wires connect to.
def gds_pins(library, cell, scale):
    by_layer = {}
    for name, pin in layout["pins"].items():
        for layer, rect in pin["shapes"]:
            box = klayout.db.Box(*(int(round(value / scale)) for value in rect))
            by_layer.setdefault(layer, []).append((name, box))
    missing = set()
    for layer, boxes in by_layer.items():
        expected = klayout.db.Region([box for _, box in boxes])
        for datatype in (GDS_PIN, GDS_DRAWING):
            index = library.find_layer(GDS_LAYERS[layer], datatype)
            shapes = klayout.db.Region(cell.shapes(index)) if index is not None else klayout.db.Region()
            uncovered = expected - shapes.interacting(expected)
            for name, box in boxes:
                if not uncovered.interacting(klayout.db.Region(box)).is_empty():
                    missing.add(f"{name}/{datatype}")
    return missing


if args.gds in present and need_layout(f"gds {args.gds}"):
    label = f"gds {args.gds}"
    try:
        import klayout.db
        library = klayout.db.Layout()
        library.read(args.gds)
        tops = [cell.name for cell in library.top_cells()]
        if tops != [args.top]:
            fail(f"{label}: top cells {' '.join(tops)}, not {args.top} alone")
        else:
            top = library.cell(args.top)
            scale = library.dbu * layout["dbu"]
            box = top.bbox()
            outline = tuple(int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top))
            if outline != layout["die"]:
                fail(f"{label}: bounding box {outline} differs from the DEF die {layout['die']}")
            else:
                report(True, f"{label}: top cell {args.top}, bounding box equal to the die")
            missing = gds_pins(library, top, scale)
            if missing:
                fail(f"{label}: DEF pin shapes missing on their pin or drawing datatype: {listed(missing)}")
            else:
                report(True, f"{label}: every DEF pin shape on its pin and drawing datatypes")
    except (ImportError, OSError, RuntimeError, KeyError) as error:
        fail(f"{label}: not read ({error})")

# ===================================================================
# Abstract pins and obstructions against the DEF
# ===================================================================
if args.lef in present and need_layout(f"lef {args.lef}"):
    label = f"lef {args.lef}"
    try:
        macro = read_lef(args.lef, layout["dbu"])
    except (ValueError, OSError, IndexError) as error:
        macro = None
        fail(f"{label}: {error}")
    if macro:
        x0, y0, x1, y1 = layout["die"]
        if macro["name"] != args.top:
            fail(f"{label}: macro {macro['name']}, not {args.top}")
        if (x0, y0) != (0, 0) or macro["size"] != (x1 - x0, y1 - y0):
            fail(f"{label}: SIZE {macro['size']} differs from the DEF die {layout['die']}")
        else:
            report(True, f"{label}: SIZE equal to the die")

        compare_sets(label, "pins", set(layout["pins"]), set(macro["pins"]))
        wrong = []
        for name in set(layout["pins"]) & set(macro["pins"]):
            for key in ("direction", "use", "shapes"):
                if macro["pins"][name][key] != layout["pins"][name][key]:
                    wrong.append(f"{name} {key}")
        if wrong:
            fail(f"{label}: pins that differ from the DEF in direction, use or layer and location: {listed(wrong)}")
        else:
            report(True, f"{label}: every pin has the DEF's direction, use, layers and shapes")

        pins_on = {}
        for name, pin in layout["pins"].items():
            for layer, rect in pin["shapes"]:
                pins_on.setdefault(layer, []).append((name, rect))
        reach = int(PIN_REACH_UM * layout["dbu"])
        straps = [rect for _, rect in layout["straps"]]
        unexpected = set(macro["obstructions"]) - set(SIGNAL_LAYERS) - {STRAP_LAYER}
        if unexpected:
            fail(f"{label}: obstructions on {' '.join(sorted(unexpected))}")

        for layer in SIGNAL_LAYERS + [STRAP_LAYER]:
            obstructions = macro["obstructions"].get(layer, [])
            pins = pins_on.get(layer, [])
            pin_rects = [rect for _, rect in pins]
            near = [(a - reach, b - reach, c + reach, d + reach) for a, b, c, d in pin_rects]
            plane = Raster(layout["die"], obstructions + near + straps + pin_rects, layout["dbu"])
            covered = plane.grid(obstructions)
            outside = [rect for rect in obstructions if rect != plane.clip(rect)]
            if outside:
                fail(f"{label}: {len(outside)} obstructions on {layer} reach outside the die")
            blocked = sorted({name for name, rect in pins if (plane.grid([rect]) & covered).any()})
            if blocked:
                fail(f"{label}: pins under an obstruction on {layer}: {listed(blocked)}")

            # Signal layers closed but round the pins
            if layer in SIGNAL_LAYERS:
                opening = ~covered & ~plane.grid(near)
                if opening.any():
                    x, y = plane.first(opening)
                    fail(f"{label}: {layer} open over {plane.area(opening):.1f} um2 away from its pins, "
                         f"first at ({x:.3f}, {y:.3f}) um")
                elif not blocked:
                    report(True, f"{label}: {layer} closed but for {len(pins)} pin openings")
                continue

            # Straps closed but for their pin ends, and nothing else closed
            strap_grid = plane.grid(straps)
            opening = strap_grid & ~covered & ~plane.grid(pin_rects)
            beyond = covered & ~strap_grid
            if not straps:
                fail(f"{label}: the DEF has no {layer} straps")
            elif opening.any():
                fail(f"{label}: {layer} straps open over {plane.area(opening):.1f} um2 outside their pin ends")
            elif beyond.any():
                fail(f"{label}: {layer} obstructions over {plane.area(beyond):.1f} um2 beside the straps")
            elif not blocked:
                report(True, f"{label}: {len(straps)} {layer} straps obstructed but for {len(pins)} pin ends")

# ===================================================================
# Netlists against the DEF
# ===================================================================
netlist_ports = None
for path, supplies in ((args.netlist, False), (args.netlist_pg, True)):
    if path not in present or not need_layout(f"netlist {path}"):
        continue
    label = f"netlist {path}"
    try:
        ports, instances = read_netlist(path)
    except (ValueError, OSError) as error:
        fail(f"{label}: {error}")
        continue
    if not supplies:
        netlist_ports = ports
    pins = {name: pin for name, pin in layout["pins"].items() if supplies or pin["use"] not in ("POWER", "GROUND")}
    if compare_sets(label, "ports", set(pins), set(ports)):
        wrong = [name for name, pin in pins.items() if pin["direction"].lower() != ports[name]]
        if wrong:
            fail(f"{label}: ports with another direction than the DEF pin: {listed(wrong)}")
    expected = {name: master for name, master in layout["components"].items()
                if not FILL.match(master) and (supplies or master != TAP)}
    if compare_sets(label, "instances", set(expected), set(instances)):
        wrong = [name for name, master in expected.items() if instances[name] != master]
        if wrong:
            fail(f"{label}: instances of another cell than in the DEF: {listed(wrong)}")
        else:
            report(True, f"{label}: every instance of the DEF's cell")

# ===================================================================
# Parasitics
# ===================================================================
totals = {}
for path in args.spef:
    if path not in present or not need_layout(f"spef {path}"):
        continue
    label = f"spef {path}"
    corner = re.sub(rf"^{args.top}_|\.spef$", "", os.path.basename(path))
    try:
        design, units, nets = read_spef(path)
    except (ValueError, OSError, IndexError) as error:
        fail(f"{label}: {error}")
        continue
    if design != args.top or units.get("T") != "1 NS" or units.get("C") != "1 PF":
        fail(f"{label}: design {design}, units {units}, not {args.top} in ns and pF")
    if compare_sets(label, "routed nets", layout["nets"], set(nets)):
        totals[corner] = sum(nets.values())
order = [corner for corner in SLOW_TO_FAST if corner in totals]
if len(order) > 1:
    figures = ", ".join(f"{corner} {totals[corner]:.3f} pF" for corner in order)
    if all(totals[a] > totals[b] for a, b in zip(order, order[1:])):
        report(True, f"spef: total capacitance falls from slow to fast ({figures})")
    else:
        fail(f"spef: total capacitance does not fall from slow to fast ({figures})")

# ===================================================================
# Parasitics against sign-off's slack
# ===================================================================
# A chip that times the block flat with these parasitics must see the
# signed-off slack. Each SPEF is timed in each mode as sign-off timed
# its corner, and the slack at the worst endpoints of setup and hold,
# sign-off's and the SPEF's own, is held to sign-off's sta.tsv. A
# sign-off folder that is missing, cut short, unreadable or of another
# layout fails the check.
def signoff_layout():
    label = f"signoff {args.signoff}"
    path = os.path.join(args.signoff, "report.json")
    try:
        with open(path) as stream:
            run = json.load(stream)
        inputs = run["inputs"]
    except OSError:
        fail(f"{label}: no report.json")
        return
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{label}: report.json unread ({error})")
        return
    layouts = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    if args.def_file not in present:
        fail(f"{label}: no DEF read, the layout of its report not compared")
    elif sha256(args.def_file) not in layouts.values():
        fail(f"{label}: report.json is of another layout, its DEF {listed(layouts) or 'not named'} differs from {args.def_file}")
    else:
        name = next(name for name, digest in layouts.items() if digest == sha256(args.def_file))
        # Constraints edited since sign-off are timed as they stand now; the slack tells whether that counts
        changed = sorted(file for file, digest in inputs.items()
                         if file.endswith(".sdc") and os.path.isfile(file) and sha256(file) != digest)
        report(True, f"{label}: sign-off {run.get('version')} of this layout ({name}), verdict {run.get('verdict')}"
                     + (f"; changed since: {listed(changed)}" if changed else ""))


def compare_slacks(label, mode, hand_off, signoff):
    for side, word in SIDES:
        ours = {pin: value for (which, pin), value in hand_off.items() if which == side}
        theirs = {pin: value for (which, pin), value in signoff.items() if which == side}
        ends = set(sorted(theirs, key=lambda pin: (theirs[pin], pin))[:args.endpoints])
        ends |= set(sorted(ours, key=lambda pin: (ours[pin], pin))[:args.endpoints])
        unmatched = sorted(pin for pin in ends if pin not in ours or pin not in theirs)
        if unmatched:
            fail(f"{label}: {mode} {word} endpoints timed on one side only: {listed(unmatched, 4)}")
            continue
        differences = {pin: ours[pin] - theirs[pin] for pin in ends}
        largest = max(differences, key=lambda pin: (abs(differences[pin]), pin))
        off = sorted((pin for pin in ends if abs(differences[pin]) > args.slack_tolerance),
                     key=lambda pin: -abs(differences[pin]))
        figures = (f"largest {differences[largest]:+.4f} ns at {largest}; worst {min(ours.values()):.4f} "
                   f"against sign-off's {min(theirs.values()):.4f} ns")
        if off:
            fail(f"{label}: {mode} {word} slack off sign-off's by more than {args.slack_tolerance} ns at "
                 f"{len(off)} of the {len(ends)} worst endpoints ({figures}): "
                 + ", ".join(f"{pin} {ours[pin]:.3f} against {theirs[pin]:.3f}" for pin in off[:3]))
        else:
            report(True, f"{label}: {mode} {word} slack within {args.slack_tolerance} ns of sign-off's at the "
                         f"{len(ends)} worst endpoints ({figures})")


if args.signoff is not None:
    signoff_layout()
    spefs = [path for path in args.spef if path in present]
    if not spefs:
        fail(f"signoff {args.signoff}: no SPEF to time against it")
    if not args.signoff_mode:
        fail(f"signoff {args.signoff}: no mode given (--signoff-mode)")
    missing_options = [option for option in ("netlist", "tech_lef", "cell_lef", "sram_lef") if not getattr(args, option)]
    if missing_options or args.netlist not in present:
        fail(f"signoff {args.signoff}: SPEFs not timed without "
             + " ".join("--" + option.replace("_", "-") for option in missing_options or ["netlist"]))
        spefs = []
    jobs = []
    for path in spefs:
        corner = re.sub(rf"^{args.top}_|\.spef$", "", os.path.basename(path))
        for mode in args.signoff_mode:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            if not os.path.isdir(folder):
                fail(f"signoff {folder}: no sign-off timing of {mode} at {corner} for {path}")
                continue
            try:
                settings = read_signoff_script(os.path.join(folder, "sta.tcl"))
            except (ValueError, OSError) as error:
                fail(f"signoff {os.path.join(folder, 'sta.tcl')}: {error}")
                continue
            asked = settings["vars"]
            if asked.get("SIGNOFF_MODE") != mode or asked.get("SIGNOFF_CORNER") != corner \
                    or not all(corner in os.path.basename(lib) for lib in settings["libs"][:1]):
                fail(f"signoff {folder}: timed as {asked.get('SIGNOFF_MODE')} at {asked.get('SIGNOFF_CORNER')} "
                     f"with {listed(settings['libs'], 2)}, not {mode} at {corner}")
                continue
            try:
                signoff_slacks, _ = read_slacks(os.path.join(folder, "sta.tsv"), True)
            except (ValueError, OSError, IndexError) as error:
                fail(f"signoff {os.path.join(folder, 'sta.tsv')}: {error}")
                continue
            jobs.append((path, mode, signoff_slacks, slack_session(mode, corner, path, settings)))
    if jobs:
        os.makedirs(args.work, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            errors = list(pool.map(run_slack_session, [job for _, _, _, job in jobs]))
        for (path, mode, signoff_slacks, job), error in zip(jobs, errors):
            label = f"spef {path}"
            try:
                if error:
                    raise ValueError(error)
                hand_off, _ = read_slacks(job["output"], False)
            except (ValueError, OSError, IndexError) as problem:
                fail(f"{label}: {mode} not timed against sign-off: {problem}")
                continue
            compare_slacks(label, mode, hand_off, signoff_slacks)

# ===================================================================
# Mode constraints
# ===================================================================
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_units", "set_clock_sense", "set_sense", "set_ideal_network",
}
for path in args.sdc:
    if path not in present:
        continue
    label = f"sdc {path}"
    mode = re.sub(rf"^{args.top}_|\.sdc$", "", os.path.basename(path))
    with open(path) as stream:
        text = stream.read()
    commands = re.findall(r"(?m)^(?!\s|#)(\S+)", re.sub(r"\\\n", " ", text))
    foreign = sorted(set(commands) - SDC_COMMANDS)
    if foreign:
        fail(f"{label}: commands outside SDC: {listed(foreign)}")
    else:
        report(True, f"{label}: {len(commands)} SDC commands and no other")
    clock = re.search(r"(?m)^create_clock -name clk_core -period (\S+)", text)
    if mode == "func" and args.period is not None:
        if not clock or abs(float(clock.group(1)) - args.period) > 1e-6:
            fail(f"{label}: clk_core period {clock.group(1) if clock else 'missing'}, not {args.period}")
        else:
            report(True, f"{label}: clk_core period {args.period} ns")
    try:
        _, warnings = run_session("read", path, SLOW_TO_FAST[0])
    except (ValueError, OSError) as error:
        fail(f"{label}: not read in a fresh session: {error}")
        continue
    if warnings:
        fail(f"{label}: {len(warnings)} warnings while read with the netlist: {' | '.join(warnings[:4])}")
    else:
        report(True, f"{label}: read with the routed netlist without a warning")

# ===================================================================
# Timing models
# ===================================================================
def find_view(views_given, suffix):
    matches = [path for path in views_given if os.path.basename(path) == suffix]
    return matches[0] if matches else None


for path in args.liberty:
    if path not in present:
        continue
    label = f"liberty {path}"
    match = re.match(rf"{args.top}_(\w+?)_(\w+_\w+_\w+)\.lib$", os.path.basename(path))
    if not match:
        fail(f"{label}: name is not {args.top}_MODE_CORNER.lib")
        continue
    mode, corner = match.groups()
    try:
        library = read_liberty(path)
    except (ValueError, OSError, IndexError) as error:
        fail(f"{label}: {error}")
        continue
    groups = library[3]
    templates = {arguments[0]: attributes for name, arguments, attributes, _ in groups if name == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell" and group[1] == [args.top]]
    if len(cells) != 1:
        fail(f"{label}: no cell {args.top}")
        continue
    pins = {}
    for name, arguments, attributes, subgroups in cells[0][3]:
        if name == "pin":
            pins[arguments[0]] = (attributes, subgroups)
        elif name == "bus":
            pins.update({sub_arguments[0]: (sub_attributes, sub_groups)
                         for sub_name, sub_arguments, sub_attributes, sub_groups in subgroups if sub_name == "pin"})

    if netlist_ports is None:
        fail(f"{label}: no netlist read, pins not compared")
    elif compare_sets(label, "pins", set(netlist_ports), set(pins)):
        wrong = [name for name, direction in netlist_ports.items() if pins[name][0].get("direction") != direction]
        if wrong:
            fail(f"{label}: pins with another direction than the port: {listed(wrong)}")

    # Reference timing from the netlist, SPEF and SDC of the same corner and mode
    spef = find_view(args.spef, f"{args.top}_{corner}.spef")
    sdc = find_view(args.sdc, f"{args.top}_{mode}.sdc")
    if not spef or not sdc or spef not in present or sdc not in present:
        fail(f"{label}: no SPEF of {corner} or SDC of {mode} to time against")
        continue
    try:
        nodrive, sdc_text = sdc_without_driving_cells(sdc)
        if re.search(r"(?m)^set_input_transition\b", sdc_text):
            raise ValueError("the SDC sets an input transition, which the table lookup leaves out")
        records, _ = run_session("timing", nodrive, corner, spef)
    except (ValueError, OSError) as error:
        fail(f"{label}: reference timing not made: {error}")
        continue
    loads = port_loads(sdc_text)

    arrivals = {}
    expected = set()
    for record in records:
        if record[0] == "arrival":
            port, clock, clock_edge, side, edge, value = record[1:]
            key = (port, clock, clock_edge, side, edge)
            better = max if side == "max" else min
            arrivals[key] = better(arrivals.get(key, float(value)), float(value))
            expected.add(f"{port} {clock} {'rising_edge' if clock_edge == '^' else 'falling_edge'}")
        elif record[0] == "check":
            port, clock, clock_edge, side = record[1:]
            kind = "setup" if side == "max" else "hold"
            expected.add(f"{port} {clock} {kind}_{'rising' if clock_edge == '^' else 'falling'}")
        elif record[0] == "through":
            expected.add(f"{record[2]} {record[1]} combinational")

    # Arcs of the model
    found = set()
    tables = {}
    clock_paths = set()
    for pin, (attributes, subgroups) in pins.items():
        for name, _, timing, timing_groups in subgroups:
            if name != "timing":
                continue
            kind = timing.get("timing_type", "combinational")
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock_paths.add((pin, kind))
                continue
            related = timing.get("related_pin")
            found.add(f"{pin} {related} {kind}")
            # The model writes its early delays in the groups with an sdf_cond
            if kind.endswith("_edge"):
                side = "min" if "sdf_cond" in timing else "max"
                for table in timing_groups:
                    if table[0] in ("cell_rise", "cell_fall"):
                        tables[(pin, related, side, table[0][5:])] = table
    compare_sets(label, "arcs", expected, found)

    clocks = sorted({arc.split()[1] for arc in expected if arc.endswith("_edge")})
    missing_paths = [f"{clock} {kind}" for clock in clocks for kind in ("min_clock_tree_path", "max_clock_tree_path")
                     if (clock, kind) not in clock_paths]
    if missing_paths:
        fail(f"{label}: clock tree delays missing: {listed(missing_paths)}")

    # Clock-to-output at the SDC's load, clock edge without transition
    worst = 0.0
    worst_name = ""
    off = []
    for (port, clock, clock_edge, side, edge), reference in sorted(arrivals.items()):
        table = tables.get((port, clock, side, edge))
        if table is None:
            off.append(f"{port} {side} {edge} (no table)")
            continue
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads.get(port, 0.0)}
        try:
            model = table_value(table, templates, point)
        except (KeyError, ValueError, IndexError) as error:
            off.append(f"{port} {side} {edge} (table unread: {error})")
            continue
        difference = model - reference
        if abs(difference) > abs(worst):
            worst, worst_name = difference, f"{port} {side} {edge}"
        if abs(difference) > args.tolerance:
            off.append(f"{port} {side} {edge} {model:.3f} against {reference:.3f} ns")
    if not arrivals:
        fail(f"{label}: the reference timing has no output arrival")
    elif off:
        fail(f"{label}: clock-to-output off by more than {args.tolerance} ns: {listed(off, 4)}")
    else:
        report(True, f"{label}: {len(arrivals)} clock-to-output figures within {args.tolerance} ns "
                     f"of the SPEF timing (largest {worst:+.3f} ns, {worst_name})")

print(f"handoff-check: {failures} failed" if failures else "handoff-check: all passed")
sys.exit(1 if failures else 0)
