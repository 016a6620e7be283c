# ===========================================================================
# fdc_model.py : bit-exact block-level model of the FDC
# ===========================================================================

import math
from dataclasses import dataclass, replace

MASK16 = (1 << 16) - 1
MASK96 = (1 << 96) - 1
TAG = 1 << 96
SAMPLES_PER_BLOCK = 128
WINDOW = 256
BRANCHES = 4


# ===========================================================================
# Integer operators
# ===========================================================================

def rnd(x, s):
    if s < 1:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return low if x < low else high if x > high else x


def sign_extend(value, n):
    value &= (1 << n) - 1
    return value - (1 << n) if value >> (n - 1) else value


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


# ===========================================================================
# 10-bit float
# ===========================================================================

FP_MAX = 0x3FF
FP_ONE = 0x1E0


def fp_fields(x):
    return x >> 5 & 0x1F, x & 0x1F


def fp_pack(e, m):
    if m == 64:
        m = 32
        e += 1
    if e >= 32:
        return FP_MAX
    if e <= 0:
        return 0
    return e << 5 | (m - 32)


def fp_value(x):
    e, f = fp_fields(x)
    if e == 0:
        return 0.0
    return (32 + f) / 32 * 2.0 ** (e - 15)


def fp_mul(x, y):
    ex, fx = fp_fields(x)
    ey, fy = fp_fields(y)
    if ex == 0 or ey == 0:
        return 0
    p = (32 + fx) * (32 + fy)
    e = ex + ey - 15
    if p >= 2048:
        return fp_pack(e + 1, rnd(p, 6))
    return fp_pack(e, rnd(p, 5))


def fp_add(x, y):
    ex, fx = fp_fields(x)
    ey, fy = fp_fields(y)
    if ex == 0:
        return y if ey else 0
    if ey == 0:
        return x
    if ey > ex:
        ex, fx, ey, fy = ey, fy, ex, fx
    s = ((32 + fx) << 8) + (((32 + fy) << 8) >> (ex - ey))
    if s >= 1 << 14:
        return fp_pack(ex + 1, rnd(s, 9))
    return fp_pack(ex, rnd(s, 8))


