# ===================================================================
# gds_xor.py : per-layer XOR of two GDS files
# ===================================================================

import argparse
import collections
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--other", required=True)
parser.add_argument("--layers", nargs="+", required=True,
                    help="KLayout layer properties (.lyp) with the layer names, the first naming a layer wins")
parser.add_argument("--allow", nargs="*", default=[], help="layer names that may differ, such as met1")
parser.add_argument("--top", default="fdc")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines_out = []


def say(text=""):
    lines_out.append(text)
    print(text, flush=True)


# ===================================================================
# Layer names and layouts
# ===================================================================
names = {}
for path in args.layers:
    with open(path) as properties:
        found = re.findall(r"<name>\s*(\S+)\s+-\s+(\d+)/(\d+)\s*</name>", properties.read())
    if not found:
        sys.exit(f"gds_xor: no layer names in {path}")
    for name, layer, datatype in found:
        names.setdefault((int(layer), int(datatype)), name)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_xor: cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_xor: no cell {args.top} in {path}")
    return layout, top


start = time.time()
base, base_top = load(args.base)
other, other_top = load(args.other)
if abs(base.dbu - other.dbu) > 1e-12:
    sys.exit(f"gds_xor: database units differ ({base.dbu} and {other.dbu})")

pairs = set()
for layout in (base, other):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))

say(f"base  {args.base}")
say(f"other {args.other}")
say(f"allowed to differ: {' '.join(args.allow) if args.allow else 'none'}")
say()

# ===================================================================
# XOR per layer
# ===================================================================
# Both layouts go into one deep shape store, so the XOR runs on the
# hierarchy and the cell layers that are equal cost little. Texts are
# no mask, and only those of the top cell (the DEF's pins) are compared,
# as strings at their places.
store = db.DeepShapeStore()
store.threads = args.threads


def region(layout, top, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region(), collections.Counter(), 0
    shapes = db.Region(top.begin_shapes_rec(index), store)
    texts = collections.Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                                for shape in top.shapes(index).each(db.Shapes.STexts))
    return shapes, texts, 1


failures = []
differing = []
say(f"{'':6}{'layer':<8} {'name':<22} {'xor area um2':>14} {'texts':>6}")
for pair in sorted(pairs):
    name = names.get(pair, "unnamed")
    base_shapes, base_texts, base_has = region(base, base_top, pair)
    other_shapes, other_texts, other_has = region(other, other_top, pair)
    area = (base_shapes ^ other_shapes).area() * base.dbu * base.dbu
    text_differences = sum(((base_texts - other_texts) + (other_texts - base_texts)).values())
    if area == 0 and text_differences == 0:
        verdict = "PASS"
    elif name.split(".")[0] in args.allow:
        verdict = "DIFF"
        differing.append(f"{pair[0]}/{pair[1]} {name}")
    else:
        verdict = "FAIL"
        differing.append(f"{pair[0]}/{pair[1]} {name}")
        failures.append(f"{pair[0]}/{pair[1]}")
    presence = "" if base_has and other_has else ("  only in other" if other_has else "  only in base")
    say(f"{verdict:<6}{f'{pair[0]}/{pair[1]}':<8} {name:<22} {area:>14.3f} {text_differences:>6}{presence}")

say()
say(f"layers differing: {len(differing)} of {len(pairs)}" + (f" ({', '.join(differing)})" if differing else ""))
say(f"time {time.time() - start:.0f} s")
say(f"result {'FAIL ' + ' '.join(failures) if failures else 'PASS'}")
with open(args.report, "w") as report:
    report.write("\n".join(lines_out) + "\n")
sys.exit(1 if failures else 0)
