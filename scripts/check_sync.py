#!/usr/bin/env python3
# ===================================================================
# check_sync.py : synchronizer stages in the routed layout
# ===================================================================

import argparse
import os
import re
import sys

CELL_LEF = "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+$")
SCAN_PINS = {"SCD", "SCE"}
TIMING_CORNER = "func/ss_100C_1v60"

failures = []


def fail(item, detail):
    print(f"FAIL  {item}: {detail}")
    failures.append(item)


def passed(item, detail):
    print(f"PASS  {item}: {detail}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"check_sync: cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# ===================================================================
# LEF and DEF
# ===================================================================
def read_lef(paths):
    """Size and pin directions of every macro."""
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins)
    if not masters:
        sys.exit("check_sync: no macros in the LEF files")
    return masters


def section(text, name):
    found = re.search(rf"^{name}\b.*?$(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        sys.exit(f"check_sync: DEF has no {name} section")
    return found.group(1)


def read_def(path):
    text = read(path)
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4)) if place else None
        components[name] = (master, location)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        pins[found.group(1)] = (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None

    # Connections stand ahead of the first property; wiring points after
    # it look like connections, so they are cut off.
    nets = {}
    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if found:
            head = re.split(r"\s\+\s", found.group(2), maxsplit=1)[0]
            nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, pins, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef(lef_paths)
        self.components, self.pins, self.nets = read_def(def_path)
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        missing = sorted({master for master, place in self.components.values() if master not in self.masters})
        if missing:
            sys.exit(f"check_sync: no LEF for {' '.join(missing[:5])}")

    def master(self, instance):
        return self.components[instance][0]

    def is_output(self, instance, pin):
        if instance == "PIN":
            return True
        return self.masters[self.master(instance)][1].get(pin, ("INPUT",))[0] == "OUTPUT"

    def drivers(self, net):
        return [connection for connection in self.nets.get(net, []) if self.is_output(*connection)]

    def loads(self, net):
        return [connection for connection in self.nets.get(net, []) if not self.is_output(*connection)]

    def functional_loads(self, net):
        """Loads of a net, seen through buffers and inverters, other than scan inputs and diodes."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                master = self.master(instance) if instance != "PIN" else ""
                if pin in SCAN_PINS or DIODE.match(master):
                    continue
                if BUFFER.match(master) or INVERTER.match(master):
                    frontier += [self.net_of.get((instance, "X")), self.net_of.get((instance, "Y"))]
                else:
                    found.append((instance, pin))
        return found

    def centre(self, instance):
        master, place = self.components[instance]
        if place is None:
            return None
        width, height = self.masters[master][0]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0] + width / 2.0, place[1] + height / 2.0)

    def trace_back(self, net):
        """Driver of a net seen through buffers and inverters, and the cells passed."""
        cells = []
        while net is not None:
            sources = self.drivers(net)
            if len(sources) != 1:
                return (None, None), cells
            instance, pin = sources[0]
            if instance == "PIN":
                return (instance, pin), cells
            master = self.master(instance)
            if not (BUFFER.match(master) or INVERTER.match(master)) or instance in cells:
                return (instance, pin), cells
            cells.append(instance)
            net = self.net_of.get((instance, "A"))
        return (None, None), cells

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"), self.net_of.get((instance, "CLK_N")))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            sources = self.drivers(net)
            if len(sources) != 1:
                return None
            source, pin = sources[0]
            if source == "PIN":
                return pin
            master = self.master(source)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of.get((source, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((source, "CLK"))
            else:
                return None
        return None


def distance(first, second):
    if first is None or second is None:
        return float("inf")
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def describe(layout, cells):
    return ", ".join(f"{plain(cell)} ({layout.master(cell).replace('sky130_fd_sc_hd__', '')})" for cell in cells)


# ===================================================================
# Sign-off slack
# ===================================================================
def read_setup_slack(path):
    """Setup slack by endpoint pin, and the instances timed, from sign-off's per-endpoint table."""
    slack = {}
    cells = {}
    ended = False
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] == "cell" and len(fields) > 3:
            cells.update((instance, fields[1]) for instance in fields[3:])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"check_sync: {path} line {number} not understood: {line[:100]}")
        side, role, port, value, endpoint, start = fields[1:]
        if side == "max" and role == "setup":
            slack[plain(endpoint)] = (float(value), plain(start))
    if not ended:
        sys.exit(f"check_sync: {path} has no end record; the timing run did not finish")
    if not slack or not cells:
        sys.exit(f"check_sync: {path} holds no setup slack or no cells")
    return slack, cells


