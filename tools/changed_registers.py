#!/usr/bin/env python3
# ===================================================================
# changed_registers.py : registers that a netlist comparison found changed
# ===================================================================

import argparse
import json
import sys


def fail(text):
    sys.exit(f"changed_registers: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the paired comparison")
    parser.add_argument("--expected", required=True, help="registers that the patch is to change, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    if report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"the comparison gave {report.get('verdict')}, not a list of differences")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if failing is None or "failing_found" not in diagnosis:
        fail("the report has no list of differing points")
    if diagnosis.get("undecided"):
        fail(f"{diagnosis['undecided']} points undecided")
    if len(failing) != diagnosis["failing_found"]:
        fail(f"{diagnosis['failing_found']} differing points found, {len(failing)} listed")

    # A register's point is its instance name with the pin kind after a
    # colon; outputs have no colon
    found = set()
    for point in failing:
        name = point.get("golden") or point.get("candidate")
        if not name:
            fail(f"unnamed point: {point}")
        found.add(name.split(":")[0])

    expected = set()
    for line in open(args.expected):
        line = line.split("#")[0].strip()
        if line:
            expected.add(line)
    if not expected:
        fail(f"{args.expected} lists no register")

    with open(args.out, "w") as out:
        out.write("# Registers whose next state differs between the two netlists\n")
        for name in sorted(found):
            out.write(name + "\n")
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    print(f"changed_registers: {len(found)} registers changed, {len(expected)} expected")
    for name in missing:
        print(f"changed_registers: expected but unchanged: {name}")
    for name in extra:
        print(f"changed_registers: changed but not expected: {name}")
    if missing or extra:
        sys.exit(1)


if __name__ == "__main__":
    main()
