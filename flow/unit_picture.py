# ===================================================================
# unit_picture.py : routed cells coloured by unit, as PNG
# ===================================================================

import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# ===================================================================
# Units and colours
# ===================================================================
# A cell belongs to the first group whose pattern matches its name.
# Repair names its cells by the repair, not by the unit they serve.
GROUPS = (
    ("u_combiner",    r"u_combiner\.",            "#0067a5"),
    ("g_bfly[0]",     r"g_bfly\[0\]\.",           "#be0032"),
    ("g_bfly[1]",     r"g_bfly\[1\]\.",           "#f38400"),
    ("u_tracker0",    r"u_tracker0\.",            "#008856"),
    ("u_tracker1",    r"u_tracker1\.",            "#8db600"),
    ("u_coef",        r"u_coef\.",                "#875692"),
    ("u_weights",     r"u_weights\.",             "#e68fac"),
    ("u_fft_seq",     r"u_fft_seq\.",             "#604e97"),
    ("u_xbar",        r"u_xbar\.",                "#f3c300"),
    ("u_loader",      r"u_loader\.",              "#882d17"),
    ("u_input",       r"u_input\.",               "#a1caf1"),
    ("u_fe_fifo",     r"u_fe_fifo\.",             "#2b3d26"),
    ("u_parser",      r"u_parser\.",              "#dcd300"),
    ("u_output",      r"u_output\.",              "#b3446c"),
    ("u_bank*",       r"u_bank\d+\.",             "#c2b280"),
    ("u_ib*",         r"u_ib\d+\.",               "#f99379"),
    ("u_ts*",         r"u_ts\d+\.",               "#654522"),
    ("clock tree",    r"clkbuf_|clkload|u_cg_",   "#000000"),
    ("reset trees",   r"rst_(core|fe)_\d+_",      "#0000ff"),
    ("repair cells",
     r"(rebuffer|remap|split|clone|load_slew|max_cap|max_length|fanout|wire|hold|input|output|antbuf|antload)\d+$"
     r"|scan_mode_buf|ANTENNA_", "#a0a0a0"),
    ("other",         r"",                        "#5fd3bc"),
)
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$")

MARGIN_PX = 8
MARKER_PX = 7
LEGEND_ROW_PX = 16
LEGEND_COLUMNS = 5
SWATCH_PX = 10
# A pixel with less cell area than this share of it stays empty
MIN_COVER = 0.1
DBU = 0.001
GATE_MARKER_PX = 15
CLUSTER_REACH_PX = 8
HULL_PAD_PX = 1.5
HULL_LINE_PX = 2
HULL_COLOUR = 0x000000
# Outline colours of the unit gates, in the order of their names
GATE_COLOURS = ("#e6194b", "#3c5adc", "#109040", "#f58231", "#911eb4", "#00a0b0",
                "#a05000", "#000000", "#a0a000", "#000080", "#800000", "#e377c2")
# Font 0 of the viewer advances 8 px a character
LABEL_CHAR_PX = 8
LABEL_HEIGHT_PX = 13
LABEL_STEP_PX = 4
LABEL_RINGS = 12


def fail(message):
    sys.exit(f"unit_picture: {message}")


