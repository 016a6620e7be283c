#!/usr/bin/env python3
# ===========================================================================
# test_model.py : checks of the FDC reference model
# ===========================================================================

import argparse
import importlib
import math
import os
import random
import sys
import tempfile
import time
from dataclasses import replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = []
fdc = None
gen = None

FP_MIN = 2.0 ** -14
FP_MAX = 129024.0


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def check(function):
    CHECKS.append(function)
    return function


# ===========================================================================
# Floating-point reference of the 10-bit float
# ===========================================================================

def fp_real(codes):
    codes = np.asarray(codes)
    exponent = codes >> 5 & 31
    fraction = codes & 31
    return np.where(exponent == 0, 0.0, (32 + fraction) * np.exp2(exponent - 20.0))


def fp_half_ulp(codes):
    return np.exp2((np.asarray(codes) >> 5 & 31) - 21.0)


def fp_code(value):
    return fdc.fp_from_real(value)


def rounding_figures(results, exact):
    """Check results against exact values; return the worst error in LSBs."""
    results = np.asarray(results)
    exact = np.asarray(exact, dtype=float)
    require(np.all((results >> 5 != 0) | (results == 0)), "a result has e = 0 and f != 0")
    saturated = results == 0x3FF
    flushed = results == 0
    normal = ~saturated & ~flushed
    error = np.abs(fp_real(results) - exact)
    lsb = 2 * fp_half_ulp(results)
    worst = float(np.max(error[normal] / lsb[normal])) if normal.any() else 0.0
    require(worst <= 0.5, f"error of {worst:.4f} LSB, above half an LSB")
    top = FP_MAX - fp_half_ulp(0x3FF)
    require(np.all(exact[saturated] >= top), "saturated below the largest value")
    require(np.all(saturated[exact >= FP_MAX + fp_half_ulp(0x3FF)]), "no saturation above the range")
    require(np.all(exact[flushed] < FP_MIN), "flushed a value in range")
    below = (exact > 0) & (exact < FP_MIN * (1 - 2.0 ** -6))
    require(np.all(flushed[below]), "a value below the range was not flushed")
    return worst, int(saturated.sum()), int(flushed.sum())


# ===========================================================================
# 10-bit float
# ===========================================================================

@check
def fp10_examples():
    pairs = [(1.0, 0x1E0), (0.5, 0x1C0), (3.0, 0x210), (2.0 ** -14, 0x020), (129024.0, 0x3FF)]
    for value, code in pairs:
        require(fdc.fp_from_real(value) == code, f"{value} encodes as {fdc.fp_from_real(value):#x}")
        require(fp_real(code) == value, f"{code:#x} decodes as {fp_real(code)}")
    require(fdc.fp_mul(0x1E0, 0x210) == 0x210, "1.0 * 3.0")
    require(fdc.fp_add(0x1E0, 0x200) == 0x210, "1.0 + 2.0")
    require(fdc.fp_add(0x1C0, 0x1C0) == 0x1E0, "0.5 + 0.5")
    require(fdc.fp_gain(0x1C0, 0x1E0) == 0x1C0, "0.5 / 1.0")
    require(fdc.fp_gain(0x3FF, 0x3FF) == 0x1E0, "largest / largest")
    require(fdc.fp_gain(0, 0) == 0, "0 / 0")
    require(fdc.fp_tofix(0x1E0) == 32768, "tofix 1.0")
    require(fdc.fp_qfix(0x1E0) == 65536, "qfix 1.0")
    require(fdc.fp_sint(0x3FF) == 129024, "sint of the largest value")
    require(fdc.fp_from_coef(32768) == 0x1E0, "coefficient 1.0")
    require(fdc.fp_from_sum(65536) == 0x1E0, "block sum 1.0")
    return "1.0 = 0x1E0, 0.5 = 0x1C0, 3.0 = 0x210, 0x3FF = 129,024"


def binary_operation(operation, combine):
    codes = np.arange(1024)
    results = np.array([[operation(x, y) for y in range(1024)] for x in range(1024)])
    values = fp_real(codes)
    exact = combine(values[:, None], values[None, :])
    return rounding_figures(results, exact)


@check
def fp10_mul():
    worst, saturated, flushed = binary_operation(fdc.fp_mul, np.multiply)
    return (f"all 1,048,576 pairs, worst error {worst:.3f} LSB, "
            f"{saturated} saturated, {flushed} zero or flushed")