def same_layout(layout, timed):
    """Sign-off must have timed this layout: the same instances of the same masters."""
    placed = {plain(name): master for name, (master, place) in layout.components.items() if not PHYSICAL.match(master)}
    timed = {name: master for name, master in timed.items() if not PHYSICAL.match(master)}
    only_layout = sorted(name for name in placed if timed.get(name) != placed[name])
    only_timed = sorted(name for name in timed if placed.get(name) != timed[name])
    if only_layout or only_timed:
        fail("timing table", f"sign-off timed another layout: {len(only_layout)} instances differ in the layout"
             + (f" (first {only_layout[0]})" if only_layout else "") + f", {len(only_timed)} in sign-off's table"
             + (f" (first {only_timed[0]})" if only_timed else ""))
    else:
        passed("timing table", f"sign-off timed the same {len(placed)} instances")


# ===================================================================
# Stages of one synchronizer
# ===================================================================
def order_stages(layout, instance, stages, width):
    """Stage chains, one per bit, ordered by D connectivity."""
    prefix = instance + "."
    members = sorted(name for name, (master, place) in layout.components.items()
                     if FLOP.match(master) and plain(name).startswith(prefix))
    if len(members) != stages * width:
        return None, f"{len(members)} flops under {prefix}*, expected {stages} stages of {width} bits"
    member_set = set(members)
    successor = {}
    firsts = []
    for flop in members:
        (source, pin), cells = layout.trace_back(layout.net_of.get((flop, "D")))
        if source in member_set:
            if source in successor:
                return None, f"{plain(source)} feeds two stages"
            successor[source] = flop
        else:
            firsts.append(flop)
    chains = []
    for first in firsts:
        chain = [first]
        while chain[-1] in successor and len(chain) <= stages:
            chain.append(successor[chain[-1]])
        chains.append(chain)
    lengths = sorted(len(chain) for chain in chains)
    if len(chains) != width or set(lengths) != {stages}:
        return None, f"stage chains of lengths {' '.join(map(str, lengths))}, expected {width} of {stages}"
    return chains, ""


def input_buffer(layout, net, port):
    """Why a net is not driven straight from an input buffer of the port, or ''."""
    sources = layout.drivers(net)
    if len(sources) != 1:
        return f"net {plain(net or '?')} has {len(sources)} drivers"
    instance, pin = sources[0]
    if instance == "PIN":
        return f"is driven by port {pin} without an input buffer" if pin == port else f"is driven by port {pin}"
    master = layout.master(instance)
    if not BUFFER.match(master):
        return f"is driven by {plain(instance)} ({master.replace('sky130_fd_sc_hd__', '')}), not by an input buffer of {port}"
    if ("PIN", port) not in layout.nets.get(layout.net_of.get((instance, "A")), []):
        (origin, pin), cells = layout.trace_back(net)
        where = f"port {pin}" if origin == "PIN" else plain(origin or "no driver")
        return f"is driven through {len(cells)} buffers or inverters from {where}: {describe(layout, cells[:4])}"
    return ""


def worst(values, pick):
    values = list(values)
    if not values or any(value != value for value in values):
        return float("nan")
    return pick(values)


