# ===================================================================
# stepping_picture.py : used spares and rerouted nets of the stepping
# ===================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARGIN_UM = 25.0
WIRE_UM = 0.7
LABEL_UM = 4.0
PANEL_GAP_UM = 150.0
PANEL_SIDE_UM = 90.0

# Overlay layers drawn over the cell outlines and the lower metals
OVERLAYS = (
    ((1001, 0), "rerouted nets", "#e4007c"),
    ((1002, 0), "used spares",   "#0050d0"),
    ((1003, 0), "free spares",   "#19a974"),
)
SHOWN = {(235, 4): "#b0b0b0", (68, 20): "#e8e0c8", (69, 20): "#d8e4f0", (70, 20): "#e0d4ec"}


def fail(message):
    sys.exit(f"stepping_picture: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, nets_wanted):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section.group(1), re.M):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no NETS section")
    segments = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in nets_wanted:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments += list(zip(points, points[1:]))
    return components, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the placement")
    parser.add_argument("--used", required=True, help="spares used by the stepping")
    parser.add_argument("--nets", required=True, help="nets of the patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    spares = [line.split("\t")[0] for line in open(args.spares) if line.strip() and not line.startswith("#")]
    used_rows = [line.rstrip("\n").split("\t") for line in open(args.used) if line.strip() and not line.startswith("#")]
    used = {row[0]: row[3] for row in used_rows}
    cluster_of = {row[0]: row[2] for row in used_rows}
    nets = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    if not used or not nets:
        fail("no used spares or no patch nets")
    components, segments = read_def(args.def_file, nets)
    if not segments:
        fail(f"{args.def_file}: no wiring on the patch's nets")
    missing = [name for name in used if name not in components]
    if missing:
        fail(f"used spares not in the DEF: {' '.join(missing)}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.max_hier()

    layers = {key: layout.layer(*key) for key, name, colour in OVERLAYS}
    for start, end in segments:
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_UM)
        top.shapes(layers[(1001, 0)]).insert(path)
    area = db.DBox()
    groups = {}
    for name in spares:
        if name not in components:
            continue
        master, x, y = components[name]
        width, height = sizes.get(master, (1.0, 2.72))
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(layers[(1002, 0) if name in used else (1003, 0)]).insert(box)
        if name in used:
            area += box
            groups.setdefault(cluster_of[name], db.DBox())
            groups[cluster_of[name]] += box
    for cluster, box in groups.items():
        gates = sorted({used[name].split("_")[0].upper() for name in used if cluster_of[name] == cluster})
        label = db.DText(f"cluster {cluster}: {', '.join(gates)}, {sum(1 for name in used if cluster_of[name] == cluster)} gates",
                         db.DTrans(db.DVector(box.left, box.top + 4.0)))
        label.size = LABEL_UM
        top.shapes(layers[(1002, 0)]).insert(label)
    for start, end in segments:
        area += db.DBox(db.DPoint(*start), db.DPoint(*end))
    area = area.enlarged(MARGIN_UM, MARGIN_UM)

    view.clear_layers()
    for key, colour in SHOWN.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key[0]}/{key[1]}@1"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    for key, name, colour in OVERLAYS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key[0]}/{key[1]}@1"
        properties.name = name
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(LABEL_UM))
    view.set_config("text-font", "0")
    view.set_config("text-color", "#0050d0")

    # One panel for each run of clusters less than PANEL_GAP_UM apart,
    # stacked into one picture
    boxes = sorted(groups.values(), key=lambda box: box.left)
    panels = [db.DBox(boxes[0])]
    for box in boxes[1:]:
        if box.left - panels[-1].right < PANEL_GAP_UM:
            panels[-1] += box
        else:
            panels.append(db.DBox(box))
    panels = [db.DBox(panel.left - PANEL_SIDE_UM, area.bottom, panel.right + PANEL_SIDE_UM, area.top) for panel in panels]
    gap_px = 12
    panel_px = (args.width - gap_px * (len(panels) - 1)) // len(panels)
    height = max(int(panel_px * max(panel.height() / panel.width() for panel in panels)), 120)
    picture = lay.PixelBuffer(args.width, height)
    picture.fill(0xffffffff)
    left_px = 0
    for panel in panels:
        view.zoom_box(panel)
        image = view.get_pixels(panel_px, height)
        for y in range(height):
            for x in range(panel_px):
                picture.set_pixel(left_px + x, y, image.pixel(x, y))
        left_px += panel_px + gap_px
    picture.write_png(args.out)
    print(f"stepping_picture: {args.out}: {args.width} x {height} px, "
          f"{len(used)} used spares, {len(nets)} nets, {len(segments)} wire segments, "
          + "; ".join(f"panel {panel.width():.0f} x {panel.height():.0f} um at ({panel.left:.0f}, {panel.bottom:.0f})"
                      for panel in panels))


if __name__ == "__main__":
    main()