@check
def fp10_add():
    worst, saturated, flushed = binary_operation(fdc.fp_add, np.add)
    return (f"all 1,048,576 pairs, worst error {worst:.3f} LSB, "
            f"{saturated} saturated, {flushed} zero")


@check
def fp10_gain():
    codes = np.arange(32, 1024)
    worst = 0.0
    for s_code in codes:
        p_codes = codes[codes <= s_code]
        results = np.array([fdc.fp_gain(int(x), int(s_code)) for x in p_codes])
        exact = np.minimum(fp_real(p_codes) / fp_real(s_code), 1.0)
        # the reciprocal rounds, so a gain of exactly 2^-14 may flush
        in_range = exact >= FP_MIN * (1 + 1 / 32)
        require(np.all(results[in_range] != 0), "gain in range flushed")
        require(np.all(results <= 0x1E0), "gain above 1.0")
        got = fp_real(results[in_range])
        lsb = 2 * fp_half_ulp(results[in_range])
        worst = max(worst, float(np.max(np.abs(got - exact[in_range]) / lsb)))
    # two roundings: the reciprocal table and the product
    require(worst <= 1.5, f"gain error {worst:.3f} LSB")
    return f"all pairs p <= s, worst error {worst:.3f} LSB, never above 1.0"


@check
def fp10_conversions():
    codes = np.arange(1024)
    values = fp_real(codes)
    for name, function, scale, cap in (("tofix", fdc.fp_tofix, 32768.0, 32768),
                                       ("qfix", fdc.fp_qfix, 65536.0, None),
                                       ("sint", fdc.fp_sint, 1.0, None)):
        expected = np.floor(values * scale + 0.5)
        if cap is not None:
            expected = np.minimum(expected, cap)
        got = np.array([function(int(x)) for x in codes])
        require(np.array_equal(got, expected), f"{name} differs from the rounded value")

    coefficients = np.arange(0, 32769)
    results = [fdc.fp_from_coef(int(v)) for v in coefficients]
    worst_coef, _, _ = rounding_figures(results, coefficients / 32768.0)

    rng = random.Random(5)
    sums = [0, 1, 2, (1 << 40) - 1] + [1 << k for k in range(40)]
    sums += [(1 << k) - 1 for k in range(1, 41)] + [rng.getrandbits(rng.randint(1, 40))
                                                    for _ in range(20000)]
    results = [fdc.fp_from_sum(q) for q in sums]
    worst_sum, saturated, _ = rounding_figures(results, np.array(sums, dtype=float) / 65536.0)
    require(saturated > 0, "no block sum reached the largest value")
    return (f"tofix, qfix, sint exact on all codes; coefficient worst {worst_coef:.3f} LSB; "
            f"block sum worst {worst_sum:.3f} LSB")


# ===========================================================================
# Transforms
# ===========================================================================

def natural_order(stored):
    return np.array([complex(*stored[fdc.bitrev8(k)]) for k in range(256)])


@check
def fft_forward():
    rng = np.random.default_rng(21)
    worst = 0.0
    squares = 0.0
    for _ in range(40):
        window = rng.integers(-1400, 1401, size=(256, 2)) << 4
        stored = fdc.fft_forward([(int(i), int(q)) for i, q in window])
        reference = np.fft.fft(window[:, 0] + 1j * window[:, 1]) / 256
        error = np.abs(natural_order(stored) - reference)
        worst = max(worst, float(error.max()))
        squares += float(np.mean(error ** 2))
    rms = math.sqrt(squares / 40)
    require(worst <= 4.0 and rms <= 1.5, f"forward error {worst:.2f} LSB peak, {rms:.2f} rms")
    return f"40 windows, error {worst:.2f} LSB peak, {rms:.2f} LSB rms against fft / 256"


@check
def fft_inverse():
    rng = np.random.default_rng(22)
    worst = 0.0
    squares = 0.0
    for _ in range(40):
        spectrum = rng.integers(-16000, 16001, size=(256, 2))
        samples = fdc.fft_inverse([(int(i), int(q)) for i, q in spectrum])
        natural = np.empty(256, dtype=complex)
        for n in range(256):
            natural[fdc.bitrev8(n)] = complex(*spectrum[n])
        reference = np.fft.ifft(natural)
        error = np.abs(np.array([complex(*s) for s in samples]) - reference)
        worst = max(worst, float(error.max()))
        squares += float(np.mean(error ** 2))
    rms = math.sqrt(squares / 40)
    require(worst <= 4.0 and rms <= 1.5, f"inverse error {worst:.2f} LSB peak, {rms:.2f} rms")
    return f"40 spectra, error {worst:.2f} LSB peak, {rms:.2f} LSB rms against ifft"


