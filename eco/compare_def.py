#!/usr/bin/env python3
# ===================================================================
# compare_def.py : stepping DEF against its patched input, net by net
# ===================================================================

import argparse
import collections
import math
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING = re.compile(r"^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)\b|NEW\b)")
ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
CUT_LAYERS = ("mcon", "via", "via2", "via3", "via4")

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the patched database")
parser.add_argument("--after", required=True, help="DEF of the stepping")
parser.add_argument("--changed", required=True, help="changed net names, one a line")
parser.add_argument("--base", help="DEF of the released layout that the patch was made on")
parser.add_argument("--lef", required=True, help="technology LEF with the via definitions")
parser.add_argument("--held", nargs="+", default=["met4", "via3", "met5", "via4"])
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []
lines_out = []


def say(text=""):
    lines_out.append(text)
    print(text)


def check(condition, item, detail):
    say(f"{'PASS' if condition else 'FAIL'}  {item:<16} {detail}")
    if not condition:
        failures.append(item)


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# ===================================================================
# Readers
# ===================================================================
def read_sections(path):
    """Sections of a DEF by name, with the text around them as 'rest'."""
    sections = {}
    rest = []
    current = None
    body = []
    try:
        channel = open(path)
    except OSError as error:
        sys.exit(f"compare_def: cannot read {path}: {error}")
    with channel:
        for line in channel:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None and word in SECTIONS:
                current = word
                body = [line]
            elif current is not None and line.startswith("END " + current):
                body.append(line)
                sections[current] = body
                rest.append(f"<{current}>\n")
                current = None
            elif current is not None:
                body.append(line)
            else:
                rest.append(line)
    if current is not None:
        sys.exit(f"compare_def: {path}: section {current} has no end")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            sys.exit(f"compare_def: {path}: no {name} section")
    sections["rest"] = rest
    return sections


def statements(body, path, section):
    """Statements of a section by name, in file order."""
    found = collections.OrderedDict()
    text = []
    for line in body[1:-1]:
        if not text and not line.lstrip().startswith("- "):
            sys.exit(f"compare_def: {path}: unparsed line in {section}: {line.strip()}")
        text.append(line)
        if line.rstrip().endswith(";"):
            name = text[0].split()[1]
            if name in found:
                sys.exit(f"compare_def: {path}: {section} {name} appears twice")
            found[name] = "".join(text)
            text = []
    if text:
        sys.exit(f"compare_def: {path}: {section} ends inside a statement")
    return found


def split_net(text):
    """Connections and properties, and the routing lines, of one net."""
    head = []
    routing = []
    for line in text.splitlines():
        if routing or ROUTING.match(line):
            routing.append(line.strip())
        else:
            head.append(line.strip())
    return " ".join(head).rstrip(" ;"), routing


