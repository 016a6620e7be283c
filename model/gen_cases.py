#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : transmitter, channels and test vector cases
# ===========================================================================

import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import replace
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fdc_model as fdc  # noqa: E402

CORE_PERIOD = Fraction("13.0")
ECO_CORE_PERIOD = Fraction("12.5")
FAST_CORE_PERIOD = Fraction("10.0")
GRADES = (CORE_PERIOD, ECO_CORE_PERIOD, FAST_CORE_PERIOD)
FE_PERIOD = Fraction("31.25")
SAMPLE_INTERVAL = 40 * CORE_PERIOD / FE_PERIOD
FAST_SAMPLE_INTERVAL = 40 * FAST_CORE_PERIOD / FE_PERIOD
EDGE_INTERVAL = Fraction(1266, 128)
EDGE_SHIFT = 7
EDGE_SEED = 9
RESET_GAP = 40
END_GAP = 2500

# With dm_ready high, dm_last of a block is transferred at this clk_core
# edge after the clk_fe edge that transfers its 128th sample word
BLOCK_LATENCY = 4096

# A block starts only when its 128th sample write comes at least this many
# clk_core cycles after the previous block's: its load starts in the next
# cycle and the schedule is idle again 3,956 cycles later. One cycle
# earlier the block is dropped.
BLOCK_SCHEDULE = 3957


class CaseError(Exception):
    pass


# ===========================================================================
# Packets
# ===========================================================================

def tagged(words):
    return [fdc.TAG | word for word in words]


def config_packet(config, check_flip=0, header=None):
    words = [header if header is not None else fdc.header_word(fdc.TYPE_CONFIG, 1),
             fdc.payload_word(config)]
    return tagged(words + [fdc.check_word(words) ^ check_flip])


def sync_packet(check_flip=0):
    words = [fdc.header_word(fdc.TYPE_SYNC, 0)]
    return tagged(words + [fdc.check_word(words) ^ check_flip])


def raw_packet(header, payloads):
    words = [header] + list(payloads)
    return tagged(words + [fdc.check_word(words)])


def pack_sample_word(samples):
    data = 0
    for b, (i, q) in enumerate(samples):
        data |= ((i & 0xFFF) << 12 | (q & 0xFFF)) << (24 * b)
    return data


def fp(value):
    return fdc.fp_from_real(value)


# ===========================================================================
# Pilot and data
# ===========================================================================

def round_half_up(x):
    return math.floor(x + 0.5)


def dft(values, sign=-1):
    size = len(values)
    roots = [cmath.exp(sign * 2j * math.pi * m / size) for m in range(size)]
    return [sum(values[n] * roots[(k * n) % size] for n in range(size)) for k in range(size)]


def pilot_sequence(level):
    """Pilot samples (I, Q) at rms level, transform proportional to X_k."""
    spectrum = [1j ** s for s in fdc.PILOT]
    waveform = [value / fdc.WINDOW for value in dft(spectrum, sign=1)]
    scale = level / math.sqrt(sum(abs(v) ** 2 for v in waveform) / fdc.WINDOW)
    samples = [(round_half_up(v.real * scale), round_half_up(v.imag * scale)) for v in waveform]
    peak = max(max(abs(i), abs(q)) for i, q in samples)
    assert peak <= 2047, f"pilot level {level} clips"
    return samples


def pilot_magnitude(pilot):
    """Mean per-bin magnitude of the pilot's transform."""
    spectrum = dft([complex(i, q) for i, q in pilot])
    return sum(abs(value) for value in spectrum) / fdc.WINDOW


# ===========================================================================
# Scenario
# ===========================================================================