def check_synchronizer(layout, entry, slack, limits):
    instance, module, clock, stages, width, kind, source = entry
    row = {"name": instance, "clock": clock, "stages": stages, "width": width,
           "stage": float("nan"), "source": float("nan"), "pin": None if kind == "register" else float("nan"),
           "slack": float("nan")}
    chains, reason = order_stages(layout, instance, stages, width)
    if chains is None:
        fail(f"{instance} stages", reason)
        return row

    bits = []
    source_pattern = re.compile(re.escape(source) + r"(\[(\d+)\])?(\$\S*)?$")
    for index, chain in enumerate(chains):
        label = f"{instance} bit {index}"
        first = chain[0]

        # First stage and its source. A reset synchronizer samples a
        # constant, and its source reaches the stages' reset pins.
        if module == "fdc_rst_sync":
            (tie, _), cells = layout.trace_back(layout.net_of.get((first, "D")))
            if tie in (None, "PIN") or not TIE.match(layout.master(tie)) or cells:
                fail(f"{label} constant", f"first stage {plain(first)} D is not held by a tie cell")
            inputs = [(flop, layout.net_of.get((flop, "RESET_B"), layout.net_of.get((flop, "SET_B")))) for flop in chain]
        else:
            inputs = [(first, layout.net_of.get((first, "D")))]
        origin = None
        for flop, net in inputs:
            pin_name = "D" if module == "fdc_sync" else "reset pin"
            sources = layout.drivers(net)
            driver = sources[0][0] if len(sources) == 1 else None
            if kind == "pin":
                reason = input_buffer(layout, net, source)
                if reason:
                    fail(f"{label} source", f"{plain(flop)} {pin_name} {reason}")
                origin = origin or (driver if driver != "PIN" else None)
                continue
            (back, back_pin), cells = layout.trace_back(net)
            match = source_pattern.match(plain(back)) if back not in (None, "PIN") else None
            if match and FLOP.match(layout.master(back)):
                origin = back
                label = f"{instance} bit {match.group(2)}" if match.group(2) is not None else label
            if not match or cells or back_pin != "Q":
                found = plain(back) if back not in (None, "PIN") else (f"port {back_pin}" if back == "PIN" else "no driver")
                between = f" through {describe(layout, cells[:4])}" if cells else ""
                fail(f"{label} source", f"first stage {plain(flop)} D is driven from {found}{between}, "
                     f"not straight from {source}")

        # Stage after stage
        for previous, flop in zip(chain, chain[1:]):
            net = layout.net_of.get((flop, "D"))
            if layout.drivers(net) != [(previous, "Q")]:
                (back, _), cells = layout.trace_back(net)
                fail(f"{label} stage {chain.index(flop)}", f"{plain(flop)} D is driven from {plain(previous)} Q "
                     f"through {describe(layout, cells[:4]) or 'another driver'}")
                continue
            extra = [f"{plain(load)}/{pin}" for load, pin in layout.functional_loads(net) if (load, pin) != (flop, "D")]
            if extra:
                fail(f"{label} stage {chain.index(flop)}", f"{plain(previous)} Q also drives {' '.join(extra[:4])}")

        # Clock of every stage
        wrong = [plain(flop) for flop in chain if layout.clock_root(flop) != clock]
        if wrong:
            fail(f"{label} clock", f"{' '.join(wrong[:4])} not clocked from {clock}")

        # Distances
        centres = [layout.centre(flop) for flop in chain]
        gaps = [distance(one, other) for one, other in zip(centres, centres[1:])]
        stage_gap = max(gaps)
        if stage_gap > limits.stage_distance:
            at = gaps.index(stage_gap)
            fail(f"{label} stage distance", f"{plain(chain[at])} to {plain(chain[at + 1])} {stage_gap:.1f} um, "
                 f"limit {limits.stage_distance:.1f} um")
        source_gap = distance(layout.centre(origin), centres[0]) if origin else float("nan")
        if kind == "register" and not source_gap <= limits.source_distance:
            fail(f"{label} source distance", f"{plain(origin or source)} to {plain(first)} {source_gap:.1f} um, "
                 f"limit {limits.source_distance:.1f} um")
        pin_gap = None
        if kind == "pin":
            pin_gap = distance(layout.pins.get(source), centres[0])
            if pin_gap > limits.pin_distance:
                fail(f"{label} pin distance", f"port {source} to {plain(first)} {pin_gap:.1f} um, "
                     f"limit {limits.pin_distance:.1f} um")

        # Resolution slack of each stage-to-stage path, from sign-off
        values = []
        for flop in chain[1:]:
            endpoint = f"{plain(flop)}/D"
            if endpoint not in slack:
                fail(f"{label} resolution", f"no setup slack for {endpoint} in sign-off's report")
                values.append(float("nan"))
                continue
            values.append(slack[endpoint][0])
            if slack[endpoint][0] < limits.resolution_slack:
                fail(f"{label} resolution", f"{endpoint} setup slack {slack[endpoint][0]:.3f} ns, "
                     f"limit {limits.resolution_slack:.3f} ns")
        bits.append((stage_gap, source_gap, pin_gap, worst(values, min)))

    row["stage"] = worst((bit[0] for bit in bits), max)
    row["source"] = worst((bit[1] for bit in bits), max)
    if kind == "pin":
        row["pin"] = worst((bit[2] for bit in bits), max)
    row["slack"] = worst((bit[3] for bit in bits), min)
    return row


