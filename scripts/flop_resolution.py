#!/usr/bin/env python3
# ===================================================================
# flop_resolution.py : metastability of the synchronizer flop
# ===================================================================

import argparse
import math
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CELL = "sky130_fd_sc_hd__sdfrtp_1"
CORNER = "ss"
TEMPERATURE = 100.0
SUPPLY = 1.60

# Stimulus in ns. The first clock edge stores the old value, the second
# one samples the moving edge.
SLEW = 0.150
FIRST_EDGE = 1.0
CAPTURE_EDGE = 4.0
STOP = 9.0
EARLY = -1.0
LATE = 0.5

# Fit selection and acceptance
FIT_EXCESS = 0.200
FIT_POINTS = 6
FIT_R2 = 0.995
FIT_RESIDUAL = 0.010
FLOOR = 1e-12

CASES = {
    "rise": "rising D (Q 0 to 1)",
    "fall": "falling D (Q 1 to 0)",
}


class SimulationError(Exception):
    pass


# ===================================================================
# Deck
# ===================================================================
def write_deck(folder, pdk_root, case, load):
    models = os.path.join(pdk_root, "sky130A/libs.tech/combined/sky130.lib.spice")
    cells = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice")
    for path in (models, cells):
        if not os.path.isfile(path):
            raise SimulationError(f"no {path}")
    old = SUPPLY if case == "fall" else 0.0
    new = SUPPLY - old
    start = CAPTURE_EDGE + EARLY
    clock = (f"0 0 {FIRST_EDGE}n 0 {FIRST_EDGE + SLEW}n {SUPPLY} {FIRST_EDGE + 1.5}n {SUPPLY} "
             f"{FIRST_EDGE + 1.5 + SLEW}n 0 {CAPTURE_EDGE}n 0 {CAPTURE_EDGE + SLEW}n {SUPPLY}")
    deck = os.path.join(folder, f"{case}.sp")
    with open(deck, "w") as out:
        out.write(f"* {CELL} metastability, {CASES[case]}, {CORNER} {SUPPLY:.2f} V {TEMPERATURE:.0f} C\n")
        out.write(f".lib {models} {CORNER}\n")
        out.write(f".include {cells}\n")
        out.write(f".temp {TEMPERATURE}\n")
        out.write(".option scale=1.0u\n")
        out.write(".option method=gear reltol=1e-6 abstol=1e-14 vntol=1e-8\n\n")
        out.write(f"vpwr vpwr 0 {SUPPLY}\n")
        out.write(f"vclk clk 0 pwl({clock})\n")
        out.write(f"vmove moving 0 pwl(0 {old} {start}n {old} {start + SLEW}n {new})\n")
        out.write(f"xflop clk moving vpwr 0 0 0 0 vpwr vpwr q {CELL}\n")
        out.write(f"cload q 0 {load}f\n")
        out.write(".end\n")
    with open(os.path.join(folder, ".spiceinit"), "w") as out:
        out.write("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    return deck, old, new


# ===================================================================
# Simulator session
# ===================================================================
class Session:
    """One simulator process in pipe mode, so the models load once per case."""

    MARK = "@@done@@"

    def __init__(self, folder, deck, log):
        self.log = open(log, "w")
        self.process = subprocess.Popen(["ngspice", "-p", os.path.basename(deck)], cwd=folder,
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.send([])

    def send(self, commands):
        self.process.stdin.write("\n".join(commands + [f"echo {self.MARK}"]) + "\n")
        self.process.stdin.flush()
        lines = []
        for line in self.process.stdout:
            self.log.write(line)
            if line.strip() == self.MARK:
                return lines
            lines.append(line.rstrip())
        raise SimulationError("simulator ended early: " + " | ".join(lines[-3:]))

    def close(self):
        try:
            self.process.stdin.write("quit\n")
            self.process.stdin.flush()
            self.process.wait(timeout=30)
        except (OSError, subprocess.TimeoutExpired):
            self.process.kill()
        self.log.close()


def measured(lines, name):
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == name and fields[1] == "=":
            try:
                return float(fields[2])
            except ValueError:
                raise SimulationError(f"{name} not understood: {line}")
    if any(f"meas tran {name} " in line and "failed" in line for line in lines):
        return None
    raise SimulationError(f"no result for {name}: " + " | ".join(lines[-4:]))


def sample(session, offset, old, new):
    """Clock-to-Q delay in ns for a D edge at offset ns from the clock, or None if Q holds the old value."""
    start = (CAPTURE_EDGE + offset) * 1e-9
    direction = "rise" if new > old else "fall"
    lines = session.send([
        f"alter @vmove[pwl] = [ 0 {old} {start:.17e} {old} {start + SLEW * 1e-9:.17e} {new} ]",
        f"tran 1p {STOP}n 0 2p",
        f"meas tran before find v(q) at={CAPTURE_EDGE - 0.1}n",
        f"meas tran after find v(q) at={STOP - 0.1}n",
        f"meas tran tcq trig v(clk) val={SUPPLY / 2} rise=2 targ v(q) val={SUPPLY / 2} {direction}=1 "
        f"td={CAPTURE_EDGE - 0.1}n",
    ])
    before = measured(lines, "before")
    after = measured(lines, "after")
    delay = measured(lines, "tcq")
    if before is None or abs(before - old) > 0.1 * SUPPLY:
        raise SimulationError(f"Q is {before} V before the sampling edge, not the old value {old} V")
    if delay is None:
        if after is None or abs(after - old) > 0.1 * SUPPLY:
            raise SimulationError(f"offset {offset:.6e} ns: Q neither switched nor held ({after} V at the end)")
        return None
    if after is None or abs(after - new) > 0.1 * SUPPLY:
        raise SimulationError(f"offset {offset:.6e} ns: Q crossed but ends at {after} V")
    return delay * 1e9


# ===================================================================
# One case: nominal, metastable point, delay against offset
# ===================================================================
def characterize(folder, pdk_root, case, load):
    deck, old, new = write_deck(folder, pdk_root, case, load)
    session = Session(folder, deck, os.path.join(folder, f"{case}.log"))
    try:
        nominal = sample(session, EARLY, old, new)
        if nominal is None:
            raise SimulationError(f"{case}: Q did not switch with D {-EARLY} ns ahead of the clock")
        if sample(session, LATE, old, new) is not None:
            raise SimulationError(f"{case}: Q switched with D {LATE} ns after the clock")

        # Bisection on the D offset
        captured, held = EARLY, LATE
        steps = 0
        while held - captured > FLOOR and steps < 200:
            middle = (captured + held) / 2
            if middle in (captured, held):
                break
            if sample(session, middle, old, new) is None:
                held = middle
            else:
                captured = middle
            steps += 1
        metastable = captured
        reached = held - captured

        # Delay against distance from the metastable point
        points = []
        exponent = -1.0
        while True:
            distance = 10.0 ** exponent
            if distance < 10 * reached:
                break
            delay = sample(session, metastable - distance, old, new)
            if delay is None:
                raise SimulationError(f"{case}: Q held with D {distance:.3e} ns ahead of the metastable point")
            points.append((distance, delay))
            exponent -= 0.5
    finally:
        session.close()
    return {"case": case, "nominal": nominal, "metastable": metastable, "reached": reached,
            "steps": steps, "points": points}


def fit(result, excess):
    nominal = result["nominal"]
    chosen = [(distance, delay) for distance, delay in result["points"] if delay - nominal > excess]
    problems = []
    if len(chosen) < FIT_POINTS:
        problems.append(f"{len(chosen)} points beyond nominal + {excess * 1000:.0f} ps, need {FIT_POINTS}")
        result.update(tau=float("nan"), t0=float("nan"), r2=float("nan"), residual=float("nan"),
                      window=float("nan"), used=len(chosen), excess=excess, problems=problems)
        return result
    xs = [math.log(distance * 1e-9) for distance, delay in chosen]
    ys = [delay for distance, delay in chosen]
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    t0 = mean_y - slope * mean_x
    tau = -slope
    residual = max(abs(y - (t0 + slope * x)) for x, y in zip(xs, ys))
    total = sum((y - mean_y) ** 2 for y in ys)
    r2 = 1.0 - sum((y - (t0 + slope * x)) ** 2 for x, y in zip(xs, ys)) / total

    # Both sides of the metastable point fail alike, so the window is twice
    # the offset at which the fitted delay leaves the nominal one.
    window = 2.0 * math.exp((t0 - nominal) / tau) * 1e9 if tau > 0 else float("nan")
    if not tau > 0:
        problems.append(f"tau {tau * 1000:.2f} ps is not positive")
    if not r2 >= FIT_R2:
        problems.append(f"R2 {r2:.5f} below {FIT_R2}")
    if not residual <= FIT_RESIDUAL:
        problems.append(f"largest residual {residual * 1000:.1f} ps above {FIT_RESIDUAL * 1000:.0f} ps")
    result.update(tau=tau, t0=t0, r2=r2, residual=residual, window=window, used=count, excess=excess,
                  problems=problems)
    return result


# ===================================================================
# Report
# ===================================================================
def simulator_version():
    try:
        text = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SimulationError(f"ngspice -v: {error}")
    for line in text.splitlines():
        if "ngspice-" in line:
            return line.strip(" *").split(" : ")[0]
    raise SimulationError("ngspice -v gave no version")


def report(results, load, excess, version, elapsed):
    lines = [
        f"Metastability of {CELL} at {CORNER}, {SUPPLY:.2f} V, {TEMPERATURE:.0f} C "
        "(generated by scripts/flop_resolution.py, make flop-resolution)",
        "",
        "The cell's transistor netlist from the PDK's sky130_fd_sc_hd library was simulated with the PDK's combined",
        f"'{CORNER}' models. SCE = 0, SCD = 0, RESET_B = {SUPPLY:.2f} V, {SLEW * 1000:.0f} ps full-swing ramps on CLK and D,",
        f"{load:g} fF on Q. Offsets are D start minus CLK start (equal ramps, so also between the 50% points).",
        f"Delays are CLK 50% to Q 50%. The D offset was bisected between {EARLY:+.1f} and {LATE:+.1f} ns to the point",
        "where Q stops switching. The fit t_cq = t0 - tau * ln(d) uses the points with a delay more than",
        f"{excess * 1000:.0f} ps above nominal, d being the distance ahead of that point. The window is",
        "Tw = 2 * exp((t0 - t_cq nominal) / tau), so that a resolution time t_r beyond the nominal delay",
        "is exceeded for D edges within Tw * exp(-t_r / tau) of the metastable point, on either side.",
        f"Simulator: {version}.",
        "",
    ]
    for result in results:
        lines += [
            f"{CASES[result['case']]}",
            f"  nominal t_cq           {result['nominal'] * 1000:10.1f} ps",
            f"  metastable offset      {result['metastable'] * 1000:14.6f} ps ({result['steps']} bisection steps, "
            f"interval {result['reached'] * 1e9:.1e} fs)",
            "",
            "  distance (ns)   t_cq (ps)   excess (ps)   fit (ps)",
        ]
        for distance, delay in result["points"]:
            estimate = result["t0"] - result["tau"] * math.log(distance * 1e-9)
            used = "" if delay - result["nominal"] > excess else "   not fitted"
            lines.append(f"  {distance:13.3e} {delay * 1000:11.1f} {(delay - result['nominal']) * 1000:13.1f} "
                         f"{estimate * 1000:10.1f}{used}")
        lines += [
            "",
            f"  tau                    {result['tau'] * 1000:10.2f} ps",
            f"  t0                     {result['t0'] * 1000:10.1f} ps",
            f"  points fitted          {result['used']:10d}",
            f"  R2                     {result['r2']:10.5f}",
            f"  largest residual       {result['residual'] * 1000:10.2f} ps",
            f"  Tw                     {result['window'] * 1000:10.3f} ps",
            "",
        ]
    worst_tau = max(result["tau"] for result in results)
    worst_window = max(result["window"] for result in results)
    lines += [
        "Not characterized: the side of the metastable point where Q holds its old value (taken as",
        "symmetric, hence the factor 2 in Tw), RESET_B released near the clock edge (the reset",
        "synchronizers' first stage), other corners, and variation within the ss corner.",
        "",
        f"MTBF inputs: tau {worst_tau * 1000:.2f} ps, Tw {worst_window * 1000:.3f} ps (the larger of the two edges)",
        f"Simulation time {elapsed:.0f} s.",
    ]
    failed = [f"{result['case']}: {problem}" for result in results for problem in result["problems"]]
    for problem in failed:
        lines.append(f"FAIL  {problem}")
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description="Resolution time constant and window of the synchronizer flop")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--build", default="build/flop_resolution")
    parser.add_argument("--out", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="fF on Q")
    parser.add_argument("--threads", type=int, default=2, choices=(1, 2))
    parser.add_argument("--fit-excess", type=float, default=FIT_EXCESS, help="ns beyond nominal for a fitted point")
    args = parser.parse_args()
    if not args.pdk_root:
        sys.exit("flop_resolution: PDK_ROOT is not set")

    os.makedirs(args.build, exist_ok=True)
    started = time.time()
    try:
        version = simulator_version()
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = [pool.submit(characterize, args.build, args.pdk_root, case, args.load) for case in CASES]
            results = [fit(job.result(), args.fit_excess) for job in jobs]
    except (SimulationError, OSError) as error:
        sys.exit(f"flop_resolution: {error}")

    text, failed = report(results, args.load, args.fit_excess, version, time.time() - started)
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