# ===========================================================================
# End to end
# ===========================================================================

def single_branch(taps, suffix=0, blocks=8):
    scenario = gen.Scenario(seed=31, pilot_level=400.0, noise=0.0, suffix=suffix)
    scenario.set_channels([taps, [], [], []])
    scenario.start(fdc.Config(period=4, a=32768, q=gen.fp(1), r=gen.fp(4), p0=gen.fp(1024)))
    scenario.blocks(blocks)
    scenario.build(trace=True)
    return scenario


def output_error(scenario, first_block=2):
    """Worst block error (rms, relative) and peak error in LSBs after the first pilot."""
    outputs = scenario.block_outputs()
    worst_relative = 0.0
    worst_peak = 0.0
    for block in range(first_block, len(outputs)):
        reference = np.array(scenario.reference(block))
        output = np.array(outputs[block])
        error = np.abs(output - reference)
        relative = math.sqrt(np.mean(error ** 2) / np.mean(np.abs(reference) ** 2))
        worst_relative = max(worst_relative, relative)
        worst_peak = max(worst_peak, float(error.max()))
    return worst_relative, worst_peak


def end_to_end(taps, suffix=0):
    scenario = single_branch(taps, suffix)
    relative, peak = output_error(scenario)
    level = math.sqrt(np.mean(np.abs(np.array(scenario.reference(3))) ** 2))
    require(relative <= 0.02, f"output differs from the stream delayed by 64: "
                              f"{100 * relative:.1f} % rms, {peak:.0f} LSB peak")
    return (f"6 blocks after the first pilot, error {100 * relative:.2f} % rms "
            f"({20 * math.log10(max(relative, 1e-12)):.1f} dB), {peak:.1f} LSB peak "
            f"at {level:.0f} rms")


@check
def end_to_end_delay_plus3():
    return end_to_end([(3, 1.0)])


@check
def end_to_end_delay_minus3():
    # A path ahead of the pilot reference needs a short cyclic suffix
    return end_to_end([(-3, 1.0)], suffix=8)


@check
def end_to_end_multipath():
    return end_to_end([(2, gen.phasor(0.9, 20)), (7, gen.phasor(0.3, 100)),
                       (15, gen.phasor(0.15, -150)), (40, gen.phasor(0.08, 60))])


@check
def workload_quality():
    scenario = gen.case_workload()
    scenario.build(trace=True)
    pilots = [r["index"] for r in scenario.model.blocks if r["pilot"]]
    require(pilots[:2] == [2, 6], f"workload pilot blocks {pilots}")
    figures = [scenario.snr(block) for block in range(2, len(scenario.model.blocks))]
    require(min(figures) >= 18.0, f"workload output SNR down to {min(figures):.1f} dB")
    return (f"four branches with noise, output SNR {min(figures):.1f} to {max(figures):.1f} dB "
            f"against the stream delayed by 64 over {len(figures)} blocks")


# ===========================================================================
# Tracking
# ===========================================================================

def first_update(config):
    scenario = gen.Scenario(seed=32, pilot_level=400.0, noise=10.0)
    scenario.set_channels(gen.SHORT_CHANNELS)
    scenario.reset(fdc.KIND_BOTH_RESETS)
    if config is not None:
        scenario.samples(1)
        scenario.packet(gen.config_packet(config))
    else:
        config = fdc.RESET_CONFIG
    scenario.samples(1)
    scenario.packet(gen.sync_packet())
    scenario.blocks(3)
    scenario.build(trace=True)
    record = scenario.model.blocks[2]
    require(record["pilot"], "block 2 after the synchronization is not a pilot block")
    worst = 0.0
    for b in range(fdc.BRANCHES):
        for n in range(fdc.WINDOW):
            z = complex(*record["z"][b][n])
            h = complex(*record["h"][b][n])
            worst = max(worst, abs(h - z) / max(abs(z), 32.0))
    gain = fp_real(record["gain"][0][0])
    require(worst <= 2.0 ** -5, f"estimate differs from z by {100 * worst:.1f} % "
                                f"(gain K = {gain:g}, P0 = {config.p0:#x}, r = {config.r:#x})")
    return f"worst |h - z| / |z| = {100 * worst:.2f} % with K = {gain:g}"