def via_layers(lef_path, vias_body):
    """Cut and metal layers of every via, from the LEF and the DEF's own vias."""
    layers = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"]:
                name = None
    for line in vias_body[1:-1] if vias_body else []:
        match = re.search(r"^\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            layers[match.group(1)] = list(match.group(2, 3, 4))
    return {name: ([layer for layer in found if layer in CUT_LAYERS],
                   [layer for layer in found if layer in ROUTING_LAYERS])
            for name, found in layers.items()}


def shapes(routing, cuts, net, path):
    """Wires and vias of a net's routing, each as (layer, shape)."""
    found = []
    for line in routing:
        words = line.split()
        if words[:1] == ["+"]:
            words = words[1:]
        if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            words = words[1:]
        if words and words[-1] == ";":
            words = words[:-1]
        if not words:
            continue
        layer = words[0]
        if layer not in ROUTING_LAYERS:
            sys.exit(f"compare_def: {path}: net {net}: unparsed routing: {line}")
        index = 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if words[index] == "TAPER" else 2
        points = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            coords = words[index + 1:end]
            x = coords[0] if coords[0] != "*" else points[-1][0]
            y = coords[1] if coords[1] != "*" else points[-1][1]
            points.append((int(x), int(y), coords[2] if len(coords) > 2 else ""))
            index = end + 1
        tail = words[index:]
        if not points:
            sys.exit(f"compare_def: {path}: net {net}: unparsed routing: {line}")
        for first, second in zip(points, points[1:]):
            found.append((layer, ("wire", first, second)))
        if tail and tail[0] == "RECT":
            found.append((layer, ("rect", points[-1], " ".join(tail[1:]))))
        elif tail and tail[0] == "VIRTUAL":
            continue
        elif tail:
            via = tail[0]
            if via not in cuts or len(cuts[via][0]) != 1 or len(cuts[via][1]) != 2:
                sys.exit(f"compare_def: {path}: net {net}: unknown via {via}")
            placed = (via, points[-1][:2], " ".join(tail[1:]))
            found.append((cuts[via][0][0], ("via",) + placed))
            # The via's landings count on its metal layers too
            for metal in cuts[via][1]:
                found.append((metal, ("landing",) + placed))
        elif len(points) == 1:
            sys.exit(f"compare_def: {path}: net {net}: unparsed routing: {line}")
    return found


def lengths(found):
    """Wire length per routing layer (um) and via count per cut layer."""
    figures = collections.Counter()
    for layer, shape in found:
        if shape[0] == "wire":
            (x1, y1, _), (x2, y2, _) = shape[1], shape[2]
            figures[layer] += math.hypot(x2 - x1, y2 - y1) / 1000.0
        elif shape[0] == "via":
            figures[layer] += 1
    return figures


# ===================================================================
# Sections other than the nets
# ===================================================================
before = read_sections(args.before)
after = read_sections(args.after)
changed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
if not changed:
    sys.exit(f"compare_def: no net names in {args.changed}")

say(f"before {args.before}")
say(f"after  {args.after}")
say()

check(before["rest"] == after["rest"], "header", "design, die, rows, tracks and section order")
for name in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS"):
    check(before.get(name) == after.get(name), name.lower(), f"{len(before.get(name, [])) - 2} lines equal")

cells_before = statements(before["COMPONENTS"], args.before, "COMPONENTS")
cells_after = statements(after["COMPONENTS"], args.after, "COMPONENTS")
moved = [name for name in cells_before if cells_after.get(name) != cells_before[name]]
added = [name for name in cells_after if name not in cells_before]
check(not moved and not added and before["COMPONENTS"][0] == after["COMPONENTS"][0], "instances",
      f"{len(cells_before)} equal, {len(moved)} changed or removed, {len(added)} added"
      + (f" ({listed(moved + added)})" if moved or added else ""))

# ===================================================================
# Nets
# ===================================================================
nets_before = statements(before["NETS"], args.before, "NETS")
nets_after = statements(after["NETS"], args.after, "NETS")
missing = [name for name in changed if name not in nets_before]
check(not missing, "changed list", f"{len(changed)} nets named, {len(missing)} not in the input"
      + (f" ({listed(missing)})" if missing else ""))

gone = [name for name in nets_before if name not in nets_after]
new = [name for name in nets_after if name not in nets_before]
check(not gone and not new and before["NETS"][0] == after["NETS"][0], "net names",
      f"{len(nets_before)} in the input, {len(gone)} removed, {len(new)} added")

cuts = via_layers(args.lef, before.get("VIAS"))
changed_set = set(changed)
exact = 0
reordered = []
differ = []
for name, text in nets_before.items():
    if name in changed_set or name not in nets_after:
        continue
    if nets_after[name] == text:
        exact += 1
        continue
    head_before, routing_before = split_net(text)
    head_after, routing_after = split_net(nets_after[name])
    same = head_before == head_after and collections.Counter(shapes(routing_before, cuts, name, args.before)) \
        == collections.Counter(shapes(routing_after, cuts, name, args.after))
    (reordered if same else differ).append(name)
check(not differ, "unchanged nets",
      f"{exact} byte-equal, {len(reordered)} equal in another order, {len(differ)} differ"
      + (f" ({listed(differ)})" if differ else ""))

rewired = [name for name in changed if name in nets_after
           and split_net(nets_before[name])[0] != split_net(nets_after[name])[0]]
check(not rewired, "connections", f"changed nets keep the patch's pins, {len(rewired)} differ"
      + (f" ({listed(rewired)})" if rewired else ""))

unrouted = [name for name in changed if name in nets_after and split_net(nets_after[name])[0].count("(") >= 2
            and not split_net(nets_after[name])[1]]
check(not unrouted, "routed", f"{len(changed) - len(unrouted)} of {len(changed)} changed nets have wiring"
      + (f" ({listed(unrouted)})" if unrouted else ""))

# ===================================================================
# Patch against the base
# ===================================================================
# Every net whose pins differ from the base must be in the list, or its
# old wiring would stay. The patch moves no cell either.
if args.base:
    base = read_sections(args.base)
    base_cells = statements(base["COMPONENTS"], args.base, "COMPONENTS")
    check(base_cells == cells_before, "patch cells", f"{len(base_cells)} instances of the base, "
          f"{sum(1 for name in cells_before if base_cells.get(name) != cells_before[name])} differ in the patch")
    base_nets = statements(base["NETS"], args.base, "NETS")
    rewired = [name for name, text in nets_before.items()
               if name not in base_nets or split_net(base_nets[name])[0] != split_net(text)[0]]
    unlisted = [name for name in rewired if name not in changed_set]
    removed = [name for name in base_nets if name not in nets_before]
    check(not unlisted, "listed", f"{len(rewired)} nets rewired or new in the patch, {len(unlisted)} not in the list"
          + (f" ({listed(unlisted)})" if unlisted else "") + f", {len(removed)} base nets removed")
    unchanged = [name for name in changed if name in base_nets and name not in rewired]
    if unchanged:
        say(f"note  listed nets with the base's pins: {listed(unchanged)}")

# ===================================================================
# Rerouted nets and held layers
# ===================================================================
say()
say("Changed nets: wire length per layer in um, and vias per cut layer, in the patch's old wiring and after")
say(f"{'net':<36} {'wiring':<6} " + " ".join(f"{layer:>8}" for layer in ROUTING_LAYERS + CUT_LAYERS))
held_removed = collections.Counter()
held_added = collections.Counter()
held_nets = collections.defaultdict(dict)
totals = {"old": collections.Counter(), "new": collections.Counter()}


def table_row(name, kind, figures):
    cells = [f"{figures[layer]:.1f}" for layer in ROUTING_LAYERS] + [f"{figures[layer]:.0f}" for layer in CUT_LAYERS]
    say(f"{name:<36} {kind:<6} " + " ".join(f"{cell:>8}" for cell in cells))


for name in changed:
    if name not in nets_before or name not in nets_after:
        continue
    shapes_before = shapes(split_net(nets_before[name])[1], cuts, name, args.before)
    shapes_after = shapes(split_net(nets_after[name])[1], cuts, name, args.after)
    for kind, found in (("old", shapes_before), ("new", shapes_after)):
        figures = lengths(found)
        totals[kind].update(figures)
        table_row(name if kind == "old" else "", kind, figures)
    for layer in args.held:
        old = collections.Counter(shape for shape_layer, shape in shapes_before if shape_layer == layer)
        now = collections.Counter(shape for shape_layer, shape in shapes_after if shape_layer == layer)
        removed = sum((old - now).values())
        added = sum((now - old).values())
        if removed or added:
            held_nets[layer][name] = (removed, added)
        held_removed[layer] += removed
        held_added[layer] += added
for kind in ("old", "new"):
    table_row("total" if kind == "old" else "", kind, totals[kind])
say()

# Only the changed nets can differ, so a held layer is unchanged when
# their shapes on it are the same before and after.
for layer in args.held:
    nets = held_nets.get(layer, {})
    detail = "unchanged" if not nets else f"CHANGED, {held_removed[layer]} shapes removed and {held_added[layer]} added"
    say(f"held {layer:<5} {detail}")
    for name, (removed, added) in sorted(nets.items()):
        cause = "new wiring rises to it" if added else "old wiring on it removed with the net's wiring"
        say(f"      {name}: {removed} removed, {added} added ({cause})")
say()
say(f"result {'FAIL ' + ' '.join(failures) if failures else 'PASS'}")

with open(args.report, "w") as report:
    report.write("\n".join(lines_out) + "\n")
sys.exit(1 if failures else 0)
