#!/usr/bin/env python3
# ===================================================================
# sync_mtbf.py : synchronizer MTBF and resolution slack limit
# ===================================================================

import argparse
import math
import os
import re
import sys

TIMING_CORNER = "func/ss_100C_1v60"
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w+$")
CORE_PERIODS = (13.0, 12.5, 10.0)
FE_PERIOD = 31.25
UNCERTAINTY = 0.03
YEAR = 365.25 * 24 * 3600
LIMIT_STEP = 0.5

# The limit is derived with a larger tau, to cover variation within the
# slow corner, which the flop characterization does not simulate.
TAU_ALLOWANCE = 1.2

# Clock-to-Q, wire and setup of the worst clk_core stage pair without any
# cell between the stages, from the release 2.0 sign-off at 13.0 ns
# (11.147 ns slack), used to estimate that pair at the other periods.
WIRE_PAIR_DELAY = 13.0 * (1 - UNCERTAINTY) - 11.147

# Toggle rates. A Gray pointer changes one bit per FIFO write or read, and
# over any long interval both pointers move at most at the word rate, one
# word per 40 core cycles, because a full FIFO stops writes. The overflow
# flag, the front-end reset level and the reset releases are taken at one
# event per second, far above any use of them.
WORD_CYCLES = 40
RARE_RATE = 1.0
RATES = {
    "u_fe_fifo.u_wr_gray_sync": ("word", "FIFO writes"),
    "u_fe_fifo.u_rd_gray_sync": ("word", "FIFO reads"),
    "u_fe_fifo.u_overflow_sync": ("rare", "overflow flag set"),
    "u_fe_fifo.u_fe_rst_sync": ("rare", "rst_fe_n edges"),
    "u_rst_core": ("rare", "rst_core_n release"),
    "u_rst_fe": ("rare", "rst_fe_n release"),
    "u_rst_core_fe": ("rare", "rst_core_n release"),
}

failures = []


def fail(item, detail):
    print(f"FAIL  {item}: {detail}")
    failures.append(item)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"sync_mtbf: cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# ===================================================================
# Inputs
# ===================================================================
def read_resolution(path):
    found = re.search(r"^MTBF inputs: tau ([\d.]+) ps, Tw ([\d.]+) ps", read(path), re.M)
    if not found or re.search(r"^FAIL", read(path), re.M):
        sys.exit(f"sync_mtbf: {path} holds no passing characterization (no 'MTBF inputs' line, or a FAIL line)")
    return float(found.group(1)) * 1e-12, float(found.group(2)) * 1e-12


def read_list(path):
    entries = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not fields[3].isdigit() or not fields[4].isdigit():
            sys.exit(f"sync_mtbf: {path} line {number} not understood: {line[:100]}")
        entries.append({"name": fields[0], "module": fields[1], "clock": fields[2],
                        "stages": int(fields[3]), "width": int(fields[4])})
    if not entries:
        sys.exit(f"sync_mtbf: {path} lists no synchronizer")
    listed = {entry["name"] for entry in entries}
    for name in sorted(listed - set(RATES)):
        fail(name, "no toggle rate is assumed for this synchronizer")
    for name in sorted(set(RATES) - listed):
        fail(name, "has a toggle rate but is not in the synchronizer list")
    return [entry for entry in entries if entry["name"] in RATES]


def read_timing(path):
    """Setup slack and start point by endpoint pin, the flops timed, and the clock periods."""
    slack = {}
    instances = set()
    periods = {}
    ended = False
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] == "cell" and len(fields) > 3 and FLOP.match(fields[1]):
            instances.update(plain(instance) for instance in fields[3:])
        if fields[0] == "clock" and len(fields) >= 3:
            periods[fields[1]] = float(fields[2])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"sync_mtbf: {path} line {number} not understood: {line[:100]}")
        side, role, port, value, endpoint, start = fields[1:]
        if side == "max" and role == "setup":
            slack[plain(endpoint)] = (float(value), plain(start))
    if not ended:
        sys.exit(f"sync_mtbf: {path} has no end record; the timing run did not finish")
    if not slack or not instances or not periods:
        sys.exit(f"sync_mtbf: {path} holds no setup slack, no flops or no clock")
    return slack, instances, periods


# ===================================================================
# MTBF
# ===================================================================
def clock_rate(clock, core_period):
    return 1e9 / (core_period if clock == "clk_core" else FE_PERIOD)