@check
def first_update_configured_p0():
    return first_update(fdc.Config(period=4, a=32768, q=gen.fp(1), r=fp_code(1.0),
                                   p0=gen.fp(8192)))


@check
def first_update_reset_p0():
    return first_update(None)


@check
def small_q_prediction():
    q = fp_code(0.25)
    scenario = gen.Scenario(seed=33, pilot_level=400.0, noise=0.0)
    scenario.set_channels(gen.SHORT_CHANNELS)
    scenario.start(fdc.Config(period=40, a=32768, q=q, r=fp_code(64), p0=fp_code(1024)))
    scenario.blocks(23)
    scenario.build(trace=True)
    records = scenario.model.blocks
    require(records[2]["pilot"], "no pilot block")
    worst = 0.0
    naive = None
    for b, n in ((0, 5), (1, 77), (2, 200), (3, 255)):
        after = int(records[2]["p"][b][n])
        naive = after
        for m in range(1, 21):
            predicted = int(records[2 + m]["p"][b][n])
            expected = float(fp_real(after)) + m * float(fp_real(q))
            lsb = 2 * float(fp_half_ulp(predicted))
            worst = max(worst, abs(float(fp_real(predicted)) - expected) / lsb)
            naive = fdc.fp_add(naive, q)
        require(float(fp_real(predicted)) - float(fp_real(after)) >= 0.8 * 20 * float(fp_real(q)),
                f"q lost over 20 blocks: P {float(fp_real(after))} to {float(fp_real(predicted))}")
    require(worst <= 1.0, f"predicted P off by {worst:.2f} LSB")

    a = 29491
    c_prev, q_prev = 32768, 0
    worst_c = 0.0
    worst_q = 0.0
    for m in range(1, 41):
        c, q_sum, _, _ = fdc.block_scalars(c_prev, q_prev, a, fp_code(3.0))
        exact_q = 3.0 * 65536 * sum((round(a * a / 32768) / 32768) ** i for i in range(m))
        worst_c = max(worst_c, abs(c - 32768 * (a / 32768) ** m) / (m / 2 + 1))
        worst_q = max(worst_q, abs(q_sum - exact_q) / exact_q)
        c_prev, q_prev = c, q_sum
    require(worst_c <= 1.0, "c drifts from a^m")
    require(worst_q <= 1e-3, f"Q drifts from q (1 + a^2 + ...) by {worst_q:.2e}")
    return (f"P' = P + m q within {worst:.2f} LSB over 20 blocks with q = P/240 "
            f"(per-block rounding would stay at {float(fp_real(naive)):g}); "
            f"a = 0.9: c within the rounding bound, Q within {worst_q:.1e}")


@check
def covariance_convergence():
    r = fp_code(64)
    c, _, c2, qf = fdc.block_scalars(32768, 0, 32768, 0)
    require(qf == 0 and c2 == 0x1E0, "a = 1, q = 0 does not give C2 = 1, QF = 0")
    h, p = (0, 0), r
    z = (400, -300)
    worst_gain = 0.0
    worst_p = 0.0
    gains = []
    for n in range(1, 17):
        h_pred, p_pred = fdc.predict(h, p, c, c2, qf)
        h, p, gain = fdc.update(h_pred, p_pred, z, r)
        gains.append(float(fp_real(gain)))
        worst_gain = max(worst_gain, abs(gains[-1] * (n + 1) - 1))
        worst_p = max(worst_p, abs(float(fp_real(p)) * (n + 1) / 64 - 1))
        if n == 1:
            require(gain == 0x1C0, f"first gain {gain:#x}, not 1/2")
    require(worst_gain <= 0.1, f"gain off 1/(n + 1) by {100 * worst_gain:.1f} %")
    require(worst_p <= 0.1, f"P off r/(n + 1) by {100 * worst_p:.1f} %")
    expected_h = 16 / 17 * complex(*z)
    require(abs(complex(*h) - expected_h) <= 3, f"h = {h} after 16 updates")

    scenario = gen.case_q0()
    scenario.build(trace=True)
    pilot_gains = [int(record["gain"][0][0]) for record in scenario.model.blocks
                   if record["pilot"]]
    require(pilot_gains[0] == 0x1C0, "q0 case: first gain is not 1/2")
    return (f"K = 1/2 at the first update, 16 updates within {100 * worst_gain:.1f} % of "
            f"1/(n + 1), P within {100 * worst_p:.1f} % of r/(n + 1); q0 case gains "
            + ", ".join(f"{fp_real(g):.4f}" for g in pilot_gains))


