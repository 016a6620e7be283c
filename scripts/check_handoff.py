#!/usr/bin/env python3
# ===================================================================
# check_handoff.py : hand-off views present and pins consistent
# ===================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True, help="netlist without supply pins")
parser.add_argument("--netlist-pg", required=True, help="netlist with supply pins")
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--spef", action="append", default=[])
parser.add_argument("--sdc", action="append", default=[])
parser.add_argument("--top", default="fdc")
args = parser.parse_args()

failures = 0


def report(passed, message):
    global failures
    if not passed:
        failures += 1
    print(("PASS  " if passed else "FAIL  ") + message)


def bits(name, range_text):
    if not range_text:
        return [name]
    high, low = (int(value) for value in range_text.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def netlist_ports(path):
    """Port bits of the top module, from its header and declarations."""
    header = None
    declared = {}
    text = ""
    with open(path) as netlist:
        for line in netlist:
            if header is None:
                text += line
                match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
                if match:
                    if match.group(1) != args.top:
                        raise ValueError(f"top module is {match.group(1)}, not {args.top}")
                    header = match.group(2).replace("\n", " ").split(",")
                    header = [name.strip() for name in header]
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                declared[match.group(3)] = bits(match.group(3), match.group(2))
            elif re.match(r"\s*(wire|assign|\S+\s+\S+\s*\()", line):
                break
    if header is None:
        raise ValueError("no module header")
    if sorted(header) != sorted(declared):
        raise ValueError("header and declarations list different ports")
    return {bit for name in header for bit in declared[name]}


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = "SIGNAL"
                continue
            match = re.match(r"\s*USE\s+(\S+)\s*;", line)
            if match and name:
                pins[name] = match.group(1)
            if name and re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                name = None
    if not pins:
        raise ValueError("no PIN in the abstract")
    return pins


def liberty_pins(path):
    with open(path) as liberty:
        text = liberty.read()
    if not re.search(rf'\bcell\s*\(\s*"?{re.escape(args.top)}"?\s*\)', text):
        raise ValueError(f"no cell {args.top}")
    return set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text))


def compare(label, expected, found):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        report(False, f"{label}: ports without a pin: {' '.join(missing)}")
    if extra:
        report(False, f"{label}: pins that are no port: {' '.join(extra)}")
    if not missing and not extra:
        report(True, f"{label}: {len(expected)} ports, each with a pin")


# ===================================================================
# Views present
# ===================================================================
views = [args.gds, args.lef, args.netlist, args.netlist_pg] + args.liberty + args.spef + args.sdc
present = set()
for path in views:
    if not os.path.isfile(path):
        report(False, f"missing {path}")
    elif os.path.getsize(path) == 0:
        report(False, f"empty {path}")
    else:
        present.add(path)
        report(True, f"view {path} ({os.path.getsize(path)} bytes)")

# ===================================================================
# Abstract pins against the netlist ports
# ===================================================================
ports = ports_pg = pins = None
for path in (args.netlist, args.netlist_pg):
    if path in present:
        try:
            if path == args.netlist:
                ports = netlist_ports(path)
            else:
                ports_pg = netlist_ports(path)
        except (ValueError, OSError) as error:
            report(False, f"netlist {path}: {error}")
if args.lef in present:
    try:
        pins = lef_pins(args.lef)
    except (ValueError, OSError) as error:
        report(False, f"abstract {args.lef}: {error}")

if pins is None or ports is None or ports_pg is None:
    report(False, "pins: abstract or netlists unread, pins not compared")
else:
    signal_pins = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    compare(f"pins {args.lef} against {args.netlist}", ports, signal_pins)
    compare(f"pins {args.lef} against {args.netlist_pg}", ports_pg, set(pins))

# ===================================================================
# Timing models
# ===================================================================
for path in args.liberty:
    if path not in present:
        continue
    if ports is None:
        report(False, f"liberty {path}: netlist unread, pins not compared")
        continue
    try:
        compare(f"liberty {path}", ports, liberty_pins(path))
    except (ValueError, OSError) as error:
        report(False, f"liberty {path}: {error}")

print(f"handoff-check: {failures} failed" if failures else "handoff-check: all passed")
sys.exit(1 if failures else 0)