def data_rate(name, core_period):
    kind = RATES[name][0]
    return 1e9 / (core_period * WORD_CYCLES) if kind == "word" else RARE_RATE


def failure_rate(entry, core_period, resolution, tau, window):
    """Failures per second of one synchronizer, resolution being the slack summed over its stage pairs."""
    return window * clock_rate(entry["clock"], core_period) * data_rate(entry["name"], core_period) \
        * math.exp(-resolution / tau)


def years(rate):
    return float("inf") if rate == 0 else 1.0 / rate / YEAR


def required_slack(entries, core_period, tau, window, target):
    """Least stage-pair slack, the same for every pair, that gives the block the target MTBF."""
    low, high = 0.0, 100.0e-9
    for _ in range(200):
        middle = (low + high) / 2
        total = sum(failure_rate(entry, core_period, (entry["stages"] - 1) * middle, tau, window)
                    for entry in entries)
        if years(total) >= target:
            high = middle
        else:
            low = middle
    return high


def wire_pair(clock, core_period):
    period = core_period if clock == "clk_core" else FE_PERIOD
    return (period * (1 - UNCERTAINTY) - WIRE_PAIR_DELAY) * 1e-9


def limits(entries, tau, window, target):
    print(f"Resolution limit by core period, tau {tau * 1e12:.2f} ps, Tw {window * 1e12:.3f} ps, "
          f"block MTBF target {target:.0e} years")
    print()
    print(f"{'core ns':>7} {'synchronizer':<26} {'clock':<8} {'stages':>6} {'f_clk MHz':>9} {'f_data Hz':>10} "
          f"{'alone ns':>8} {'wire ns':>8} {'MTBF years':>11}")
    chosen = {}
    for core_period in CORE_PERIODS:
        total_wire = 0.0
        for entry in entries:
            alone = tau / (entry["stages"] - 1) * math.log(
                target * YEAR * window * clock_rate(entry["clock"], core_period) * data_rate(entry["name"], core_period))
            wire = wire_pair(entry["clock"], core_period)
            rate = failure_rate(entry, core_period, (entry["stages"] - 1) * wire, tau, window)
            total_wire += rate
            print(f"{core_period:7.1f} {entry['name']:<26} {entry['clock']:<8} {entry['stages']:6d} "
                  f"{clock_rate(entry['clock'], core_period) / 1e6:9.2f} {data_rate(entry['name'], core_period):10.3g} "
                  f"{max(alone, 0.0) * 1e9:8.2f} {wire * 1e9:8.2f} {years(rate):11.2e}")
        needed = required_slack(entries, core_period, tau, window, target)
        allowed = required_slack(entries, core_period, tau * TAU_ALLOWANCE, window, target)
        limit = math.ceil(allowed * 1e9 / LIMIT_STEP) * LIMIT_STEP
        chosen[core_period] = limit
        core_wire = wire_pair("clk_core", core_period) * 1e9
        print(f"{core_period:7.1f} block: every pair at {needed * 1e9:.2f} ns meets {target:.0e} years, "
              f"{allowed * 1e9:.2f} ns with tau {TAU_ALLOWANCE:.1f} times larger")
        print(f"{core_period:7.1f} limit {limit:.1f} ns; wire-only clk_core pair {core_wire:.2f} ns, margin "
              f"{core_wire - limit:.2f} ns; block MTBF with wire-only pairs {years(total_wire):.2e} years")
        print()
    print("alone: least slack per stage pair if that synchronizer alone took the whole target")
    print(f"wire: a stage pair with only a wire, estimated as 0.97 * period - {WIRE_PAIR_DELAY:.3f} ns")
    print()
    return chosen


# ===================================================================
# Stages in sign-off's timing
# ===================================================================
def stage_flops(entry, instances):
    """Flops of each stage and bit, named as synthesis keeps the RTL's registers."""
    prefix = re.escape(entry["name"])
    if entry["module"] == "fdc_rst_sync":
        pattern = re.compile(prefix + r"\.(meta|held)(\$\S*)?$")
        order = lambda match: ({"meta": 0, "held": 1}[match.group(1)], 0)
    else:
        pattern = re.compile(prefix + r"\.stage\[(\d+)\](?:\[(\d+)\])?(\$\S*)?$")
        order = lambda match: (int(match.group(1)), int(match.group(2) or 0))
    flops = {}
    for instance in instances:
        found = pattern.match(instance)
        if found:
            flops[order(found)] = instance
    return flops