# ===========================================================================
# Configuration parser
# ===========================================================================

def ready_model():
    model = fdc.Fdc(process=False)
    model.word(0)
    return model


def send(model, words):
    for word in words:
        model.word(word)


@check
def parser_rules():
    good = fdc.Config(period=5, a=30000, q=fp_code(2), r=fp_code(8), p0=fp_code(512),
                      noise=fp_code(100), mode=1)
    other = fdc.Config(period=7, a=20000, q=fp_code(3), r=fp_code(9), p0=fp_code(256),
                       noise=fp_code(10), mode=0)

    model = ready_model()
    send(model, gen.config_packet(good))
    require(model.pending == good and not model.cfg_error, "good packet not accepted")
    send(model, [0] * 127)
    require(model.active == good and model.pending is None, "pending not applied at block start")

    malformed = gen.malformed_packets(other)
    for index, packet in enumerate(malformed):
        model = ready_model()
        send(model, packet)
        require(model.cfg_error and model.pending is None, f"malformation {index} accepted")
        send(model, gen.config_packet(good))
        require(model.pending is None, f"packet after malformation {index} not ignored")
        send(model, [0])
        send(model, gen.config_packet(good))
        require(model.pending == good, f"packet after malformation {index} and a sample lost")

    for cut in (1, 2):
        model = ready_model()
        send(model, gen.config_packet(good)[:cut] + [0])
        require(model.cfg_error and model.pending is None and model.fill == 2,
                "interrupted packet accepted or its sample word lost")

    model = ready_model()
    send(model, gen.config_packet(other) + gen.config_packet(good))
    require(model.pending == good, "back-to-back packets: the later is not pending")

    header = fdc.header_word(fdc.TYPE_CONFIG, 1) | 0xA5 << 16
    model = ready_model()
    send(model, gen.config_packet(good, header=header))
    require(model.pending == good and not model.cfg_error, "reserved header bits rejected")

    for reset in ("front_end_reset", "core_reset"):
        model = ready_model()
        getattr(model, reset)()
        send(model, gen.config_packet(good) + gen.sync_packet())
        require(model.pending is None and not model.synced, f"packet accepted right after {reset}")

    model = ready_model()
    send(model, [0] * 49)
    send(model, gen.sync_packet())
    require(model.fill == 0 and not model.previous_valid and model.countdown == 2,
            "synchronization does not drop the partial block")
    flags = []
    for _ in range(9):
        send(model, [0] * 128)
        flags.append(model.countdown)
    require(flags[:3] == [1, 0, 15], f"pilot countdown after synchronization {flags[:3]}")
    return (f"{len(malformed)} malformations dropped with the error flag, ignored words "
            f"until a sample word, interruptions, back-to-back packets, resets, synchronization")


@check
def config_a_zero():
    scenario = gen.case_config()
    entries, _ = scenario.build()
    last = max(i for i, e in enumerate(entries) if e[1] == fdc.KIND_CORE_RESET)
    model = fdc.run(entries[:last + 1])
    tagged = []
    raised = []
    for entry in entries[last + 1:]:
        error = model.cfg_error
        fdc.run([entry], model)
        tagged = tagged + [entry[2]] if entry[2] >> 96 else []
        if model.cfg_error and not error:
            raised.append(fdc.decode_payload(tagged[-2] & fdc.MASK96))
    require(len(raised) == 1 and raised[0].a == 0,
            f"after the last core reset the flag rises on {raised}, not on one a = 0 packet")
    good = gen.tracking_config(a=32768)
    require(model.active == good and model.pending is None, "a = 0 packet changed the configuration")
    return "after the last core reset only the a = 0 packet sets the flag; the configuration stays"


