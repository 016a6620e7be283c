#!/usr/bin/env python3
# ===================================================================
# patched_slack.py : sign-off slack at the ends of the patched paths
# ===================================================================

import argparse
import collections
import glob
import os
import re
import sys

ENDPOINT_PINS = ("D", "SCD", "DE")


def fail(text):
    sys.exit(f"patched_slack: {text}")


# Register pins on the patch's nets, read from the DEF's connections
def patched_pins(def_path, nets):
    pins = set()
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{def_path}: no NETS section")
    for statement in section.group(1).split(";"):
        head = statement.split(" + ", 1)[0].split()
        if len(head) < 2 or head[0] != "-" or head[1] not in nets:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ", 1)[0]):
            if pin in ENDPOINT_PINS:
                pins.add(f"{instance.replace(chr(92), '')}/{pin}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the stepping")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="nets of the patch")
    parser.add_argument("--registers", required=True, help="registers whose next state changed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Spare ties lose the inputs that the patch takes; what stays on them
    # is tied and untimed
    nets = {line.strip() for line in open(args.nets)
            if line.strip() and not line.startswith("#") and not line.strip().endswith("_tie_lo")}
    registers = {line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")}
    ends = patched_pins(args.def_file, nets) | {f"{name}/D" for name in registers}
    if not ends:
        fail("no patched endpoints")

    tables = sorted(glob.glob(os.path.join(args.signoff, "timing", "*", "*", "sta.tsv")))
    if not tables:
        fail(f"no sign-off timing under {args.signoff}")
    rows = []
    worst_end = {}
    seen = set()
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        worst = {}
        for line in open(table):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                fail(f"{table}: unparsed line: {line[:100]}")
            kind, check, slack, end = fields[1], fields[2], float(fields[4]), fields[5]
            if check not in ("setup", "hold") or end not in ends:
                continue
            seen.add(end)
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, end)
            key = (end, check)
            if key not in worst_end or slack < worst_end[key][0]:
                worst_end[key] = (slack, mode, corner)
        for check in ("setup", "hold"):
            if check in worst:
                rows.append(f"{mode:<6} {corner:<14} {check:<6} {worst[check][0]:+8.3f}  {worst[check][1]}")
    unseen = sorted(ends - seen)
    with open(args.out, "w") as out:
        out.write(f"# Worst sign-off slack at the {len(ends)} ends of the patched paths ({len(unseen)} not timed)\n")
        out.write("# mode   corner         check    slack  endpoint\n")
        for row in rows:
            out.write(row + "\n")
        out.write("# Each end, worst over modes and corners\n")
        for (end, check), (slack, mode, corner) in sorted(worst_end.items()):
            out.write(f"{end}\t{check}\t{slack:+.3f}\t{mode}\t{corner}\n")
        for end in unseen:
            out.write(f"{end}\tnot timed\n")
    print(open(args.out).read().split("# Each end")[0], end="")
    if not rows:
        fail("no patched endpoint in the sign-off tables")


if __name__ == "__main__":
    main()