def check_synchronizer(entry, slack, instances, core_period, limit, tau, window):
    name = entry["name"]
    flops = stage_flops(entry, instances)
    if len(flops) != entry["stages"] * entry["width"]:
        fail(name, f"{len(flops)} stage flops in sign-off's report, expected {entry['stages']} stages "
             f"of {entry['width']} bits")
    worst_pair = float("inf")
    least_sum = float("inf")
    for bit in range(entry["width"]):
        total = 0.0
        for stage in range(1, entry["stages"]):
            label = f"{name} bit {bit} stage {stage}"
            flop, previous = flops.get((stage, bit)), flops.get((stage - 1, bit))
            if flop is None or previous is None:
                fail(label, f"no flop for stage {stage if flop is None else stage - 1} in sign-off's report")
                total = float("nan")
                continue
            if f"{flop}/D" not in slack:
                fail(label, f"no setup slack for {flop}/D in sign-off's report")
                total = float("nan")
                continue
            value, start = slack[f"{flop}/D"]
            if start != f"{previous}/Q":
                fail(label, f"{flop}/D is timed from {start}, not from {previous}/Q")
            if value < limit:
                fail(label, f"{flop}/D setup slack {value:.3f} ns, limit {limit:.1f} ns")
            worst_pair = min(worst_pair, value)
            total += value
        least_sum = min(least_sum, total) if total == total else float("nan")
    if least_sum != least_sum:
        return worst_pair, least_sum, float("nan")
    return worst_pair, least_sum, failure_rate(entry, core_period, least_sum * 1e-9, tau, window)


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF from the flop's resolution and sign-off's slack")
    parser.add_argument("--resolution", required=True, help="flop characterization record")
    parser.add_argument("--list", required=True, help="synchronizer list from the RTL")
    parser.add_argument("--timing", help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--period", type=float, help="clk_core period of that timing, ns")
    parser.add_argument("--target", type=float, default=1e9, help="block MTBF, years")
    args = parser.parse_args()

    tau, window = read_resolution(args.resolution)
    entries = read_list(args.list)
    chosen = limits(entries, tau, window, args.target)
    for core_period, limit in chosen.items():
        print(f"limit at {core_period:.1f} ns: --resolution-slack {limit:.1f}")
    if not args.timing:
        sys.exit(1 if failures else 0)

    # Sign-off's slack at this period
    if args.period not in chosen:
        sys.exit(f"sync_mtbf: --period must be one of {' '.join(str(period) for period in CORE_PERIODS)}")
    limit = chosen[args.period]
    slack, instances, periods = read_timing(os.path.join(args.timing, TIMING_CORNER, "sta.tsv"))
    if abs(periods.get("clk_core", 0.0) - args.period) > 0.001:
        fail("timing", f"clk_core period {periods.get('clk_core', float('nan')):.3f} ns in sign-off's report, "
             f"{args.period:.1f} ns expected")
    if abs(periods.get("clk_fe", 0.0) - FE_PERIOD) > 0.001:
        fail("timing", f"clk_fe period {periods.get('clk_fe', float('nan')):.3f} ns in sign-off's report, "
             f"{FE_PERIOD} ns expected")

    print()
    print(f"Sign-off slack at {args.period:.1f} ns ({TIMING_CORNER}), limit {limit:.1f} ns per stage pair")
    print()
    print(f"{'synchronizer':<26} {'clock':<8} {'stages':>6} {'worst pair ns':>13} {'resolution ns':>13} "
          f"{'MTBF years':>11}")
    total = 0.0
    for entry in entries:
        worst_pair, resolution, rate = check_synchronizer(entry, slack, instances, args.period, limit, tau, window)
        total += rate
        print(f"{entry['name']:<26} {entry['clock']:<8} {entry['stages']:6d} {worst_pair:13.3f} {resolution:13.3f} "
              f"{years(rate) if rate == rate else float('nan'):11.2e}")
    block = years(total) if total == total else float("nan")
    print(f"{'block':<26} {'':<8} {'':>6} {'':>13} {'':>13} {block:11.2e}")
    if block != block:
        fail("block", "MTBF not computed, because a stage pair has no slack")
    elif block < args.target:
        fail("block", f"MTBF {block:.2e} years, target {args.target:.0e} years")
    print()
    print("resolution: the least sum over one bit's stage pairs of sign-off's setup slack")
    print(f"sync_mtbf: {len(entries)} synchronizers, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