@check
def reset_q_shows():
    require(fdc.RESET_CONFIG.q == 0x160 and fp_real(0x160) == 0.0625, "q does not reset to 0.0625")
    _, output = gen.case_reset_core().build()
    saved = fdc.RESET_CONFIG
    fdc.RESET_CONFIG = replace(saved, q=0)
    try:
        _, output_q0 = gen.case_reset_core().build()
    finally:
        fdc.RESET_CONFIG = saved
    words = [item for item in output if item[0] == "word"]
    words_q0 = [item for item in output_q0 if item[0] == "word"]
    require(len(words) == len(words_q0), "q reset changes the number of words")
    blocks = {}
    for index, (word, word_q0) in enumerate(zip(words, words_q0)):
        if word != word_q0:
            blocks[index // fdc.SAMPLES_PER_BLOCK] = blocks.get(index // fdc.SAMPLES_PER_BLOCK, 0) + 1
    require(blocks, "reset_core gives the same output with q reset to 0")
    return ("reset_core differs from q reset to 0 in output blocks "
            + ", ".join(f"{block} ({count} words)" for block, count in sorted(blocks.items())))


# ===========================================================================
# Vectors
# ===========================================================================

@check
def cases_current():
    folder = ARGUMENTS.cases
    require(os.path.isdir(folder), f"no case folder {folder}")
    sizes = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen.CASES:
            gen.write_case(name, scratch)
            for file_name in ("stim.hex", "expect.hex"):
                committed = os.path.join(folder, name, file_name)
                require(os.path.isfile(committed), f"missing {name}/{file_name}")
                with open(committed) as a, open(os.path.join(scratch, name, file_name)) as b:
                    require(a.read() == b.read(), f"{name}/{file_name} differs from the generator")
            entries = fdc.read_stim(os.path.join(folder, name, "stim.hex"))
            model = fdc.run(entries)
            with open(os.path.join(folder, name, "expect.hex")) as handle:
                require(handle.read() == fdc.format_expect(model.output),
                        f"{name}: expect.hex does not follow stim.hex")
            check_vector_rules(name, folder, entries)
            sizes.append(f"{name} {len(entries)}")
    return "all cases match the generator and the model; entries: " + ", ".join(sizes)


def check_vector_rules(name, folder, entries):
    for file_name, digits in (("stim.hex", 32), ("expect.hex", 10)):
        with open(os.path.join(folder, name, file_name)) as handle:
            lines = handle.read().splitlines()
        require(lines[0] == fdc.HEADER_LINE, f"{name}/{file_name}: header line")
        require(all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:]),
                f"{name}/{file_name}: line width")
    require(entries[-1][1] == fdc.KIND_END, f"{name}: no end entry")
    resets = (fdc.KIND_FE_RESET, fdc.KIND_CORE_RESET, fdc.KIND_BOTH_RESETS)
    minimum = float(gen.CASE_INTERVALS.get(name, gen.SAMPLE_INTERVAL)) - 0.14
    run_length = 0
    run_cycles = 0
    in_packet = False
    previous_kind = None
    for gap, kind, data in entries:
        if kind in resets:
            require(gap >= 40, f"{name}: reset with {gap} idle cycles before it")
            require(not in_packet, f"{name}: reset inside a packet")
            require(previous_kind != fdc.KIND_LAST_SAMPLE, f"{name}: reset right after a block")
            run_length = run_cycles = 0
        elif previous_kind in resets:
            require(gap >= 40, f"{name}: {gap} idle cycles after a reset")
        if kind in (fdc.KIND_WORD, fdc.KIND_LAST_SAMPLE):
            run_cycles += gap + 1
            if data >> 96:
                in_packet = True
            else:
                in_packet = False
                run_length += 1
        if run_length >= 256:
            rate = run_cycles / run_length
            require(rate >= minimum, f"{name}: sample words every {rate:.2f} cycles")
        previous_kind = kind


# ===========================================================================
# Main
# ===========================================================================

def main():
    global fdc, gen, ARGUMENTS
    parser = argparse.ArgumentParser(description="check the FDC reference model")
    parser.add_argument("--model", default=HERE, help="folder holding fdc_model.py")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="names of the checks to run")
    ARGUMENTS = parser.parse_args()
    sys.path.insert(0, os.path.abspath(ARGUMENTS.model))
    fdc = importlib.import_module("fdc_model")
    gen = importlib.import_module("gen_cases")

    selected = [c for c in CHECKS if not ARGUMENTS.only or c.__name__ in ARGUMENTS.only]
    require(selected, "no check selected")
    failures = 0
    for function in selected:
        start = time.time()
        try:
            summary = function()
            status = "PASS"
        except Failure as failure:
            summary = str(failure)
            status = "FAIL"
            failures += 1
        except Exception as error:
            summary = f"{type(error).__name__}: {error}"
            status = "FAIL"
            failures += 1
        print(f"{status}  {function.__name__:28s} {time.time() - start:5.1f} s  {summary}",
              flush=True)
    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