class Scenario:
    """A stream of operations with the transmitted signal behind it."""

    def __init__(self, seed, pilot_level=400.0, data_level=None, noise=0.0, suffix=0,
                 full_scale=False, sample_interval=SAMPLE_INTERVAL):
        self.data_rng = random.Random(seed)
        self.noise_rng = random.Random(seed + 7919)
        self.pilot = pilot_sequence(pilot_level)
        self.data_level = pilot_level if data_level is None else data_level
        self.noise = noise
        self.suffix = suffix
        self.full_scale = full_scale
        self.sample_interval = sample_interval
        self.pilot_off = False
        self.control = fdc.Fdc(process=False)
        self.operations = []
        self.stream = []
        self.channels = [(0, [[(0, 1.0)]] * fdc.BRANCHES)]
        self.block_type = "data"
        self.previous_type = "data"

    # Operations

    def set_channels(self, taps):
        self.channels.append((len(self.stream), taps))

    def samples(self, count):
        for _ in range(count):
            self.stream.append(self._next_symbol())
            self.operations.append(("sample", len(self.stream) - 1))
            self.control.word(0)

    def blocks(self, count):
        self.samples(count * fdc.SAMPLES_PER_BLOCK - self.control.fill)

    def packet(self, words, gap=0):
        for word in words:
            self.operations.append(("tagged", word, gap))
            self.control.word(word)

    def reset(self, kind):
        self.operations.append(("reset", kind))
        if kind in (fdc.KIND_FE_RESET, fdc.KIND_BOTH_RESETS):
            self.control.front_end_reset()
        if kind in (fdc.KIND_CORE_RESET, fdc.KIND_BOTH_RESETS):
            self.control.core_reset()

    def pace(self, interval, shift=0):
        """Time the following sample words from the last entry, shift cycles later."""
        self.operations.append(("pace", interval, shift))

    def start(self, config):
        self.reset(fdc.KIND_BOTH_RESETS)
        self.samples(1)
        self.packet(config_packet(config))
        self.packet(sync_packet())

    # Transmitter

    def _block_type(self):
        if not self.control.synced:
            return "data"
        return {2: "prefix", 1: "first", 0: "pilot"}.get(self.control.countdown, "data")

    def _next_symbol(self):
        position = self.control.fill
        if position == 0:
            self.previous_type = self.block_type
            self.block_type = self._block_type()
        kind = self.block_type
        if kind != "data" and self.pilot_off:
            kind = "data"
        if kind in ("prefix", "pilot"):
            return complex(*self.pilot[128 + position])
        if kind == "first":
            return complex(*self.pilot[position])
        if self.previous_type == "pilot" and position < self.suffix and not self.pilot_off:
            return complex(*self.pilot[position])
        return self._data_symbol()

    def _data_symbol(self):
        if self.full_scale:
            # I is a square wave of one block per level, so that A - B is at
            # full scale in the first pass of every window
            level = 2047 if self.control.block_count % 2 == 0 else -2048
            return complex(level, self.data_rng.choice((2047, -2048)))
        amplitude = round_half_up(self.data_level / math.sqrt(2))
        return complex(amplitude * self.data_rng.choice((1, -1)),
                       amplitude * self.data_rng.choice((1, -1)))

    # Channels

    def _taps_at(self, index):
        taps = self.channels[0][1]
        for start, segment in self.channels:
            if start <= index:
                taps = segment
        return taps

    def _gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.noise_rng.random()))
        angle = 2.0 * math.pi * self.noise_rng.random()
        return complex(radius * math.cos(angle), radius * math.sin(angle)) / math.sqrt(2)

    def received(self):
        words = []
        count = len(self.stream)
        for n in range(count):
            samples = []
            for branch_taps in self._taps_at(n):
                value = 0j
                for delay, gain in branch_taps:
                    if 0 <= n - delay < count:
                        value += gain * self.stream[n - delay]
                value += self.noise * self._gauss()
                samples.append((max(-2048, min(2047, round_half_up(value.real))),
                                max(-2048, min(2047, round_half_up(value.imag)))))
            words.append(samples)
        return words

    # Vectors

    def build(self, trace=False):
        received = self.received()
        model = fdc.Fdc(trace=trace)
        entries = []
        times = []
        block_ends = []
        now = -1
        minimum = 0
        anchor = None
        count = 0
        interval = self.sample_interval
        for operation in self.operations:
            if operation[0] == "pace":
                interval = operation[1]
                anchor = now + operation[2]
                count = 1
                continue
            if operation[0] == "sample":
                if anchor is None:
                    anchor = now + 1 + max(minimum, 16)
                    count = 0
                target = anchor + math.floor(count * interval)
                count += 1
                gap = max(minimum, target - now - 1)
                data = pack_sample_word(received[operation[1]])
                kind = fdc.KIND_WORD
                if model.word(data):
                    kind = fdc.KIND_LAST_SAMPLE
                    block_ends.append(operation[1])
            elif operation[0] == "tagged":
                gap = max(minimum, operation[2])
                data = operation[1]
                kind = fdc.KIND_WORD
                model.word(data)
            else:
                gap = max(minimum, RESET_GAP)
                data = 0
                kind = operation[1]
                fdc.run([(gap, kind, 0)], model)
                anchor = None
            minimum = RESET_GAP if operation[0] == "reset" else 0
            now += gap + 1
            entries.append([gap, kind, data])
            times.append(now)
        entries.append([END_GAP, fdc.KIND_END, 0])

        # Block starts and core resets, for the schedule check
        self.starts = [(t, e[1]) for t, e in zip(times, entries)
                       if e[1] in (fdc.KIND_LAST_SAMPLE, fdc.KIND_CORE_RESET, fdc.KIND_BOTH_RESETS)]

        # A block cut short by a core reset is not measured
        reset_times = [t for t, e in zip(times, entries)
                       if e[1] in (fdc.KIND_CORE_RESET, fdc.KIND_BOTH_RESETS)]
        block_fe_cycles = math.ceil(fdc.SAMPLES_PER_BLOCK * self.sample_interval)
        self.cuts = []
        for t, entry in zip(times, entries):
            if entry[1] == fdc.KIND_LAST_SAMPLE:
                cutting = [r for r in reset_times if t < r <= t + block_fe_cycles]
                if cutting:
                    entry[1] = fdc.KIND_WORD
                    self.cuts.append((t, cutting[0]))

        self.model = model
        self.entries = [tuple(entry) for entry in entries]
        self.block_ends = block_ends
        return self.entries, model.output

    def check_cuts(self, periods):
        """Fail unless every cut block is cut at each of the given core periods.

        The testbench applies a reset at most one clk_fe cycle after the end
        of its gap (it may move it earlier, to a few core cycles after the
        sample word before it), so that is the latest time taken here. It
        must come before dm_last, which is transferred at the 4,096th core
        edge after the block's 128th word, with dm_ready high. The other
        side needs no check: the cut window is one block period at the
        case's word rate (5,120 core cycles at the grade it is written for),
        so a reset beyond it comes after dm_last at every grade the case
        holds at (66.6 us against 53.2 us at 13.0 ns)."""
        for word_time, reset_time in self.cuts:
            latest = (reset_time - word_time) * FE_PERIOD
            for period in periods:
                last = (BLOCK_LATENCY - 1) * period
                if latest >= last:
                    raise CaseError(
                        f"the block cut by the reset at clk_fe cycle {reset_time} ends before it at"
                        f" {float(period):.1f} ns: the reset may come {float(latest / period):.0f} core"
                        f" cycles after the block's 128th sample word, and dm_last at the {BLOCK_LATENCY}th")
        return [(float((r - t) * FE_PERIOD), [float((r - t) * FE_PERIOD / p) for p in periods])
                for t, r in self.cuts]

    def check_schedule(self, periods, edge=False):
        """Fail unless every block starts after the previous block's schedule at each period.

        Both 128th sample words cross into clk_core through the same
        synchronizer, so their writes lie their clk_fe distance in core
        cycles apart, rounded down or up by the clock phase. A block at
        most BLOCK_SCHEDULE - 1 cycles after the previous one is dropped
        at every phase. One less than BLOCK_SCHEDULE after it starts only
        where the phase rounds up, and is refused unless the case is
        written for that phase (edge set)."""
        previous = None
        for time, kind in self.starts:
            if kind != fdc.KIND_LAST_SAMPLE:
                previous = None
                continue
            if previous is not None:
                for period in periods:
                    cycles = (time - previous) * FE_PERIOD / period
                    if cycles <= BLOCK_SCHEDULE - 1 or (cycles < BLOCK_SCHEDULE and not edge):
                        raise CaseError(
                            f"the block ending at clk_fe cycle {time} follows the previous one by"
                            f" {float(cycles):.2f} core cycles at {float(period):.1f} ns, and a block"
                            f" starts {BLOCK_SCHEDULE} cycles after the previous one at the earliest")
            previous = time

    # Reference

    def reference(self, block):
        """Ideal output of a block: the stream delayed by 64, at the section 9 scale."""
        scale = 8192 / pilot_magnitude(self.pilot)
        first = self.block_ends[block] - 127
        reference = []
        for i in range(fdc.SAMPLES_PER_BLOCK):
            index = first + i - 64
            reference.append(scale * self.stream[index] if index >= 0 else 0j)
        return reference

    def block_outputs(self):
        words = [item for item in self.model.output if item[0] == "word"]
        blocks = []
        for j in range(len(words) // fdc.SAMPLES_PER_BLOCK):
            chunk = words[j * 128:(j + 1) * 128]
            blocks.append([complex(fdc.sign_extend(w[1] >> 16, 16), fdc.sign_extend(w[1], 16))
                           for w in chunk])
        return blocks

    def snr(self, block):
        reference = self.reference(block)
        output = self.block_outputs()[block]
        signal = sum(abs(r) ** 2 for r in reference)
        error = sum(abs(o - r) ** 2 for o, r in zip(output, reference))
        if error == 0:
            return math.inf
        return 10 * math.log10(signal / error) if signal else -math.inf


# ===========================================================================
# Channels
# ===========================================================================

def phasor(gain, degrees):
    return cmath.rect(gain, math.radians(degrees))


WORKLOAD_CHANNELS = [
    [(20, phasor(0.80, 0)), (23, phasor(0.30, 110)), (29, phasor(0.12, -60))],
    [(0, phasor(0.60, 45)), (2, phasor(0.35, -120)), (9, phasor(0.15, 30))],
    [(35, phasor(0.70, -90)), (36, phasor(0.25, 20)), (41, phasor(0.10, 170))],
    [(57, phasor(0.55, 150)), (60, phasor(0.30, -30))],
]

SHORT_CHANNELS = [
    [(4, phasor(0.85, 10)), (6, phasor(0.30, -100))],
    [(1, phasor(0.60, 70)), (5, phasor(0.25, 160))],
    [(12, phasor(0.70, -40)), (13, phasor(0.20, 80))],
    [(20, phasor(0.50, 200)), (22, phasor(0.30, -10))],
]


def weak(delay, degrees):
    return [(delay, phasor(0.05, degrees))]


# ===========================================================================
# Cases
# ===========================================================================

def tracking_config(**fields):
    base = fdc.Config(period=4, a=32604, q=fp(4), r=fp(64), p0=fp(1024),
                      noise=fp(2000), mode=0)
    return replace(base, **fields)


def case_workload():
    scenario = Scenario(seed=11, pilot_level=400.0, noise=12.0)
    scenario.set_channels(WORKLOAD_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(14)
    return scenario


def case_workload_fast():
    """The workload's blocks at the 100 MHz grade's rate of 2.5 Msps."""
    scenario = Scenario(seed=11, pilot_level=400.0, noise=12.0, sample_interval=FAST_SAMPLE_INTERVAL)
    scenario.set_channels(WORKLOAD_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(14)
    return scenario


def case_mmse():
    scenario = Scenario(seed=12, pilot_level=400.0, noise=40.0)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config(period=3, a=32768, mode=1))
    scenario.blocks(6)
    scenario.samples(60)
    scenario.packet(config_packet(tracking_config(period=4, a=32768, mode=0)), gap=1)
    scenario.blocks(4)

    # MMSE again with a noise term of 24, which converts by rounding
    scenario.samples(20)
    scenario.packet(config_packet(tracking_config(period=4, a=32768, mode=1, noise=fp(24))))
    scenario.blocks(3)
    return scenario


def malformed_packets(config):
    """One packet for each malformation, in the order of the specification."""
    payload = fdc.payload_word(config)
    return [
        raw_packet(fdc.header_word(0x03, 1), [payload]),
        raw_packet(fdc.header_word(0x00, 0), []),
        raw_packet(fdc.header_word(0xFF, 1), [payload]),
        raw_packet(fdc.header_word(fdc.TYPE_CONFIG, 0), []),
        raw_packet(fdc.header_word(fdc.TYPE_CONFIG, 2), [payload, payload]),
        raw_packet(fdc.header_word(fdc.TYPE_SYNC, 1), [payload]),
        config_packet(config, check_flip=1 << 40),
        sync_packet(check_flip=1 << 95),
        config_packet(replace(config, period=2)),
        config_packet(replace(config, period=0)),
        config_packet(replace(config, a=0)),
        config_packet(replace(config, a=32769)),
        config_packet(replace(config, a=0xFFFF)),
    ]


def case_config():
    scenario = Scenario(seed=13, pilot_level=400.0, noise=10.0)
    scenario.set_channels(SHORT_CHANNELS)
    good = tracking_config(a=32768)
    scenario.start(good)
    scenario.blocks(3)

    # Malformed packets, each carrying a configuration that would show
    wrong = tracking_config(period=3, a=16384, q=fp(500), r=fp(2), p0=fp(8),
                            noise=fp(60000), mode=1)
    config_header = fdc.header_word(fdc.TYPE_CONFIG, 1)
    malformed = malformed_packets(wrong)
    scenario.samples(4)
    for index, words in enumerate(malformed):
        scenario.packet(words, gap=index % 3)
        if index in (0, 6):
            scenario.packet(config_packet(wrong))
        if index == 7:
            scenario.packet(sync_packet())
        scenario.samples(5)

    # Sample words before the check word
    scenario.packet(config_packet(wrong)[:2])
    scenario.samples(3)
    scenario.packet(config_packet(wrong)[:1])
    scenario.samples(3)
    scenario.packet(sync_packet()[:1])
    scenario.samples(3)
    scenario.blocks(1)

    # Back-to-back packets, the later applies; reserved bits are only checked
    scenario.samples(30)
    scenario.packet(config_packet(tracking_config(a=24576, q=fp(16))))
    scenario.packet(config_packet(tracking_config(a=30000, q=fp(8)),
                                  header=config_header | 0x5A << 8))
    scenario.blocks(1)

    # Check word just before and just after a block's last sample
    scenario.samples(127)
    scenario.packet(config_packet(tracking_config(a=31000, r=fp(32))), gap=2)
    scenario.samples(1)
    scenario.packet(config_packet(tracking_config(a=32768, r=fp(128))))
    scenario.blocks(1)

    # Synchronization inside a block
    scenario.samples(70)
    scenario.packet(sync_packet())
    scenario.blocks(3)

    # A good packet, then a malformed one with another pilot period before
    # the block start. The good one applies and sets the next pilot spacing.
    scenario.samples(40)
    scenario.packet(config_packet(tracking_config(period=5, a=32768)))
    scenario.packet(config_packet(tracking_config(period=3, a=32768), check_flip=1 << 90))
    scenario.blocks(9)

    # A core reset clears st_cfg_error, so that an a = 0 packet is the only
    # malformed packet left to set it. Its other fields would show if it
    # were taken, and a = 0 would zero every block but the pilot blocks.
    scenario.samples(60)
    scenario.reset(fdc.KIND_CORE_RESET)
    scenario.samples(1)
    scenario.packet(config_packet(good))
    scenario.packet(sync_packet())
    scenario.blocks(3)
    scenario.samples(50)
    scenario.packet(config_packet(replace(wrong, a=0)))
    scenario.blocks(5)
    return scenario


def case_fullscale():
    scenario = Scenario(seed=14, pilot_level=60.0, full_scale=True)
    scenario.set_channels([[(0, 1.0)], [(1, 1.0)], [(0, -1.0)], [(2, 1j)]])
    scenario.start(tracking_config(a=32768, q=fp(1), r=fp(4)))
    scenario.blocks(4)
    scenario.pilot_off = True
    scenario.blocks(4)
    return scenario


def case_q0():
    scenario = Scenario(seed=15, pilot_level=400.0, noise=30.0)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config(period=3, a=32768, q=0, r=fp(64), p0=fp(64)))
    scenario.blocks(9)

    # r at the smallest float. The next update gives P = r, and the one
    # after it a gain of 1/2 and a P below the range.
    scenario.samples(20)
    scenario.packet(config_packet(tracking_config(period=3, a=32768, q=0, r=fp(2.0 ** -14),
                                                  p0=fp(64))))
    scenario.blocks(7)
    return scenario


def case_delay():
    scenario = Scenario(seed=16, pilot_level=400.0, noise=4.0, suffix=8)
    scenario.set_channels([[(3, 1.0)], weak(9, 30), weak(17, -60), weak(2, 120)])
    scenario.start(tracking_config(a=32768, q=fp(2048), r=fp(16)))
    scenario.blocks(4)
    scenario.set_channels([[(-3, 1.0)], weak(9, 30), weak(17, -60), weak(2, 120)])
    scenario.blocks(4)
    return scenario


def case_reset_core():
    scenario = Scenario(seed=17, pilot_level=400.0, noise=12.0)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(3)
    scenario.samples(64)
    scenario.reset(fdc.KIND_CORE_RESET)

    # A packet before the first sample word is ignored. No configuration
    # follows, so the reset values apply, with pilots 16 blocks apart.
    scenario.packet(sync_packet())
    scenario.samples(1)
    scenario.blocks(3)
    scenario.samples(50)
    scenario.packet(sync_packet())
    scenario.blocks(20)

    # Second core reset, then a = 0.25, so that c^2 is 2^-12 at the first
    # update
    scenario.samples(60)
    scenario.reset(fdc.KIND_CORE_RESET)
    scenario.samples(1)
    scenario.packet(config_packet(tracking_config(period=3, a=8192, q=0, r=fp(1), p0=fp(1024))))
    scenario.packet(sync_packet())
    scenario.blocks(4)
    return scenario


def case_reset_fe():
    scenario = Scenario(seed=18, pilot_level=400.0, noise=12.0)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(4)
    scenario.samples(70)
    scenario.reset(fdc.KIND_FE_RESET)

    # A packet before the first sample word is ignored
    scenario.packet(config_packet(tracking_config(a=16384, mode=1, noise=fp(60000))))
    scenario.blocks(1)
    scenario.samples(1)
    scenario.packet(config_packet(tracking_config(a=32768, q=fp(2))))
    scenario.blocks(3)
    return scenario


def case_reset_both():
    """Both resets in the track-and-combine or inverse phase of block 4.

    The resets follow the fourth block's last sample word by 73 words.
    With run 10's reset_delay of 5 the core reset comes 2,925 core cycles
    after that word at 13.0 ns and 3,042 at 12.5 ns, in the block's
    track-and-combine phase, and 3,801 at 10.0 ns, in its inverse
    transform, about 294 cycles before dm_last. Applied as late as the
    testbench can (39.25 us after the word), it still comes 170 cycles
    ahead of dm_last at 10.0 ns."""
    scenario = Scenario(seed=19, pilot_level=400.0, noise=12.0)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(4)
    scenario.samples(73)
    scenario.reset(fdc.KIND_BOTH_RESETS)
    scenario.samples(1)
    scenario.packet(config_packet(tracking_config(period=3)))
    scenario.packet(sync_packet())
    scenario.blocks(4)
    return scenario


def case_reset_both_late():
    """reset_both as first written, with the resets 80 words after block 4.

    With run 10's reset_delay the core reset comes 3,205 core cycles after
    the fourth block's last sample word at 13.0 ns and 3,333 at 12.5 ns,
    both in the track-and-combine phase. At 10.0 ns it comes at 4,165,
    after the block's dm_last, so the case holds at the two slower grades
    only."""
    scenario = Scenario(seed=19, pilot_level=400.0, noise=12.0)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(4)
    scenario.samples(80)
    scenario.reset(fdc.KIND_BOTH_RESETS)
    scenario.samples(1)
    scenario.packet(config_packet(tracking_config(period=3)))
    scenario.packet(sync_packet())
    scenario.blocks(4)
    return scenario


def case_reset_both_fast():
    """reset_both_late's twin at the 100 MHz grade's rate of 2.5 Msps.

    The same words come at 12.8 front-end cycles, and the core reset
    follows the fourth block's last sample word by 3,206 core cycles at
    10.0 ns, in the track-and-combine phase, as the late case's does by
    3,205 at 13.0 ns."""
    scenario = Scenario(seed=19, pilot_level=400.0, noise=12.0, sample_interval=FAST_SAMPLE_INTERVAL)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(4)
    scenario.samples(80)
    scenario.reset(fdc.KIND_BOTH_RESETS)
    scenario.samples(1)
    scenario.packet(config_packet(tracking_config(period=3)))
    scenario.packet(sync_packet())
    scenario.blocks(4)
    return scenario


def case_back_to_back():
    """A block that starts in the first cycle that the schedule allows.

    The workload's rate of 2.5 Msps carries the case but for the sixth
    block, whose 128 words come in 1,266 front-end cycles, 3,956.25 core
    cycles at 10.0 ns. Its 128th sample write then follows the fifth
    block's by 3,956 or 3,957 cycles, as the clk_fe phase rounds it. The
    fifth block is moved EDGE_SHIFT cycles later, which with the
    testbench's +seed=EDGE_SEED puts its 128th word 1.76 ns before a
    clk_core edge and the sixth block's 0.74 ns after one. The write then
    comes 3,957 cycles on, in the schedule's first idle cycle, and a
    schedule one cycle longer drops the block. Of the eight shifts, 0 and
    7 start the block with that seed, and 7 keeps the wider margin; with
    another seed the block may be dropped."""
    scenario = Scenario(seed=20, pilot_level=400.0, noise=12.0, sample_interval=FAST_SAMPLE_INTERVAL)
    scenario.set_channels(SHORT_CHANNELS)
    scenario.start(tracking_config())
    scenario.blocks(4)
    scenario.pace(FAST_SAMPLE_INTERVAL, shift=EDGE_SHIFT)
    scenario.blocks(1)
    scenario.pace(EDGE_INTERVAL)
    scenario.blocks(1)
    scenario.pace(FAST_SAMPLE_INTERVAL)
    scenario.blocks(2)
    return scenario


CASES = {
    "workload": case_workload,
    "workload_fast": case_workload_fast,
    "mmse": case_mmse,
    "config": case_config,
    "fullscale": case_fullscale,
    "q0": case_q0,
    "delay": case_delay,
    "reset_core": case_reset_core,
    "reset_fe": case_reset_fe,
    "reset_both": case_reset_both,
    "reset_both_late": case_reset_both_late,
    "reset_both_fast": case_reset_both_fast,
    "back_to_back": case_back_to_back,
}


# Word interval of the cases that do not stream at the 13.0 ns rate
CASE_INTERVALS = {"workload_fast": FAST_SAMPLE_INTERVAL, "reset_both_fast": FAST_SAMPLE_INTERVAL,
                  "back_to_back": EDGE_INTERVAL}

# Core clock grades at which a case holds, where not all three
CASE_GRADES = {
    "workload_fast":   (FAST_CORE_PERIOD,),
    "reset_both_fast": (FAST_CORE_PERIOD,),
    "reset_both_late": (CORE_PERIOD, ECO_CORE_PERIOD),
    "back_to_back":    (FAST_CORE_PERIOD,),
}

# Cases with a block that starts in the schedule's first idle cycle only at
# the clk_fe phase of the testbench seed given here
CASE_EDGES = {"back_to_back": EDGE_SEED}


# ===========================================================================
# Main
# ===========================================================================

def write_case(name, folder, grades=None):
    scenario = CASES[name]()
    entries, output = scenario.build()
    periods = grades or CASE_GRADES.get(name, GRADES)
    try:
        scenario.check_cuts(periods)
        scenario.check_schedule(periods, edge=name in CASE_EDGES)
    except CaseError as error:
        raise CaseError(f"{name}: {error}") from None
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "stim.hex"), "w") as handle:
        handle.write(fdc.format_stim(entries))
    with open(os.path.join(path, "expect.hex"), "w") as handle:
        handle.write(fdc.format_expect(output))
    return scenario


def main():
    parser = argparse.ArgumentParser(description="write the FDC test vector cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--grade", action="append", type=Fraction, metavar="NS",
                        help="core period to check the cut blocks at, in place of the case's own")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        try:
            scenario = write_case(name, arguments.out, arguments.grade)
        except CaseError as error:
            print(f"gen_cases: {error}", file=sys.stderr)
            return 1
        words = sum(1 for item in scenario.model.output if item[0] == "word")
        print(f"{name:12s} entries {len(scenario.entries):5d}  blocks {len(scenario.block_ends):3d}"
              f"  words {words:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
