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


def fail(message):
    sys.exit(f"unit_picture: {message}")


# ===================================================================
# LEF and DEF
# ===================================================================
def lef_sizes(paths):
    sizes = {}
    blocks = set()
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
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes, blocks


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
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    die, components = def_components(args.layout)

    # Cells by group, macros apart
    patterns = [re.compile(pattern) for _, pattern, _ in GROUPS]
    cells = []
    macros = []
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

    # Picture grid: one pixel per square of the die, legend below
    columns = args.width - 2 * MARGIN_PX
    pixel = (die[2] - die[0]) / columns
    rows = math.ceil((die[3] - die[1]) / pixel)
    legend_entries = len(GROUPS) + sum(1 for kind in marks if marks[kind])
    legend_rows = math.ceil(legend_entries / LEGEND_COLUMNS)
    height = rows + 3 * MARGIN_PX + legend_rows * LEGEND_ROW_PX

    # Each pixel takes the group with most cell area in it, so groups
    # spread thinly among others (repair cells) show less than their count.
    area = coverage(cells, die, pixel, columns, rows)
    winner = area.argmax(axis=0)
    covered = area.sum(axis=0) >= MIN_COVER

    # Layout of the picture, in um
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fdc_units")
    group_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    mark_layers = {"spare": layout.layer(103, 0), "synchronizer": layout.layer(104, 0)}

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

    # Legend
    column_width = (die[2] - die[0]) / LEGEND_COLUMNS
    legend_top = die[1] - MARGIN_PX * pixel
    for index, (label, _, _) in enumerate(GROUPS):
        x = die[0] + (index % LEGEND_COLUMNS) * column_width
        y = legend_top - (index // LEGEND_COLUMNS + 0.5) * LEGEND_ROW_PX * pixel
        half = SWATCH_PX * pixel / 2
        top.shapes(group_layers[index]).insert(db.DBox(x, y - half, x + 2 * half, y + half))
        text = db.DText(f"{label} ({counts[index]:,d})", db.DTrans(db.DVector(x + 2 * half + 4 * pixel, y)))
        text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(text)
    index = len(GROUPS)
    for kind, label in (("spare", "spare clusters"), ("synchronizer", "synchronizers")):
        if not marks[kind]:
            continue
        x = die[0] + (index % LEGEND_COLUMNS) * column_width
        y = legend_top - (index // LEGEND_COLUMNS + 0.5) * LEGEND_ROW_PX * pixel
        half = SWATCH_PX * pixel / 2
        top.shapes(mark_layers[kind]).insert(db.DBox(x, y - half, x + 2 * half, y + half))
        text = db.DText(f"{label} ({len(marks[kind]):,d})", db.DTrans(db.DVector(x + 2 * half + 4 * pixel, y)))
        text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(text)
        index += 1

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(index, fill, frame, pattern, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for index, (_, _, colour) in enumerate(GROUPS):
        rgb = int(colour[1:], 16)
        add_layer(group_layers[index], rgb, rgb, 0)
    add_layer(die_layer, 0x000000, 0x606060, 1, 1)
    add_layer(macro_layer, 0x000000, 0x000000, 1, 2)
    add_layer(mark_layers["spare"], 0xff00ff, 0xff00ff, 1, 2)
    add_layer(mark_layers["synchronizer"], 0xff0000, 0xff0000, 0, 1)
    add_layer(text_layer, 0x000000, 0x000000, 1)
    view.max_hier()

    bottom = legend_top - (legend_rows * LEGEND_ROW_PX + MARGIN_PX) * pixel
    view.zoom_box(db.DBox(die[0] - MARGIN_PX * pixel, bottom,
                          die[0] + (columns + MARGIN_PX) * pixel, bottom + height * pixel))
    view.save_image(args.out, args.width, height)
    print(f"unit_picture: {args.out}: {args.width} x {height} px, {len(cells):,d} cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