# ===================================================================
# LEF and DEF
# ===================================================================
def lef_macros(paths):
    """Size, block class and pin directions of every LEF macro."""
    sizes = {}
    blocks = set()
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: MACRO {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
            directions[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                directions[name][pin] = direction.group(1) if direction else "INPUT"
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes, blocks, directions


PLACEMENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")


def def_components(path):
    """Die box in um and placed components (name, master, x, y, orientation)."""
    units = None
    die = None
    components = []
    declared = None
    try:
        layout = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with layout:
        for number, line in enumerate(layout, 1):
            if declared is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if found:
                    die = [int(value) for value in found.groups()]
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = PLACEMENT.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}:{number}: unparsed component line: {line.strip()}")
            name, master, x, y, orientation = found.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
        else:
            fail(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of the components")
    if not components:
        fail(f"{path}: no components")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    scale = 1.0 / units
    box = (die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    return box, [(name, master, x * scale, y * scale, orientation) for name, master, x, y, orientation in components]


def outline(size, x, y, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def def_nets(path):
    """Instance pins on each net of the NETS section."""
    nets = {}
    pins = None
    reading = False
    inside = False
    try:
        layout = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with layout:
        for number, line in enumerate(layout, 1):
            if not inside:
                inside = re.match(r"NETS \d+ ;", line) is not None
                continue
            if line.startswith("END NETS"):
                return nets
            tokens = line.split()
            if tokens[:1] == ["-"]:
                pins = nets.setdefault(tokens[1].replace("\\", ""), [])
                tokens = tokens[2:]
                reading = True
            elif not reading:
                continue

            # Connections come ahead of the first option or the end of the net
            index = 0
            while index < len(tokens):
                if tokens[index] in ("+", ";"):
                    reading = False
                    break
                if tokens[index] != "(" or ")" not in tokens[index:]:
                    fail(f"{path}:{number}: unparsed net line: {line.strip()}")
                close = tokens.index(")", index)
                if close < index + 3:
                    fail(f"{path}:{number}: unparsed net line: {line.strip()}")
                pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index = close + 1
    fail(f"{path}: no NETS section" if not inside else f"{path}: no END NETS")


# ===================================================================
# Clock gates and the registers they clock
# ===================================================================
# The layout copies each gate to every clock tap that has its registers
# and names the copy <gate>_<column>_<row>.
GATE_COPY = re.compile(r"(.+)_(west|middle|east)_(north|channel_a|channel_b|channel|middle|south)$")
TAP_ROOT = re.compile(r"clk_[a-z]+_tap(_(west|middle|east)_(north|channel|south))?$")
CLOCK_BUFFER = re.compile(r"sky130_fd_sc_hd__clk(buf|dlybuf\w*)_\d+$")
REGISTER_CLOCK_PINS = ("CLK", "CLK_N")
CLOCK_PORTS = ("clk_core", "clk_fe")
REPORT_LINES = 12


def gate_groups(path, components, blocks, directions, nets, spare_names):
    """Registers below each clock gate copy, by walking each clock net up."""
    masters = {name: master for name, master, _, _, _ in components}
    net_of = {}
    driver = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in masters:
                fail(f"{path}: net {net} connects {instance}, which is no component")
            net_of[(instance, pin)] = net
            if directions[masters[instance]].get(pin) == "OUTPUT":
                driver[net] = instance

    gate_masters = {master for master, pins in directions.items() if "GCLK" in pins and master not in blocks}
    copies = {name: [] for name, master in masters.items() if master in gate_masters}
    problems = [f"clock gate {name} is not named <gate>_<column>_<row>" for name in sorted(copies) if not GATE_COPY.match(name)]

    # Root of a clock net, through clock buffers only
    roots = {}

    def trace(net):
        walked = []
        result = None
        while result is None:
            if net in roots:
                result = roots[net]
                break
            if net in walked:
                result = (None, f"net {net} is in a loop")
                break
            walked.append(net)
            instance = driver.get(net)
            master = masters.get(instance)
            inputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "INPUT"]
            if instance is None and net in CLOCK_PORTS:
                # From release 3.0 the free branches run from the pin
                result = (net, None)
            elif instance is None:
                result = (None, f"net {net} has no driving cell")
            elif instance in copies or TAP_ROOT.match(instance):
                result = (instance, None)
            elif not CLOCK_BUFFER.match(master) or len(inputs) != 1:
                result = (None, f"net {net} is driven by {instance} ({master})")
            else:
                net = net_of.get((instance, inputs[0]))
                if net is None:
                    result = (None, f"{instance} pin {inputs[0]} is on no net")
        for step in walked:
            roots[step] = result
        return result

    tapped = 0
    for name, master in masters.items():
        pins = directions[master]
        if master in blocks or master in gate_masters or name in spare_names:
            continue
        for pin in REGISTER_CLOCK_PINS:
            if pin not in pins:
                continue
            net = net_of.get((name, pin))
            root, reason = trace(net) if net else (None, f"pin {pin} is on no net")
            if root is None:
                problems.append(f"register {name}: {reason}")
            elif root in copies:
                copies[root].append(name)
            else:
                tapped += 1
    problems += [f"clock gate copy {name} drives no register" for name in sorted(copies) if not copies[name]]
    if problems:
        shown = problems[:REPORT_LINES]
        if len(problems) > REPORT_LINES:
            shown.append(f"... and {len(problems) - REPORT_LINES} more")
        if not spare_names:
            shown.append("spare flops are left out only when --spares lists them")
        fail(f"{path}: {len(problems)} clock faults (a register clock must trace to a tap root, a clock pin or a clock gate copy, "
             f"and every copy must clock a register):\n  " + "\n  ".join(shown))
    return copies, tapped


def convex_hull(points):
    """Hull corners counterclockwise (monotone chain)."""
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def chain(sequence):
        hull = []
        for point in sequence:
            while len(hull) >= 2 and (
                    (hull[-1][0] - hull[-2][0]) * (point[1] - hull[-2][1])
                    - (hull[-1][1] - hull[-2][1]) * (point[0] - hull[-2][0])) <= 0:
                hull.pop()
            hull.append(point)
        return hull[:-1]

    return chain(points) + chain(reversed(points))


def register_outlines(boxes, pad, reach):
    """Hulls of the register clusters of one gate copy, largest first, and the links that join them."""
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a = boxes[first]
            b = boxes[second]
            if max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3]) <= reach:
                parent[root(first)] = root(second)
    clusters = collections.defaultdict(list)
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        clusters[root(index)] += [(x0 - pad, y0 - pad), (x1 + pad, y0 - pad), (x1 + pad, y1 + pad), (x0 - pad, y1 + pad)]
    hulls = [convex_hull(corners) for corners in sorted(clusters.values(), key=len, reverse=True)]

    # Shortest links between hull corners, grown from the largest hull
    links = []
    joined = [hulls[0]]
    waiting = hulls[1:]
    while waiting:
        _, near, far, hull = min(
            (math.dist(p, q), p, q, hull) for hull in waiting for other in joined for p in other for q in hull)
        links.append((near, far))
        joined.append(hull)
        waiting.remove(hull)
    return hulls, links


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def place_labels(requests, blocked, area, step):
    """Label boxes on or beside their targets, clear of each other and of blocked boxes.

    A request is (target box, label width, label height), and a blocked
    entry is (owner, box), the owner being a request number, -1 or None.
    A label goes on its target when the target is large enough to keep
    showing, else beside it in rings one step apart. Where it can, it
    keeps clear of every blocked box but its own, else only of those
    owned by None. Returns None for a label that found no free place.
    """
    placed = []
    for number, (target, width, height) in enumerate(requests):
        centre_x = (target[0] + target[2]) / 2
        centre_y = (target[1] + target[3]) / 2
        candidates = []
        if target[2] - target[0] > 2 * width and target[3] - target[1] > 2 * height:
            candidates.append((centre_x, centre_y))
        for ring in range(LABEL_RINGS):
            gap = (ring + 0.5) * step
            right = target[2] + gap + width / 2
            left = target[0] - gap - width / 2
            above = target[3] + gap + height / 2
            below = target[1] - gap - height / 2
            candidates += [(centre_x, above), (centre_x, below), (right, centre_y), (left, centre_y),
                           (centre_x - width / 2, above), (centre_x + width / 2, above),
                           (centre_x - width / 2, below), (centre_x + width / 2, below),
                           (right, above), (left, above), (right, below), (left, below)]
        found = None
        for strict in (True, False):
            for x, y in candidates:
                box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                if box[0] < area[0] or box[1] < area[1] or box[2] > area[2] or box[3] > area[3]:
                    continue
                if any(other and overlaps(box, other) for other in placed):
                    continue
                if any(overlaps(box, other) for owner, other in blocked
                       if owner is None or (strict and owner != number)):
                    continue
                found = box
                break
            if found:
                break
        placed.append(found)
    return placed


# ===================================================================
# Cell area per pixel and group
# ===================================================================
def coverage(cells, die, pixel, columns, rows):
    area = numpy.zeros((len(GROUPS), rows, columns))
    for group, (x0, y0, x1, y1) in cells:
        left = (x0 - die[0]) / pixel
        right = (x1 - die[0]) / pixel
        bottom = (y0 - die[1]) / pixel
        top = (y1 - die[1]) / pixel
        for column in range(max(0, int(left)), min(columns, math.ceil(right))):
            width = min(right, column + 1) - max(left, column)
            for row in range(max(0, int(bottom)), min(rows, math.ceil(top))):
                height = min(top, row + 1) - max(bottom, row)
                area[group, row, column] += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description="Draw the routed standard cells coloured by unit")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--spares", help="spare list of the placement, marked by cluster")
    parser.add_argument("--synchronizers", help="synchronizer list, marked by instance")
    parser.add_argument("--gate-labels", choices=("auto", "names", "numbers"), default="auto",
                        help="register groups labelled by gate name, or by number with a key in the legend; "
                             "auto takes numbers when names do not fit")
    args = parser.parse_args()

    sizes, blocks, directions = lef_macros(args.lef)
    die, components = def_components(args.layout)

    # Cells by group, macros apart
    patterns = [re.compile(pattern) for _, pattern, _ in GROUPS]
    cells = []
    macros = []
    cell_boxes = {}
    counts = collections.Counter()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            fail(f"{name}: master {master} has no LEF size")
        box = outline(sizes[master], x, y, orientation)
        if master in blocks:
            macros.append((name, box))
            continue
        if PHYSICAL.match(master):
            continue
        cell_boxes[name] = box
        group = next(index for index, pattern in enumerate(patterns) if pattern.match(name))
        cells.append((group, box))
        counts[group] += 1
    if not cells:
        fail(f"{args.layout}: no standard cells")

    # Spare clusters and synchronizers, marked on top
    marks = {"spare": {}, "synchronizer": {}}
    spare_names = set()
    if args.spares:
        spare_names = {line.split("\t")[0] for line in open(args.spares) if line.strip() and not line.startswith("#")}
    sync_prefixes = []
    if args.synchronizers:
        sync_prefixes = [line.split("\t")[0] + "." for line in open(args.synchronizers) if line.strip() and not line.startswith("#")]
    for name, master, x, y, orientation in components:
        plain = name.replace("\\", "")
        if plain in spare_names:
            key = plain.split("_")[1]
            kind = "spare"
        else:
            key = next((prefix for prefix in sync_prefixes if plain.startswith(prefix)), None)
            if key is None or master in blocks:
                continue
            kind = "synchronizer"
        box = outline(sizes[master], x, y, orientation)
        old = marks[kind].get(key)
        marks[kind][key] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if args.spares and len(marks["spare"]) == 0:
        fail(f"{args.layout}: none of the spares of {args.spares}")
    if args.synchronizers and len(marks["synchronizer"]) != len(sync_prefixes):
        fail(f"{args.layout}: {len(marks['synchronizer'])} of {len(sync_prefixes)} synchronizers found")
    if not macros:
        fail(f"{args.layout}: no macros")

    # Clock gate copies and their registers. Spare flops have their clock
    # tied off, so they are left out of the walk.
    copies, tapped = gate_groups(args.layout, components, blocks, directions, def_nets(args.layout), spare_names)

    # Only the unit gates get their registers outlined. A phase gate sits
    # at the top level and clocks whole units, so the unit colours already
    # show its registers and only its copies are marked.
    unit_gates = sorted({GATE_COPY.match(name).group(1) for name in copies if name.count(".") > 1})
    units = collections.Counter(gate.split(".")[0] for gate in unit_gates)

    # Label by unit, or by gate where a unit has several
    short_names = {}
    for gate in unit_gates:
        unit = gate.split(".")[0]
        short_names[gate] = unit[2:] if units[unit] == 1 else gate.split(".")[-2].replace("u_cg_", "")

    # Picture grid: one pixel per square of the die, legend below
    columns = args.width - 2 * MARGIN_PX
    pixel = (die[2] - die[0]) / columns
    rows = math.ceil((die[3] - die[1]) / pixel)

    # Register outlines per cluster, padded so that a few registers still
    # show, and joined when a copy clocks several clusters
    hulls = []
    for name in sorted(copies):
        gate = GATE_COPY.match(name).group(1)
        if gate not in short_names:
            continue
        outlines, links = register_outlines([cell_boxes[register] for register in copies[name]],
                                            HULL_PAD_PX * pixel, CLUSTER_REACH_PX * pixel)
        xs = [x for x, _ in outlines[0]]
        ys = [y for _, y in outlines[0]]
        hulls.append((gate, outlines, links, (min(xs), min(ys), max(xs), max(ys))))

    # Copy markers, centred on each copy. Copies at one tap lie closer
    # than a marker, so each overlapping stack is drawn as one outline
    # with the number of copies in it.
    half_gate = GATE_MARKER_PX * pixel / 2
    markers = db.Region()
    centres = []
    for name in sorted(copies):
        x0, y0, x1, y1 = cell_boxes[name]
        centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        centres.append(centre)
        markers.insert(db.DBox(centre.x - half_gate, centre.y - half_gate, centre.x + half_gate, centre.y + half_gate).to_itype(DBU))
    stacks = []
    for polygon in markers.merged().each():
        count = sum(1 for centre in centres if polygon.inside(centre.to_itype(DBU)))
        stacks.append((polygon, count, polygon.bbox().to_dtype(DBU)))
    gate_marks = [(box.left, box.bottom, box.right, box.top) for _, _, box in stacks]

    # Labels beside their outlines, smallest outline first. A label keeps
    # off copy markers and macro names, and where it can also off other
    # outlines, marks and macro edges. Names that do not fit give way to
    # numbers with a key in the legend.
    def label_size(text):
        return (LABEL_CHAR_PX * len(text) + 4) * pixel, LABEL_HEIGHT_PX * pixel

    order = sorted(range(len(hulls)), key=lambda index: (hulls[index][3][2] - hulls[index][3][0]) * (hulls[index][3][3] - hulls[index][3][1]))
    rank = {index: position for position, index in enumerate(order)}
    edge = pixel
    blocked = [(None, box) for box in gate_marks]
    for name, box in macros:
        label_width, label_height = label_size(name)
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        blocked.append((None, (cx - label_width / 2, cy - label_height / 2, cx + label_width / 2, cy + label_height / 2)))
        blocked += [(-1, (box[0] - edge, box[1] - edge, box[0] + edge, box[3] + edge)),
                    (-1, (box[2] - edge, box[1] - edge, box[2] + edge, box[3] + edge)),
                    (-1, (box[0] - edge, box[1] - edge, box[2] + edge, box[1] + edge)),
                    (-1, (box[0] - edge, box[3] - edge, box[2] + edge, box[3] + edge))]
    for kind in marks:
        blocked += [(-1, box) for box in marks[kind].values()]
    for index, (_, outlines, _, _) in enumerate(hulls):
        for hull in outlines:
            blocked.append((rank[index], (min(x for x, _ in hull), min(y for _, y in hull),
                                          max(x for x, _ in hull), max(y for _, y in hull))))
    numbers = {gate: number for number, gate in enumerate(unit_gates, 1)}
    for style in (("names", "numbers") if args.gate_labels == "auto" else (args.gate_labels,)):
        texts = [short_names[gate] if style == "names" else str(numbers[gate]) for gate, _, _, _ in hulls]
        requests = [(hulls[index][3], *label_size(texts[index])) for index in order]
        inset = 2 * pixel
        spots = place_labels(requests, blocked, (die[0] + inset, die[1] + inset, die[2] - inset, die[3] - inset), LABEL_STEP_PX * pixel)
        if all(spots):
            break
    labels = [None] * len(hulls)
    for index, spot in zip(order, spots):
        labels[index] = spot
    crowded = sum(1 for spot in labels if spot is None)
    if crowded:
        print(f"unit_picture: {crowded} gate labels overlap others", file=sys.stderr)

    key = []
    if style == "numbers":
        key = [f"{numbers[gate]} {short_names[gate]}" for gate in unit_gates]
    legend_entries = len(GROUPS) + sum(1 for kind in marks if marks[kind]) + bool(copies) + bool(hulls) + len(key)
    legend_rows = math.ceil(legend_entries / LEGEND_COLUMNS)
    height = rows + 3 * MARGIN_PX + legend_rows * LEGEND_ROW_PX

    # Each pixel takes the group with most cell area in it, so groups
    # spread thinly among others (repair cells) show less than their count.
    area = coverage(cells, die, pixel, columns, rows)
    winner = area.argmax(axis=0)
    covered = area.sum(axis=0) >= MIN_COVER

    # Layout of the picture, in um
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("fdc_units")
    group_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    mark_layers = {"spare": layout.layer(103, 0), "synchronizer": layout.layer(104, 0)}
    hull_casing_layer = layout.layer(105, 0)
    hull_layer = layout.layer(106, 0)
    gate_layer = layout.layer(107, 0)
    gate_layers = {gate: [layout.layer(200 + 4 * index + kind, 0) for kind in range(4)] for index, gate in enumerate(unit_gates)}

    # Runs of pixels of one group along each row
    for row in range(rows):
        y0 = die[1] + row * pixel
        column = 0
        while column < columns:
            if not covered[row, column]:
                column += 1
                continue
            group = winner[row, column]
            end = column + 1
            while end < columns and covered[row, end] and winner[row, end] == group:
                end += 1
            top.shapes(group_layers[group]).insert(
                db.DBox(die[0] + column * pixel, y0, die[0] + end * pixel, y0 + pixel))
            column = end

    top.shapes(die_layer).insert(db.DBox(*die))
    for name, box in sorted(macros):
        top.shapes(macro_layer).insert(db.DBox(*box))
        label = db.DText(name, db.DTrans(db.DVector((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
        label.halign = db.DText.HAlignCenter
        label.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(label)

    half_mark = MARKER_PX * pixel / 2
    for kind, boxes in marks.items():
        for box in boxes.values():
            cx = (box[0] + box[2]) / 2
            cy = (box[1] + box[3]) / 2
            top.shapes(mark_layers[kind]).insert(db.DBox(
                min(box[0], cx - half_mark), min(box[1], cy - half_mark),
                max(box[2], cx + half_mark), max(box[3], cy + half_mark)))

    # Gate copies, register outlines and their labels
    for polygon, count, box in stacks:
        top.shapes(gate_layer).insert(polygon)
        text = db.DText(str(count), db.DTrans(box.center() - db.DPoint()))
        text.halign = db.DText.HAlignCenter
        text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(text)
    for (gate, outlines, links, bounds), text, spot in zip(hulls, texts, labels):
        line_layer, link_layer, leader_layer, label_layer = gate_layers[gate]
        for hull in outlines:
            polygon = db.DPolygon([db.DPoint(x, y) for x, y in hull])
            top.shapes(hull_casing_layer).insert(polygon)
            top.shapes(line_layer).insert(polygon)
        for near, far in links:
            top.shapes(link_layer).insert(db.DEdge(*near, *far))
        if spot is None:
            label_width, label_height = label_size(text)
            cx = (bounds[0] + bounds[2]) / 2
            cy = (bounds[1] + bounds[3]) / 2
            spot = (cx - label_width / 2, cy - label_height / 2, cx + label_width / 2, cy + label_height / 2)
        cx = (spot[0] + spot[2]) / 2
        cy = (spot[1] + spot[3]) / 2
        if not overlaps(spot, bounds):
            corner = min(outlines[0], key=lambda point: math.dist(point, (cx, cy)))
            start = (min(max(corner[0], spot[0]), spot[2]), min(max(corner[1], spot[1]), spot[3]))
            if math.dist(start, corner) > 2 * pixel:
                top.shapes(leader_layer).insert(db.DEdge(*start, *corner))
        top.shapes(label_layer).insert(db.DBox(*spot))
        label = db.DText(text, db.DTrans(db.DVector(cx, cy)))
        label.halign = db.DText.HAlignCenter
        label.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(label)

    # Legend
    column_width = (die[2] - die[0]) / LEGEND_COLUMNS
    legend_top = die[1] - MARGIN_PX * pixel
    half = SWATCH_PX * pixel / 2
    entries = [(group_layers[index], f"{label} ({counts[index]:,d})") for index, (label, _, _) in enumerate(GROUPS)]
    for kind, label in (("spare", "spare clusters"), ("synchronizer", "synchronizers")):
        if marks[kind]:
            entries.append((mark_layers[kind], f"{label} ({len(marks[kind]):,d})"))
    if copies:
        entries.append((gate_layer, f"clock gate copy ({len(copies)})"))
    if hulls:
        entries.append((hull_layer, f"unit gate group ({len(hulls)})"))
    entries += [(gate_layers[gate][0], line) for gate, line in zip(unit_gates, key)]
    for index, (layer, label) in enumerate(entries):
        x = die[0] + (index % LEGEND_COLUMNS) * column_width
        y = legend_top - (index // LEGEND_COLUMNS + 0.5) * LEGEND_ROW_PX * pixel
        if layer == hull_layer or layer in [layers[0] for layers in gate_layers.values()]:
            swatch = db.DPolygon([db.DPoint(x, y - 0.4 * half), db.DPoint(x + 1.2 * half, y - half),
                                  db.DPoint(x + 2 * half, y + 0.2 * half), db.DPoint(x + 0.8 * half, y + half)])
            top.shapes(hull_casing_layer).insert(swatch)
            top.shapes(layer).insert(swatch)
        elif layer == gate_layer:
            top.shapes(layer).insert(db.DBox(x - 2 * pixel, y - half - 2 * pixel, x + 2 * half + 2 * pixel, y + half + 2 * pixel))
            count = db.DText("1", db.DTrans(db.DVector(x + half, y)))
            count.halign = db.DText.HAlignCenter
            count.valign = db.DText.VAlignCenter
            top.shapes(text_layer).insert(count)
        else:
            top.shapes(layer).insert(db.DBox(x, y - half, x + 2 * half, y + half))
        text = db.DText(label, db.DTrans(db.DVector(x + 2 * half + 4 * pixel, y)))
        text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(text)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(index, fill, frame, pattern, width=0, line_style=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)

    for index, (_, _, colour) in enumerate(GROUPS):
        rgb = int(colour[1:], 16)
        add_layer(group_layers[index], rgb, rgb, 0)
    add_layer(die_layer, 0x000000, 0x606060, 1, 1)
    add_layer(macro_layer, 0x000000, 0x000000, 1, 2)
    add_layer(mark_layers["spare"], 0xff00ff, 0xff00ff, 1, 2)
    add_layer(mark_layers["synchronizer"], 0xff0000, 0xff0000, 0, 1)
    add_layer(hull_casing_layer, 0xffffff, 0xffffff, 1, HULL_LINE_PX + 2)
    add_layer(hull_layer, HULL_COLOUR, HULL_COLOUR, 1, HULL_LINE_PX)
    colours = [int(GATE_COLOURS[index % len(GATE_COLOURS)][1:], 16) for index in range(len(unit_gates))]
    for kind, pattern, width, style in ((0, 1, HULL_LINE_PX, 0), (1, 1, 1, 2), (2, 1, 1, 0)):
        for gate, colour in zip(unit_gates, colours):
            add_layer(gate_layers[gate][kind], colour, colour, pattern, width, style)
    add_layer(gate_layer, 0xffffff, 0x000000, 0, 2)
    for gate, colour in zip(unit_gates, colours):
        add_layer(gate_layers[gate][3], 0xffffff, colour, 0, 1)
    add_layer(text_layer, 0x000000, 0x000000, 1)
    view.max_hier()

    bottom = legend_top - (legend_rows * LEGEND_ROW_PX + MARGIN_PX) * pixel
    view.zoom_box(db.DBox(die[0] - MARGIN_PX * pixel, bottom,
                          die[0] + (columns + MARGIN_PX) * pixel, bottom + height * pixel))
    view.save_image(args.out, args.width, height)
    print(f"unit_picture: {args.out}: {args.width} x {height} px, {len(cells):,d} cells, {len(macros)} macros, "
          f"{len(copies)} clock gate copies, {len(hulls)} unit gate register groups, {tapped:,d} registers on the free clocks")


if __name__ == "__main__":
    main()
