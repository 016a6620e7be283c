#!/usr/bin/env python3
# ===================================================================
# check_stepping.py : metal-only stepping against the released layout
# ===================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_eco  # noqa: E402

TOUCHED_LIMIT = 3.0
GROWTH_LIMIT = 2.0
HELD_LAYERS = ("met4", "via3", "met5", "via4")
VIA_LAYER = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}

results = []
failures = []


def check(condition, item, detail):
    results.append(f"{'PASS' if condition else 'FAIL'}  {item:<10} {detail}")
    print(results[-1])
    if not condition:
        failures.append(item)


def listed(names):
    names = sorted(names)
    return f" ({', '.join(names[:4])}{' and more' if len(names) > 4 else ''})" if names else ""


# Wiring of a net statement as a multiset of (layer, text) pieces. A via
# name is taken to the cut layer it stands on.
def wiring(text):
    pieces = collections.Counter()
    for part in re.split(r"\s(?:\+ ROUTED|NEW)\s", text)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        shape = " ".join(words[1:])
        pieces[(layer, shape)] += 1
        for via in re.findall(r"\)\s+(\S+_\S+)", part):
            prefix = via.split("_")[0]
            if prefix in VIA_LAYER:
                pieces[(VIA_LAYER[prefix], f"{via} {shape}")] += 1
    return pieces


def read_nets(path):
    die, found = check_eco.statements(path, ("NETS",))
    nets = {}
    for text in found["NETS"]:
        head = text.split(" + ", 1)[0]
        name = head.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = (pins, wiring(text))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed-nets", required=True, help="nets that the patch reconnected")
    parser.add_argument("--report", help="nets rerouted, with their layers")
    args = parser.parse_args()

    masters = check_eco.read_lef(args.lef)
    base = check_eco.read_def(args.base_def, True)
    layout = check_eco.read_def(args.def_file, True)
    changed = {line.strip() for line in open(args.changed_nets) if line.strip() and not line.startswith("#")}
    if not changed:
        check_eco.fail(f"{args.changed_nets} lists no net")

    # Every cell where it was, fill and taps included
    differing = sorted(name for name in set(base["components"]) | set(layout["components"])
                       if base["components"].get(name, (None, None))[:2] != layout["components"].get(name, (None, None))[:2])
    check(not differing, "cells", f"{len(layout['components'])} cells, {len(differing)} added, removed, moved or resized"
          + listed(differing))
    check(base["die"] == layout["die"] and base["pins"] == layout["pins"], "outline",
          "die and ports unchanged" if base["die"] == layout["die"] and base["pins"] == layout["pins"] else "die or ports differ")
    supplies = sorted(name for name in set(base["specialnets"]) | set(layout["specialnets"])
                      if base["specialnets"].get(name) != layout["specialnets"].get(name))
    check(not supplies, "supplies", f"{len(supplies)} special nets differ" + listed(supplies))

    # Cell area
    before = check_eco.cell_area(masters, check_eco.logic_cells(masters, base["components"]))
    after = check_eco.cell_area(masters, check_eco.logic_cells(masters, layout["components"]))
    growth = 100.0 * (after - before) / before
    check(growth <= GROWTH_LIMIT, "area", f"cell area {before:.0f} -> {after:.0f} um2 ({growth:+.2f}%, at most {GROWTH_LIMIT}%)")

    # Nets whose pins or wiring changed
    base_nets = read_nets(args.base_def)
    nets = read_nets(args.def_file)
    repinned = sorted(name for name in set(base_nets) | set(nets)
                      if base_nets.get(name, (frozenset(),))[0] != nets.get(name, (frozenset(),))[0])
    rerouted = sorted(name for name in set(base_nets) | set(nets)
                      if base_nets.get(name, (None, collections.Counter()))[1] != nets.get(name, (None, collections.Counter()))[1])
    unlisted = sorted(set(repinned) - changed)
    check(not unlisted, "patch", f"{len(repinned)} nets with other pins, all in the patch's list of {len(changed)}"
          + (f"; not listed: {listed(unlisted)}" if unlisted else ""))
    stray = sorted(set(rerouted) - changed)
    check(not stray, "rerouted", f"{len(rerouted)} nets rerouted, {len(stray)} of them outside the patch" + listed(stray))
    unrouted = sorted(name for name in changed if name in nets and len(nets[name][0]) > 1 and not nets[name][1])
    check(not unrouted, "routed", f"{len(unrouted)} changed nets of two or more pins without wiring" + listed(unrouted))

    # Instances with a pin on a changed net, against the logic cells
    logic = check_eco.logic_cells(masters, layout["components"])
    touched = sorted({instance for name in set(repinned) | set(rerouted) for net in (base_nets, nets)
                      for instance, pin in net.get(name, (frozenset(),))[0] if instance in logic})
    share = 100.0 * len(touched) / len(logic)
    check(share < TOUCHED_LIMIT, "touched", f"{len(touched)} of {len(logic)} instances touched ({share:.3f}%, under {TOUCHED_LIMIT}%)")

    # Layers whose wiring changed
    layers = collections.defaultdict(set)
    for name in rerouted:
        old = base_nets.get(name, (None, collections.Counter()))[1]
        new = nets.get(name, (None, collections.Counter()))[1]
        for layer, shape in (old - new) + (new - old):
            layers[layer].add(name)
    held = {layer: names for layer, names in layers.items() if layer in HELD_LAYERS}
    print(f"layers     wiring changed on {', '.join(sorted(layers)) or 'no layer'}"
          + (f"; on held layers: " + "; ".join(f"{layer} {listed(names)}" for layer, names in sorted(held.items())) if held else
             f"; {', '.join(HELD_LAYERS)} unchanged"))

    if args.report:
        with open(args.report, "w") as out:
            out.write("# Nets of the stepping: pins changed (p), wiring changed (w), and the layers of the change\n")
            for name in sorted(set(repinned) | set(rerouted) | changed):
                old = base_nets.get(name, (None, collections.Counter()))[1]
                new = nets.get(name, (None, collections.Counter()))[1]
                moved = sorted({layer for layer, shape in (old - new) + (new - old)})
                flags = ("p" if name in repinned else "-") + ("w" if name in rerouted else "-")
                out.write(f"{name}\t{flags}\t{','.join(moved) or '-'}\n")
            for line in results:
                out.write(f"# {line}\n")

    print(f"check_stepping: {len(failures)} failed" + (f": {' '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
