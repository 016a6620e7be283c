#!/usr/bin/env python3
# ===========================================================================
# path_table.py : setup paths by unit and stage
# ===========================================================================

import argparse
import re
import sys
from collections import OrderedDict

COLUMNS = ["endpoint", "startpoint", "slack", "depth", "buffers", "cell_ns", "wire_ns", "group"]


def register_of(pin):
    """Unit and stage of a register pin or a port."""
    if "/" not in pin:
        return "(port)", re.sub(r"\[\d+\]$", "", pin)
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\$_.*$", "", instance)
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "(fdc)", re.sub(r"\[\d+\]$", "", parts[0])
    unit = parts[0]
    if unit.startswith("g_bfly") and len(parts) > 2:
        parts = parts[1:]
    stage = ".".join(parts[1:])
    stage = re.sub(r"(\[\d+\])+$", "", stage)
    return unit, stage


def read_paths(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"path_table: {path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"path_table: {path}:{number}: cannot parse '{line.rstrip()}'")
            row = dict(zip(COLUMNS, fields))
            for key in ("slack", "cell_ns", "wire_ns"):
                row[key] = float(row[key])
            for key in ("depth", "buffers"):
                row[key] = int(row[key])
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="group the setup paths of a trial by unit and stage")
    parser.add_argument("paths", help="tab-separated paths from path_table.tcl")
    parser.add_argument("--title", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--expect-failing", action="store_true",
                        help="fail unless some endpoint misses zero slack")
    args = parser.parse_args()

    rows = read_paths(args.paths)
    groups = OrderedDict()
    for row in sorted(rows, key=lambda r: r["slack"]):
        end_unit, end_stage = register_of(row["endpoint"])
        start_unit, start_stage = register_of(row["startpoint"])
        start = start_stage if start_unit == end_unit else f"{start_unit}.{start_stage}"
        key = (end_unit, start, end_stage)
        group = groups.setdefault(key, {"rows": [], "worst": row})
        group["rows"].append(row)

    failing = sum(1 for row in rows if row["slack"] < 0.0)
    print(args.title)
    print(f"Endpoints below {args.margin:.3f} ns: {len(rows)}, of which {failing} below 0.000 ns")
    print("Depth counts the cells of the worst path from the launching register, buffers and inverters apart;")
    print("the wire share is the wire delay of that path over its data delay.")
    print()
    header = f"{'unit':<12} {'from':<28} {'to':<24} {'ends':>5} {'worst ns':>9} {'depth':>6} {'bufs':>5} {'wire %':>7}"
    print(header)
    print("-" * len(header))
    for (unit, start, stage), group in groups.items():
        worst = group["worst"]
        data = worst["cell_ns"] + worst["wire_ns"]
        share = 100.0 * worst["wire_ns"] / data if data > 0 else 0.0
        print(f"{unit:<12} {start[:28]:<28} {stage[:24]:<24} {len(group['rows']):>5} {worst['slack']:>9.3f} "
              f"{worst['depth']:>6} {worst['buffers']:>5} {share:>7.1f}")

    by_unit = OrderedDict()
    for (unit, _, _), group in groups.items():
        entry = by_unit.setdefault(unit, [0, group["worst"]["slack"]])
        entry[0] += len(group["rows"])
    print()
    print(f"{'unit':<12} {'ends':>5} {'worst ns':>9}")
    for unit, (count, worst) in by_unit.items():
        print(f"{unit:<12} {count:>5} {worst:>9.3f}")

    if args.expect_failing and failing == 0:
        sys.exit("path_table: no endpoint below zero slack")


if __name__ == "__main__":
    main()
