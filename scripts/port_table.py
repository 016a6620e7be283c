#!/usr/bin/env python3
# ===========================================================================
# port_table.py : worst port slack table from sign-off timing
# ===========================================================================

import argparse
import math
import os
import re
import sys

# Port groups: label, clock, budget, side, port names
GROUPS = [
    ("``fe_valid``, ``fe_data``", "``clk_fe``", "input, 0 to 12 ns", "input", r"fe_valid|fe_data"),
    ("``dm_ready``", "``clk_core``", "input, 0 to 45%", "input", r"dm_ready"),
    ("``dm_valid``, ``dm_data``, ``dm_last``", "``clk_core``", "output, 0 to 40%", "output",
     r"dm_valid|dm_data|dm_last"),
    ("``st_*``", "``clk_core``", "output, 0 to 40%", "output", r"st_\w+"),
]

# Row kinds of a port path in sign-off's table
KINDS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "output setup",
    ("output", "min"): "output hold",
}


def fail(message):
    sys.exit(f"port_table: {message}")


def read_report(path):
    """Core clock period and the slack rows of one sta.tsv."""
    if not os.path.isfile(path):
        fail(f"{path}: no such report")
    period = None
    rows = []
    last = None
    with open(path) as report:
        for number, line in enumerate(report, start=1):
            fields = line.rstrip("\n").split("\t")
            last = fields
            if fields[:4] == ["sdc", "create_clock", "-name", "clk_core"]:
                try:
                    period = float(fields[fields.index("-period") + 1])
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: cannot parse the clk_core period in '{line.rstrip()}'")
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: cannot parse slack row '{line.rstrip()}'")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: cannot parse slack '{fields[4]}'")
            if not math.isfinite(slack):
                fail(f"{path}:{number}: slack is not a number: '{fields[4]}'")
            rows.append((fields[1], fields[2], slack, fields[5], fields[6]))

    # A table cut short loses its closing row
    if last != ["end"]:
        fail(f"{path}: no end row, the report is cut short")
    if period is None:
        fail(f"{path}: no clk_core period")
    if not rows:
        fail(f"{path}: no slack rows")
    return period, rows


def worst_slack(path, rows, side, check, names):
    """Worst slack of the rows that start (input) or end (output) at a port."""
    kind = KINDS[(side, check)]
    port = re.compile(rf"(?:{names})(?:\[\d+\])?")
    worst = None
    for row_check, row_kind, slack, endpoint, startpoint in rows:
        if row_check != check or row_kind != kind:
            continue
        name = startpoint if side == "input" else endpoint
        if port.fullmatch(name) and (worst is None or slack < worst):
            worst = slack
    if worst is None:
        fail(f"{path}: no {kind} row for {names.replace('|', ', ')}")
    return worst


def figure_sources(paths, run):
    """figure-source lines, one for each sign-off folder."""
    folders = {}
    for path in paths:
        head, found, tail = path.partition("timing/")
        folder = head if found else os.path.dirname(path) + "/"
        rest = found + tail if found else os.path.basename(path)
        folders.setdefault(folder, [])
        if rest not in folders[folder]:
            folders[folder].append(rest)
    return [f".. figure-source: {folder} (run {run}) {', '.join(rests)}" for folder, rests in folders.items()]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="worst port slack of the fast and base sets")
    parser.add_argument("--run", required=True, help="number of the sign-off run of the reports")
    parser.add_argument("--fast-setup", required=True, help="sta.tsv of the fast set, slow corner")
    parser.add_argument("--base-setup", help="sta.tsv of the base set, slow corner; without it the table "
                        "has the fast set alone, and hold is read at its clock")
    parser.add_argument("--base-hold", required=True, help="sta.tsv of the base set (or the fast set alone), fast corner")
    parser.add_argument("--target", default="port-table", help="make target that writes the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"\d+[a-z]?", args.run):
        fail(f"run '{args.run}' is not a run number (PORT_TABLE_RUN)")

    fast_period, fast_rows = read_report(args.fast_setup)
    hold_period, hold_rows = read_report(args.base_hold)
    if args.base_setup:
        base_period, base_rows = read_report(args.base_setup)

        # Hold is read from the base set only
        if hold_period != base_period:
            fail(f"{args.base_hold}: clk_core {hold_period} ns, but the base set is {base_period} ns")
        if fast_period >= base_period:
            fail(f"{args.fast_setup}: clk_core {fast_period} ns is not shorter than the base's {base_period} ns")
    elif hold_period != fast_period:
        fail(f"{args.base_hold}: clk_core {hold_period} ns, but the fast set is {fast_period} ns")

    heading = ["Ports", "Clock", "Budget outside", f"Setup, {fast_period:.1f} ns"]
    if args.base_setup:
        heading.append(f"Setup, {base_period:.1f} ns")
    cells = [heading + ["Hold"]]
    for label, clock, budget, side, names in GROUPS:
        row = [label, clock, budget, f"{worst_slack(args.fast_setup, fast_rows, side, 'max', names):+.3f} ns"]
        if args.base_setup:
            row.append(f"{worst_slack(args.base_setup, base_rows, side, 'max', names):+.3f} ns")
        row.append(f"{worst_slack(args.base_hold, hold_rows, side, 'min', names):+.3f}")
        cells.append(row)

    sources = [path for path in (args.fast_setup, args.base_setup, args.base_hold) if path]
    lines = [f".. Generated by scripts/port_table.py (make {args.target}) from {', '.join(sources[:-1])} "
             f"and {sources[-1]} of run {args.run}. Do not edit.", ""]
    lines += figure_sources(sources, args.run)
    lines.append("")
    lines += table(cells)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