RECIP_TABLE = [0] + [(4128 + f) // (64 + 2 * f) - 32 for f in range(1, 32)]


def fp_gain(p, s):
    # the reciprocal's exponent is not limited, so 1 / s may lie below 2^-14
    ep, fp = fp_fields(p)
    es, fs = fp_fields(s)
    if ep == 0:
        return 0
    if fs == 0:
        er, mr = 30 - es, 32
    else:
        er, mr = 29 - es, 32 + RECIP_TABLE[fs]
    product = (32 + fp) * mr
    e = ep + er - 15
    if product >= 2048:
        return fp_pack(e + 1, rnd(product, 6))
    return fp_pack(e, rnd(product, 5))


def fp_tofix(x):
    e, f = fp_fields(x)
    if e == 0:
        return 0
    v = (32 + f) << (e - 5) if e >= 5 else rnd(32 + f, 5 - e)
    return min(32768, v)


def fp_qfix(x):
    e, f = fp_fields(x)
    if e == 0:
        return 0
    return (32 + f) << (e - 4) if e >= 4 else rnd(32 + f, 4 - e)


def fp_sint(x):
    e, f = fp_fields(x)
    if e == 0:
        return 0
    return (32 + f) << (e - 20) if e >= 20 else rnd(32 + f, 20 - e)


def fp_from_fixed(v, bias):
    # e = L - bias: 1 for the block sum (16 fraction bits), 0 for a coefficient
    if v == 0:
        return 0
    lead = v.bit_length() - 1
    m = rnd(v, lead - 5) if lead >= 5 else v << (5 - lead)
    return fp_pack(lead - bias, m)


def fp_from_sum(q):
    return fp_from_fixed(q, 1)


def fp_from_coef(v):
    return fp_from_fixed(v, 0)


def fp_from_real(value):
    # Nearest float, mantissa rounded half up, for writing packets
    if value <= 0:
        return 0
    mantissa, exponent = math.frexp(value)
    m = math.floor(mantissa * 64 + 0.5)
    return fp_pack(exponent + 14, m)


# ===========================================================================
# Transforms
# ===========================================================================

def _twiddle(function, m):
    exact = 16384 * function(2 * math.pi * m / 256)
    distance = abs(exact - math.floor(exact) - 0.5)
    assert distance > 1e-6, "twiddle on a rounding half"
    return math.floor(exact + 0.5)


COS = [_twiddle(math.cos, m) for m in range(128)]
SIN = [_twiddle(math.sin, m) for m in range(128)]


def fft_forward(window):
    data = list(window)
    for p in range(8):
        span = 128 >> p
        for n in range(WINDOW):
            if n & span:
                continue
            m = (n % span) << p
            a_i, a_q = data[n]
            b_i, b_q = data[n + span]
            v_i = a_i - b_i
            v_q = a_q - b_q
            data[n] = (sat(rnd(a_i + b_i, 1), 16), sat(rnd(a_q + b_q, 1), 16))
            data[n + span] = (sat(rnd(v_i * COS[m] + v_q * SIN[m], 15), 16),
                              sat(rnd(v_q * COS[m] - v_i * SIN[m], 15), 16))
    return data


def fft_inverse(spectrum):
    data = list(spectrum)
    for p in range(8):
        span = 1 << p
        for n in range(WINDOW):
            if n & span:
                continue
            m = (n % span) << (7 - p)
            a_i, a_q = data[n]
            b_i, b_q = data[n + span]
            t_i = b_i * COS[m] - b_q * SIN[m]
            t_q = b_q * COS[m] + b_i * SIN[m]
            data[n] = (sat(rnd(a_i * 16384 + t_i, 15), 16),
                       sat(rnd(a_q * 16384 + t_q, 15), 16))
            data[n + span] = (sat(rnd(a_i * 16384 - t_i, 15), 16),
                              sat(rnd(a_q * 16384 - t_q, 15), 16))
    return data


# ===========================================================================
# Pilot spectrum
# ===========================================================================

def pilot_symbols():
    symbols = []
    x = 0x1FF
    for _ in range(WINDOW):
        symbols.append(x & 3)
        for _ in range(2):
            x = (x << 1 & 0x1FF) | ((x >> 8 ^ x >> 4) & 1)
    return symbols


PILOT = pilot_symbols()


def rotate(value, s):
    # value times (-j)^s
    i, q = value
    s &= 3
    if s == 0:
        return (i, q)
    if s == 1:
        return (q, -i)
    if s == 2:
        return (-i, -q)
    return (-q, i)


# ===========================================================================
# Channel tracking
# ===========================================================================

def block_scalars(c_prev, q_prev, a, q):
    c = rnd(c_prev * a, 15)
    a2 = rnd(a * a, 15)
    q_sum = min((1 << 40) - 1, fp_qfix(q) + rnd(a2 * q_prev, 15))
    c2 = fp_from_coef(rnd(c * c, 15))
    return c, q_sum, c2, fp_from_sum(q_sum)


def observation(y, n):
    z = rotate(y, PILOT[bitrev8(n)])
    return (rnd(z[0], 2), rnd(z[1], 2))


def predict(h, p, c, c2, qf):
    h_pred = (rnd(c * h[0], 15), rnd(c * h[1], 15))
    return h_pred, fp_add(fp_mul(c2, p), qf)


def update(h_pred, p_pred, z, r):
    e_i = z[0] - h_pred[0]
    e_q = z[1] - h_pred[1]
    gain = fp_gain(p_pred, fp_add(p_pred, r))
    gain_fix = fp_tofix(gain)
    h = (sat(h_pred[0] + rnd(gain_fix * e_i, 15), 11),
         sat(h_pred[1] + rnd(gain_fix * e_q, 15), 11))
    return h, fp_mul(gain, r), gain


# ===========================================================================
# Weights and combining
# ===========================================================================

COMBINE_LIMIT = 23170


def limit(x):
    return max(-COMBINE_LIMIT, min(COMBINE_LIMIT, x))


def combine(estimates, spectra, noise, n):
    acc_i = 0
    acc_q = 0
    power = noise
    for (h_i, h_q), (y_i, y_q) in zip(estimates, spectra):
        acc_i += h_i * y_i + h_q * y_q
        acc_q += h_i * y_q - h_q * y_i
        power += h_i * h_i + h_q * h_q
    power = min((1 << 24) - 1, power)
    if power == 0:
        return (0, 0)
    lead = power.bit_length() - 1
    mantissa = power >> (lead - 8) if lead >= 8 else power << (8 - lead)
    gain = ((1 << 18) + mantissa) // (2 * mantissa)
    if lead >= 2:
        combined = (limit(rnd(acc_i * gain, lead - 2)), limit(rnd(acc_q * gain, lead - 2)))
    else:
        combined = (limit(acc_i * gain << (2 - lead)), limit(acc_q * gain << (2 - lead)))
    return rotate(combined, bitrev8(n))


# ===========================================================================
# Configuration
# ===========================================================================

@dataclass(frozen=True)
class Config:
    period: int = 16
    a: int = 0x8000
    q: int = 0x160
    r: int = 0x1E0
    p0: int = 0x3FF
    noise: int = 0x1E0
    mode: int = 0


RESET_CONFIG = Config()

TYPE_CONFIG = 0x01
TYPE_SYNC = 0x02


def header_word(packet_type, length):
    return packet_type << 88 | length << 80


def payload_word(config):
    return (config.period << 88 | config.a << 72 | config.q << 62 | config.r << 52
            | config.p0 << 42 | config.noise << 32 | config.mode << 31)


def decode_payload(word):
    return Config(period=word >> 88 & 0xFF, a=word >> 72 & 0xFFFF,
                  q=word >> 62 & 0x3FF, r=word >> 52 & 0x3FF,
                  p0=word >> 42 & 0x3FF, noise=word >> 32 & 0x3FF,
                  mode=word >> 31 & 1)


def check_word(words):
    folded = 0
    for word in words:
        folded ^= word & MASK96
    return ~folded & MASK96


# ===========================================================================
# Block-level model
# ===========================================================================

PARSE_WAIT = "wait"
PARSE_HEADER = "header"
PARSE_PAYLOAD = "payload"
PARSE_CHECK = "check"


class Fdc:
    def __init__(self, process=True, trace=False):
        self.process = process
        self.trace = trace
        self.blocks = []
        self.output = []
        self.state_h = [[(0, 0)] * WINDOW for _ in range(BRANCHES)]
        self.state_p = [[0] * WINDOW for _ in range(BRANCHES)]
        self.input_buffer = [[(0, 0)] * BRANCHES for _ in range(WINDOW)]
        self.block_count = 0
        self._core_reset_state()

    # Resets

    def _core_reset_state(self):
        self.active = RESET_CONFIG
        self.pending = None
        self.c_prev = 32768
        self.q_prev = 0
        self.synced = False
        self.countdown = 0
        self.state_valid = False
        self.cfg_error = False
        self.in_half = 0
        self._front_end_reset_state()

    def _front_end_reset_state(self):
        self.fill = 0
        self.previous_valid = False
        self.parse_state = PARSE_WAIT
        self.packet = []

    def core_reset(self):
        self._core_reset_state()
        self.output.append(("reset",))

    def front_end_reset(self):
        self._front_end_reset_state()

    # Front-end words

    def word(self, data):
        """Take one 97-bit word; return True when it starts a block."""
        if data & TAG:
            self._tagged(data & MASK96)
            return False
        if self.parse_state in (PARSE_PAYLOAD, PARSE_CHECK):
            self.cfg_error = True
        self.parse_state = PARSE_HEADER
        self.packet = []
        samples = []
        for b in range(BRANCHES):
            field = data >> (24 * b)
            samples.append((sign_extend(field >> 12, 12), sign_extend(field, 12)))
        self.input_buffer[self.in_half * SAMPLES_PER_BLOCK + self.fill] = samples
        self.fill += 1
        if self.fill == SAMPLES_PER_BLOCK:
            self._block_start()
            return True
        return False

    def _malformed(self):
        self.cfg_error = True
        self.parse_state = PARSE_WAIT
        self.packet = []

    def _tagged(self, word):
        if self.parse_state == PARSE_WAIT:
            return
        if self.parse_state == PARSE_HEADER:
            kind = word >> 88 & 0xFF
            length = word >> 80 & 0xFF
            if (kind, length) == (TYPE_CONFIG, 1):
                self.parse_state = PARSE_PAYLOAD
            elif (kind, length) == (TYPE_SYNC, 0):
                self.parse_state = PARSE_CHECK
            else:
                self._malformed()
                return
            self.packet = [word]
            return
        if self.parse_state == PARSE_PAYLOAD:
            self.packet.append(word)
            self.parse_state = PARSE_CHECK
            return
        if word != check_word(self.packet):
            self._malformed()
            return
        if self.packet[0] >> 88 & 0xFF == TYPE_SYNC:
            self.fill = 0
            self.previous_valid = False
            self.synced = True
            self.countdown = 2
        else:
            config = decode_payload(self.packet[1])
            if config.period < 3 or config.a == 0 or config.a > 32768:
                self._malformed()
                return
            self.pending = config
        self.parse_state = PARSE_HEADER
        self.packet = []

    # Block start

    def _block_start(self):
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        config = self.active
        c, q_sum, c2, qf = block_scalars(self.c_prev, self.q_prev, config.a, config.q)

        pilot = False
        if self.synced:
            if self.countdown == 0:
                pilot = True
                self.countdown = config.period - 1
            else:
                self.countdown -= 1

        own = self.in_half * SAMPLES_PER_BLOCK
        other = (1 - self.in_half) * SAMPLES_PER_BLOCK
        if self.previous_valid:
            old = self.input_buffer[other:other + SAMPLES_PER_BLOCK]
        else:
            old = [[(0, 0)] * BRANCHES for _ in range(SAMPLES_PER_BLOCK)]
        window = old + self.input_buffer[own:own + SAMPLES_PER_BLOCK]
        self.in_half ^= 1
        self.fill = 0
        self.previous_valid = True

        record = {"index": self.block_count, "pilot": pilot, "config": config,
                  "c": c, "q_sum": q_sum, "c2": c2, "qf": qf}
        self.block_count += 1
        if self.process:
            self._process(window, config, pilot, c, c2, qf, record)
        if self.trace:
            self.blocks.append(record)

        if pilot:
            self.c_prev = 32768
            self.q_prev = 0
        else:
            self.c_prev = c
            self.q_prev = q_sum

    def _process(self, window, config, pilot, c, c2, qf, record):
        spectra = []
        for b in range(BRANCHES):
            loaded = [(sample[b][0] << 4, sample[b][1] << 4) for sample in window]
            spectra.append(fft_forward(loaded))

        noise = fp_sint(config.noise) if config.mode else 0
        combined = [None] * WINDOW
        if self.trace:
            record.update(spectra=spectra, z=[[None] * WINDOW for _ in range(BRANCHES)],
                          h=[[None] * WINDOW for _ in range(BRANCHES)],
                          p=[[None] * WINDOW for _ in range(BRANCHES)],
                          gain=[[None] * WINDOW for _ in range(BRANCHES)])
        for n in range(WINDOW):
            estimates = []
            for b in range(BRANCHES):
                if self.state_valid:
                    h, p = self.state_h[b][n], self.state_p[b][n]
                else:
                    h, p = (0, 0), config.p0
                h_pred, p_pred = predict(h, p, c, c2, qf)
                if pilot:
                    z = observation(spectra[b][n], n)
                    h_pred, p_pred, gain = update(h_pred, p_pred, z, config.r)
                    self.state_h[b][n] = h_pred
                    self.state_p[b][n] = p_pred
                    if self.trace:
                        record["z"][b][n] = z
                        record["gain"][b][n] = gain
                if self.trace:
                    record["h"][b][n] = h_pred
                    record["p"][b][n] = p_pred
                estimates.append(h_pred)
            combined[n] = combine(estimates, [spectra[b][n] for b in range(BRANCHES)], noise, n)
        if pilot:
            self.state_valid = True

        samples = fft_inverse(combined)[SAMPLES_PER_BLOCK:]
        for i, (s_i, s_q) in enumerate(samples):
            data = (s_i & MASK16) << 16 | (s_q & MASK16)
            self.output.append(("word", data, int(i == SAMPLES_PER_BLOCK - 1)))
        if self.trace:
            record["combined"] = combined
            record["samples"] = samples


# ===========================================================================
# Vector files
# ===========================================================================

KIND_WORD = 0x00
KIND_LAST_SAMPLE = 0x01
KIND_FE_RESET = 0x02
KIND_CORE_RESET = 0x03
KIND_BOTH_RESETS = 0x04
KIND_END = 0xFF

HEADER_LINE = "// generated by model/gen_cases.py, do not edit"


def run(entries, model=None):
    """Apply stimulus entries (gap, kind, data); return the model."""
    model = model or Fdc()
    for _gap, kind, data in entries:
        if kind in (KIND_WORD, KIND_LAST_SAMPLE):
            model.word(data)
        elif kind == KIND_FE_RESET:
            model.front_end_reset()
        elif kind == KIND_CORE_RESET:
            model.core_reset()
        elif kind == KIND_BOTH_RESETS:
            model.front_end_reset()
            model.core_reset()
        elif kind == KIND_END:
            break
        else:
            raise ValueError(f"unknown entry kind {kind:#x}")
    return model


def format_stim(entries):
    lines = [HEADER_LINE]
    for gap, kind, data in entries:
        lines.append(f"{gap << 112 | kind << 104 | data:032x}")
    return "\n".join(lines) + "\n"


def format_expect(output):
    lines = [HEADER_LINE]
    for item in output:
        if item[0] == "reset":
            lines.append(f"{1 << 36:010x}")
        else:
            lines.append(f"{item[2] << 32 | item[1]:010x}")
    lines.append(f"{0xF << 36:010x}")
    return "\n".join(lines) + "\n"


def read_stim(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            entries.append((value >> 112, value >> 104 & 0xFF, value & ((1 << 97) - 1)))
    return entries