def read_list(path):
    entries = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not fields[3].isdigit() or not fields[4].isdigit() or fields[5] not in ("pin", "register"):
            sys.exit(f"check_sync: {path} line {number} not understood: {line[:100]}")
        entries.append((fields[0], fields[1], fields[2], int(fields[3]), int(fields[4]), fields[5], fields[6]))
    if not entries:
        sys.exit(f"check_sync: {path} lists no synchronizer")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Synchronizer stages of the routed layout against their limits")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF besides the cell library")
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELL_LEF))
    parser.add_argument("--list", required=True, help="synchronizer list from the RTL")
    parser.add_argument("--timing", required=True, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--stage-distance", type=float, default=20.0, help="um between consecutive stages")
    parser.add_argument("--source-distance", type=float, default=40.0, help="um from a source register to the first stage")
    parser.add_argument("--pin-distance", type=float, default=150.0, help="um from a source pin to the first stage")
    parser.add_argument("--resolution-slack", type=float, default=0.0, help="least stage-to-stage setup slack, ns")
    args = parser.parse_args()

    entries = read_list(args.list)
    slack, timed = read_setup_slack(os.path.join(args.timing, TIMING_CORNER, "sta.tsv"))
    layout = Layout(args.def_file, [args.cell_lef] + args.lef)
    same_layout(layout, timed)

    rows = [check_synchronizer(layout, entry, slack, args) for entry in entries]

    # Summary table
    def number(value, digits):
        if value is None:
            return "-"
        return "?" if value != value or value == float("inf") else f"{value:.{digits}f}"

    print()
    print(f"{'synchronizer':<28} {'clock':<9} {'stages':>6} {'width':>5} {'stage um':>9} {'source um':>10} "
          f"{'pin um':>7} {'slack ns':>9}")
    for row in rows:
        print(f"{row['name']:<28} {row['clock']:<9} {row['stages']:>6} {row['width']:>5} {number(row['stage'], 1):>9} "
              f"{number(row['source'], 1):>10} {number(row['pin'], 1):>7} {number(row['slack'], 3):>9}")
    print(f"limits: {args.stage_distance:.0f} um between stages, {args.source_distance:.0f} um from a source register, "
          f"{args.pin_distance:.0f} um from a source pin, resolution slack at least {args.resolution_slack:.3f} ns "
          f"({TIMING_CORNER})")
    print("distances are Manhattan between cell centres; a pin-fed source is the cell that drives the first stage")
    print()
    for row in rows:
        if not any(item.startswith(row["name"] + " ") for item in failures):
            passed(row["name"], "stages wired straight from the source and within the limits")
    print(f"check_sync: {len(rows)} synchronizers, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
