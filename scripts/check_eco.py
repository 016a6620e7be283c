#!/usr/bin/env python3
# ===================================================================
# check_eco.py : ECO layout against the base and the ECO limits
# ===================================================================

import argparse
import hashlib
import re
import sys

TOUCHED_LIMIT = 3.0
GROWTH_LIMIT = 2.0
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr])\w+$")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
FIGURES = re.compile(r"^(func|shift|worst)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
FAILING = re.compile(r"^failing\s+(func|shift)\s+(\d+)\s+(\d+)$")

failures = []
results = []


def fail(text):
    sys.exit(f"check_eco: {text}")


def check(condition, item, detail):
    results.append(f"{'PASS' if condition else 'FAIL'}  {item:<11} {detail}")
    print(results[-1])
    if not condition:
        failures.append(item)


def listed(names):
    return f" ({', '.join(names[:3])}{' and more' if len(names) > 3 else ''})" if names else ""


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


# ===================================================================
# LEF
# ===================================================================
# Class and area of each master
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for block in re.findall(r"^\s*MACRO\s+(.*?)^\s*END\s+\S+\s*$", text, re.S | re.M):
            name = block.split()[0]
            kind = re.search(r"^\s*CLASS\s+([^;]+);", block, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block, re.M)
            if kind and size:
                masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    if not masters:
        fail("no macros in the LEF files")
    return masters


def is_physical(masters, master):
    if master not in masters:
        fail(f"master {master} is in no LEF file given")
    return masters[master][0] in ("CORE SPACER", "CORE WELLTAP")


# ===================================================================
# DEF
# ===================================================================
# Statements of the sections, one string each
def statements(path, wanted):
    found = {name: [] for name in wanted}
    section = None
    pending = []
    die = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    die = text
                words = text.split()
                if words and words[0] in wanted and text.endswith(";"):
                    section = words[0]
                continue
            if text == f"END {section}":
                if pending:
                    fail(f"{path}: unfinished statement in {section}")
                section = None
                if "NETS" not in wanted and all(found[name] for name in wanted):
                    break
                continue
            if not pending and not text.startswith("- "):
                fail(f"{path}: unparsed line in {section}: {text[:80]}")
            pending.append(text)
            if text.endswith(";"):
                found[section].append(" ".join(pending))
                pending = []
    for name in wanted:
        if not found[name]:
            fail(f"{path}: no {name} section")
    return die, found


def components(texts):
    placed = {}
    for text in texts:
        words = text.split()
        where = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                where = (words[index + 2], words[index + 3], words[index + 5])
        placed[words[1]] = (words[2], where, digest(text))
    return placed


def nets(texts):
    found = {}
    for text in texts:
        head = text.split(" + ", 1)[0]
        name = head.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        clock = " + USE CLOCK" in text
        found[name] = (pins, clock, digest(text))
    return found


def named(texts):
    return {text.split()[1]: digest(text) for text in texts}


def read_def(path, full):
    if not full:
        die, found = statements(path, ("COMPONENTS",))
        return {"components": components(found["COMPONENTS"])}
    die, found = statements(path, SECTIONS)
    return {
        "die": die,
        "components": components(found["COMPONENTS"]),
        "pins": named(found["PINS"]),
        "specialnets": named(found["SPECIALNETS"]),
        "nets": nets(found["NETS"]),
    }


# ===================================================================
# Comparison with the base
# ===================================================================
def logic_cells(masters, placed):
    return {name: state for name, state in placed.items() if not is_physical(masters, state[0])}


def cell_area(masters, placed):
    return sum(masters[state[0]][1] for state in placed.values() if masters[state[0]][0] != "BLOCK")


def changes(masters, base, layout):
    before = logic_cells(masters, base)
    after = logic_cells(masters, layout)
    kinds = {}
    for name, state in after.items():
        if name not in before:
            kinds[name] = "added"
        elif state[0] != before[name][0]:
            kinds[name] = "resized moved" if state[1] != before[name][1] else "resized"
        elif state[1] != before[name][1]:
            kinds[name] = "moved"
    for name in before:
        if name not in after:
            kinds[name] = "removed"
    return kinds, len(before), cell_area(masters, before), cell_area(masters, after)


def clock_nets(layout):
    return {name: pins for name, (pins, clock, _) in layout["nets"].items() if clock}


# ===================================================================
# Rounds
# ===================================================================
def read_round(path):
    entry = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        figures = FIGURES.match(line)
        failing = FAILING.match(line)
        if figures:
            try:
                entry[figures.group(1)] = [float(value) for value in figures.groups()[1:]]
            except ValueError:
                fail(f"{path}: unparsed figures: {line}")
        elif failing:
            entry.setdefault("failing", {})[failing.group(1)] = (int(failing.group(2)), int(failing.group(3)))
        elif words and words[0] in ("round", "keep", "repaired", "rerouted") and len(words) == 2 and words[1].isdigit():
            entry[words[0]] = int(words[1])
        elif words and words[0] in ("period", "hold_uncertainty") and len(words) == 2:
            try:
                entry[words[0]] = float(words[1])
            except ValueError:
                fail(f"{path}: unparsed line: {line}")
        elif words and words[0] in ("timed", "status") and len(words) >= 2:
            entry[words[0]] = line.split(None, 1)[1]
        else:
            fail(f"{path}: unparsed line: {line}")
    for key in ("round", "period", "timed", "func", "shift", "worst", "status", "keep"):
        if key not in entry:
            fail(f"{path}: no {key} line")
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--round", action="append", required=True, help="round report, in round order")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--report", help="rounds table")
    parser.add_argument("--touched", help="list of the touched cells")
    parser.add_argument("--trial-hold-uncertainty", type=float,
                        help="hold uncertainty of a trial of the rounds, in ns")
    args = parser.parse_args()
    trial = args.trial_hold_uncertainty is not None

    masters = read_lef(args.lef)
    base = read_def(args.base_def, True)
    layout = read_def(args.def_file, True)
    rounds = [read_round(path) for path in args.round]

    # Rounds table
    for number, entry in enumerate(rounds, 1):
        if entry["round"] != number:
            fail(f"{args.round[number - 1]} is round {entry['round']}, not {number}")
        if entry["period"] != args.period:
            fail(f"round {number} was timed at {entry['period']} ns, not {args.period} ns")
        if not trial and "hold_uncertainty" in entry:
            fail(f"round {number} was timed with a trial hold uncertainty of {entry['hold_uncertainty']} ns")
        if trial and sorted(entry.get("failing", {})) != ["func", "shift"]:
            fail(f"{args.round[number - 1]}: no failing endpoint counts of both modes")
    keep = rounds[-1]["keep"]
    if not 0 <= keep < len(rounds):
        fail(f"round {len(rounds)} keeps layout {keep}, which no round timed")

    table = [f"ECO rounds at {args.period} ns. Each layout is timed with sign-off's parasitics, setup at the slow",
             "corner and hold at the fast one, worst of the func and shift modes. Cells are counted against the",
             "base, fill and taps aside. The status is that of the round that timed the layout.",
             "",
             f"{'round':<6} {'setup_wns':>9} {'setup_tns':>10} {'hold_wns':>9} {'hold_ths':>9} "
             f"{'touched':>8} {'added':>6} {'resized':>8} {'moved':>6} {'removed':>8} {'cell_um2':>11} {'growth':>7}  status"]
    by_mode = [f"Trial figures by mode, with the hold uncertainty of every clock at {args.trial_hold_uncertainty:.3f} ns.",
               "Setup slack and TNS are at the slow corner and hold slack and THS at the fast one, in ns. The",
               "failing endpoints are counted in func and shift. The share is of the base's instances.",
               "",
               f"{'round':<6} {'period':>6} {'setup_func':>10} {'tns_func':>9} {'setup_shift':>11} {'tns_shift':>9} "
               f"{'hold_func':>9} {'ths_func':>9} {'hold_shift':>10} {'ths_shift':>9} {'setup_ends':>10} {'hold_ends':>9} "
               f"{'touched':>8} {'share':>7} {'growth':>7}"] if trial else []
    cached = {}
    for number, entry in enumerate(rounds):
        path = entry["timed"]
        if path == args.base_def:
            cached[path] = base["components"]
        elif path not in cached:
            cached[path] = read_def(path, False)["components"]
        kinds, instances, base_area, area = changes(masters, base["components"], cached[path])
        counts = [sum(1 for kind in kinds.values() if kind.split()[0] == name) for name in ("added", "resized", "moved", "removed")]
        if trial:
            func, shift, failing = entry["func"], entry["shift"], entry["failing"]
            by_mode.append(f"{number:<6} {entry['period']:>6.2f} {func[0]:>+10.3f} {func[1]:>9.3f} {shift[0]:>+11.3f} {shift[1]:>9.3f} "
                           f"{func[2]:>+9.3f} {func[3]:>9.3f} {shift[2]:>+10.3f} {shift[3]:>9.3f} "
                           f"{failing['func'][0]:>5}/{failing['shift'][0]:<4} {failing['func'][1]:>4}/{failing['shift'][1]:<4} "
                           f"{len(kinds):>8} {100.0 * len(kinds) / instances:>6.3f}% {100.0 * (area - base_area) / base_area:>+6.2f}%")
        table.append(f"{number:<6} {entry['worst'][0]:>+9.3f} {entry['worst'][1]:>10.3f} {entry['worst'][2]:>+9.3f} "
                     f"{entry['worst'][3]:>9.3f} {len(kinds):>8} {counts[0]:>6} {counts[1]:>8} {counts[2]:>6} {counts[3]:>8} "
                     f"{area:>11.1f} {100.0 * (area - base_area) / base_area:>+6.2f}%  "
                     f"round {entry['round']} {entry['status']}")
    table.append("")
    table.append(f"ECO layout: round {keep}" + (", the base itself" if keep == 0 else ""))
    if trial:
        table += [""] + by_mode
    print("\n".join(table))

    # A trial must have run both repairs on a layout of one hold uncertainty
    if trial:
        odd = [entry["round"] for entry in rounds if abs(entry.get("hold_uncertainty", -1.0) - args.trial_hold_uncertainty) > 5e-4]
        check(not odd, "uncertainty",
              f"hold uncertainty {args.trial_hold_uncertainty:.3f} ns in every round" if not odd
              else f"not timed with {args.trial_hold_uncertainty:.3f} ns: round {', '.join(map(str, odd))}")
        start = rounds[0]
        failing = start["failing"]
        check(start["worst"][0] < 0.0 and start["worst"][2] < 0.0 and start["status"] == "repaired", "exercised",
              f"round 0 setup {start['worst'][0]:+.3f} ns ({failing['func'][0]} func, {failing['shift'][0]} shift endpoints), "
              f"hold {start['worst'][2]:+.3f} ns ({failing['func'][1]} func, {failing['shift'][1]} shift endpoints), "
              f"round 1 {start['status']}")

    # Limits
    setup, _, hold, _ = rounds[keep]["worst"]
    check(setup >= 0.0 and hold >= 0.0, "timing",
          f"setup {setup:+.3f} ns, hold {hold:+.3f} ns at {args.period} ns (layout of round {keep})")

    kinds, instances, base_area, area = changes(masters, base["components"], layout["components"])
    share = 100.0 * len(kinds) / instances
    counts = ", ".join(f"{sum(1 for kind in kinds.values() if kind.split()[0] == name)} {name}"
                       for name in ("added", "resized", "moved", "removed"))
    check(share < TOUCHED_LIMIT, "touched",
          f"{len(kinds)} of {instances} instances ({share:.3f}%, under {TOUCHED_LIMIT:g}%): {counts}")
    growth = 100.0 * (area - base_area) / base_area
    check(growth <= GROWTH_LIMIT, "area",
          f"cell area {area:.1f} um2 against {base_area:.1f} um2 ({growth:+.3f}%, at most {GROWTH_LIMIT:g}%)")

    flops_before = {name for name, state in base["components"].items() if FLOP.match(state[0])}
    flops_after = {name for name, state in layout["components"].items() if FLOP.match(state[0])}
    added = sorted(flops_after - flops_before)
    removed = sorted(flops_before - flops_after)
    check(flops_before and not added and not removed, "flops",
          f"{len(flops_before)} in the base, {len(added)} added, {len(removed)} removed" + listed(added + removed))

    tree_before = clock_nets(base)
    tree_after = clock_nets(layout)
    differing = sorted(name for name in set(tree_before) | set(tree_after)
                       if tree_before.get(name) != tree_after.get(name))
    cells = {pin[0] for pins in tree_before.values() for pin in pins}
    check(tree_before and not differing, "clock_tree",
          f"{len(tree_before)} clock nets on {len(cells)} instances in the base, "
          f"{len(differing)} nets differ" + listed(differing))

    # An ECO that made no change keeps the base's layout as it is
    if keep == 0:
        unequal = []
        if base["die"] != layout["die"]:
            unequal.append("die area")
        for section in ("components", "pins", "specialnets", "nets"):
            before = {name: value[-1] if isinstance(value, tuple) else value for name, value in base[section].items()}
            after = {name: value[-1] if isinstance(value, tuple) else value for name, value in layout[section].items()}
            count = sum(1 for name in set(before) | set(after) if before.get(name) != after.get(name))
            if count:
                unequal.append(f"{count} {section}")
        check(not unequal, "unchanged",
              "die, components, pins, special nets and nets equal to the base" if not unequal
              else "differs from the base in " + ", ".join(unequal))

    # Names as sign-off prints them, without the DEF's escapes
    if args.touched:
        with open(args.touched, "w") as output:
            for name in sorted(kinds):
                output.write(f"{name.replace(chr(92), '')} {kinds[name]}\n")
    verdict = "FAIL" if failures else "PASS"
    if args.report:
        with open(args.report, "w") as output:
            output.write("\n".join(table + [""] + results) + "\n")
            output.write(f"eco check {verdict}" + (f": {', '.join(failures)}" if failures else "") + "\n")
    print(f"eco check {verdict}" + (f": {', '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
