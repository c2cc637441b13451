import math
import pathlib
import re
from dataclasses import dataclass

import numpy as np

import kkr_tables

SAMPLES = 48
LANES = 6
TILES = SAMPLES // LANES
LATENCY = 22
PHASE_BITS = 12
SUM_BITS = 23
FIELD_MIN = -512
FIELD_MAX = 511
AMPLITUDE_MAX = 2**15 - 1
COUNT_MAX = 2**32 - 1
RESET_FLUSH_CYCLES = 19              # core reset cycles that leave the field bus defined

LOG_COEF = kkr_tables.log_table()
EXP_COEF = kkr_tables.exp_table()
SINE_COEF = kkr_tables.sine_table()

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "kkr_pkg.sv"


def package_length():
    match = re.search(r"localparam\s+int\s+N\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise ValueError(f"no Hilbert length N in {PACKAGE}")
    return int(match.group(1))


DEFAULT_LENGTH = package_length()


def check_length(length):
    if length % 4 != 3 or not 23 <= length <= 47:
        raise ValueError(f"Hilbert length {length} is not 4j+3 in 23..47")
    return length


def halo(length):
    return (check_length(length) - 1) // 2


# FUNCTION-LEVEL PIECES

def log_code(x):
    if not 0 <= x <= 255:
        raise ValueError(f"sample {x} out of range")
    if x == 0:
        return 0
    exponent = x.bit_length() - 1
    fraction = (x << (7 - exponent)) & 0x7F
    segment = fraction >> 5
    offset = fraction & 0x1F
    c0, c1, c2 = LOG_COEF[segment]
    value = exponent * kkr_tables.LN2_Q20 + c0 + c1 * offset + c2 * offset * offset
    return (value + (1 << 12)) >> 13


def magnitude(level):
    segment = level >> 6
    offset = level & 0x3F
    if segment >= 12:
        return 1023
    c0, c1, c2 = EXP_COEF[segment]
    return min(1023, (c0 + c1 * offset + c2 * offset * offset + (1 << 13)) >> 14)


def quarter_sine(v):
    segment = v >> 6
    offset = v & 0x3F
    c0, c1, c2 = SINE_COEF[segment]
    return min(1023, (c0 + c1 * offset + c2 * offset * offset + (1 << 15)) >> 16)


def trig(theta):
    """Return (cos, sin) of a 12-bit phase code as signed values in units of 2**-10."""
    quadrant = (theta >> 10) & 3
    u = theta & 0x3FF
    low = quarter_sine(u)
    high = quarter_sine(1023 - u)
    return [(high, low), (-low, high), (-high, -low), (low, -high)][quadrant]


def products(level, theta):
    m = magnitude(level)
    cos, sin = trig(theta)
    return m * cos, m * sin


def hilbert_taps(length=DEFAULT_LENGTH):
    return kkr_tables.hilbert_taps(check_length(length))


def hilbert_phase(window):
    """Phase code of the centre of one or more windows of N log codes (last axis)."""
    window = np.asarray(window, dtype=np.int64)
    length = window.shape[-1]
    centre = halo(length)
    total = np.zeros(window.shape[:-1], dtype=np.int64)
    for index, tap in enumerate(hilbert_taps(length)):
        k = 2 * index + 1
        total = total + tap * (window[..., centre - k] - window[..., centre + k])
    theta = (total & ((1 << SUM_BITS) - 1)) >> (SUM_BITS - PHASE_BITS)
    return int(theta) if theta.ndim == 0 else theta


def rotate(x, y, lane):
    """Fixed rotation of lane i by -60 i degrees, on integers or arrays."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    lane = np.asarray(lane)
    hx, hy = x >> 1, y >> 1
    kx, ky = (kkr_tables.SQRT3_HALF_Q10 * x) >> 10, (kkr_tables.SQRT3_HALF_Q10 * y) >> 10
    choices = [lane == i for i in range(LANES)]
    real = np.select(choices, [x, hx + ky, -hx + ky, -x, -hx - ky, hx - ky])
    imag = np.select(choices, [y, hy - kx, -hy - kx, -y, -hy + kx, hy + kx])
    return real, imag


def carrier(i0, q0, amplitude, lane, lsb):
    """Return (fld_i, fld_q, saturated) for scalars or broadcastable arrays."""
    amplitude = np.asarray(amplitude, dtype=np.int64)
    if np.any((amplitude < 0) | (amplitude > AMPLITUDE_MAX)):
        raise ValueError("amplitude out of range")
    x = np.asarray(i0, dtype=np.int64) - 32 * amplitude
    real, imag = rotate(x, q0, lane)
    imag = np.where(np.asarray(lsb, dtype=bool), -imag, imag)
    field_i = (real + (1 << 9)) >> 10
    field_q = (imag + (1 << 9)) >> 10
    saturated = ((field_i < FIELD_MIN) | (field_i > FIELD_MAX)
                 | (field_q < FIELD_MIN) | (field_q > FIELD_MAX))
    field_i = np.clip(field_i, FIELD_MIN, FIELD_MAX)
    field_q = np.clip(field_q, FIELD_MIN, FIELD_MAX)
    if field_i.ndim == 0:
        return int(field_i), int(field_q), bool(saturated)
    return field_i, field_q, saturated


# LOOKUP TABLES FOR THE ARRAY PATH

LOG_LOOKUP = np.array([log_code(x) for x in range(256)], dtype=np.int64)
MAGNITUDE_LOOKUP = np.array([magnitude(level) for level in range(1024)], dtype=np.int64)
COS_LOOKUP = np.array([trig(theta)[0] for theta in range(4096)], dtype=np.int64)
SIN_LOOKUP = np.array([trig(theta)[1] for theta in range(4096)], dtype=np.int64)


# STREAM MODEL

@dataclass
class OutputCycle:
    valid: bool
    fld_i: list
    fld_q: list
    tile_sat: list
    stat_sat: bool


def as_arrays(cycles):
    """Split a list of (valid, 48 samples) into a valid vector and a sample matrix."""
    valid = np.array([bool(v) for v, _ in cycles], dtype=bool)
    samples = np.array([list(s) for _, s in cycles], dtype=np.int64).reshape(len(cycles), SAMPLES)
    if np.any((samples < 0) | (samples > 255)):
        raise ValueError("sample out of range")
    return valid, samples


def log_stream(valid, samples):
    return np.where(valid[:, None], LOG_LOOKUP[samples], 0)


def windows(valid, samples, length=DEFAULT_LENGTH):
    """Log windows (cycles, 48, N) of every sample, zero outside the stream and in gaps."""
    width = halo(length)
    levels = log_stream(valid, samples)
    cycles = len(levels)
    padded = np.concatenate([np.zeros(SAMPLES, np.int64), levels.reshape(-1), np.zeros(SAMPLES, np.int64)])
    positions = SAMPLES + np.arange(cycles * SAMPLES)[:, None] + np.arange(-width, width + 1)[None, :]
    return padded[positions].reshape(cycles, SAMPLES, length)


def stream_arrays(valid, samples, amplitude, lsb, length=DEFAULT_LENGTH):
    """Field of every cycle as arrays (cycles, 48), and the tiles' saturation (cycles, 8).

    Rows of invalid cycles are computed like the others, and the caller masks them.
    """
    cycles = len(valid)
    amplitude = np.broadcast_to(np.asarray(amplitude, dtype=np.int64), (cycles,))
    lsb = np.broadcast_to(np.asarray(lsb, dtype=bool), (cycles,))
    window = windows(valid, samples, length)
    theta = hilbert_phase(window)
    level = window[:, :, halo(length)]
    m = MAGNITUDE_LOOKUP[level]
    i0 = m * COS_LOOKUP[theta]
    q0 = m * SIN_LOOKUP[theta]
    lane = np.arange(SAMPLES) % LANES
    field_i, field_q, saturated = carrier(i0, q0, amplitude[:, None], lane[None, :], lsb[:, None])
    tile_sat = saturated.reshape(cycles, TILES, LANES).any(axis=2) & valid[:, None]
    return field_i, field_q, tile_sat


def reset_field(length=DEFAULT_LENGTH):
    """Field bus after a core reset of RESET_FLUSH_CYCLES or more, as (fld_i, fld_q).

    Every stage loads in reset and the log stage loads code 0, so the bus shows one
    zero-intensity cycle at amplitude 0 and LSB 0.
    """
    field_i, field_q, _ = stream_arrays(np.array([True]), np.zeros((1, SAMPLES), np.int64), 0, False, length)
    return [int(v) for v in field_i[0]], [int(v) for v in field_q[0]]


def stream(cycles, amplitude, lsb, length=DEFAULT_LENGTH, reset_cycles=None):
    """Output cycle of every input cycle, in order, each leaving LATENCY cycles later.

    Outside a valid cycle the field holds the last valid cycle's values. Before the first,
    it holds the reset field after a core reset of reset_cycles >= RESET_FLUSH_CYCLES, and
    is undefined (None) after a shorter or unknown one.
    """
    valid, samples = as_arrays(cycles)
    field_i, field_q, tile_sat = stream_arrays(valid, samples, amplitude, lsb, length)
    outputs = []
    held_i = held_q = None
    if reset_cycles is not None and reset_cycles >= RESET_FLUSH_CYCLES:
        held_i, held_q = reset_field(length)
    for t in range(len(cycles)):
        if valid[t]:
            held_i = [int(v) for v in field_i[t]]
            held_q = [int(v) for v in field_q[t]]
        sat = [bool(v) for v in tile_sat[t]]
        outputs.append(OutputCycle(bool(valid[t]), held_i, held_q, sat, any(sat)))
    return outputs


def saturation_count(outputs):
    return min(COUNT_MAX, sum(1 for cycle in outputs if cycle.valid and cycle.stat_sat))


# CARRIER-AMPLITUDE ESTIMATOR

@dataclass(frozen=True)
class Registers:
    lsb: int = 0
    freeze: int = 0
    override: int = 0
    ratio: int = 0xE8BA
    avg_shift: int = 6
    amp_override: int = 0

    @classmethod
    def from_words(cls, control=0, ratio=0xE8BA, avg_shift=6, amp_override=0):
        return cls(control & 1, (control >> 1) & 1, (control >> 2) & 1,
                   ratio & 0xFFFF, avg_shift & 0xF, amp_override & 0x7FFF)


RESET_REGISTERS = Registers()


def cycle_mean(samples):
    return (1365 * sum(samples)) >> 10


class Estimator:
    """Core-edge model of the estimator, from the first edge after a core reset."""

    UPDATE_DELAY = 4
    ROOT_EDGES = 16

    def __init__(self):
        self.accumulator = 0
        self.counter = 0
        self.started = 0
        self.amplitude = 0
        self.pending = [None] * self.UPDATE_DELAY

    @property
    def mean(self):
        return (self.accumulator + (1 << 15)) >> 16

    def edge(self, valid, samples, before):
        """Capture one input cycle at this edge.

        before holds the registers as they stand before the edge.
        """
        due = self.pending.pop(0)
        self.pending.append(cycle_mean(samples) if valid else None)

        if self.counter == 0:
            self.amplitude = self.started
            self.started = math.isqrt(self.mean * before.ratio)

        if due is not None and not before.freeze:
            step = ((due << 16) - self.accumulator) >> before.avg_shift
            self.accumulator = (self.accumulator + step) & ((1 << 30) - 1)

        self.counter = (self.counter + 1) % self.ROOT_EDGES


@dataclass
class LaneTrace:
    mean: list
    amplitude: list
    amplitude_in_use: list
    lsb: list


def lane(cycles, registers=RESET_REGISTERS, length=DEFAULT_LENGTH, reset_cycles=None):
    """Lane model with the estimator, from the first edge after a core reset of reset_cycles.

    Input cycle t is captured at edge t. registers is one setting for every edge or a list
    whose entry j stands just after edge j (the last entry holds beyond the list).
    Returns the output cycles and the per-edge trace of the estimator.
    """
    def standing(edge):
        if isinstance(registers, Registers):
            return registers
        if edge < 0:
            return RESET_REGISTERS
        return registers[min(edge, len(registers) - 1)]

    estimator = Estimator()
    means = []
    amplitudes = []
    idle = [0] * SAMPLES
    for edge in range(len(cycles) + 15):
        valid, samples = cycles[edge] if edge < len(cycles) else (False, idle)
        estimator.edge(valid, samples, standing(edge - 1))
        means.append(estimator.mean)
        amplitudes.append(estimator.amplitude)

    in_use = []
    sideband = []
    for t in range(len(cycles)):
        setting = standing(t + 15)
        in_use.append(setting.amp_override if setting.override else amplitudes[t + 15])
        sideband.append(setting.lsb)

    outputs = stream(cycles, in_use, sideband, length, reset_cycles)
    return outputs, LaneTrace(means, amplitudes, in_use, sideband)


# TEST SIGNAL

def test_signal(cycles, sideband="upper", cspr_db=10.0, seed=1, rolloff=0.25, oversampling=4):
    """Single-sideband 16-QAM with a real carrier of amplitude 1, periodic over the record.

    Raised-cosine pulses at fs/oversampling, centred at +fs/6 (upper) or -fs/6 (lower).
    Returns the complex field s = 1 + E and the baseband signal that the lane returns.
    """
    count = cycles * SAMPLES
    if count % oversampling:
        raise ValueError("record is not a whole number of symbols")
    rng = np.random.default_rng(seed)
    levels = np.array([-3.0, -1.0, 1.0, 3.0])
    symbols = rng.choice(levels, count // oversampling) + 1j * rng.choice(levels, count // oversampling)
    train = np.zeros(count, dtype=complex)
    train[::oversampling] = symbols

    frequency = np.abs(np.fft.fftfreq(count)) * oversampling
    edge_low = (1 - rolloff) / 2
    edge_high = (1 + rolloff) / 2
    shape = np.where(frequency <= edge_low, 1.0, 0.0)
    ramp = (frequency > edge_low) & (frequency < edge_high)
    shape[ramp] = 0.5 * (1 + np.cos(np.pi / rolloff * (frequency[ramp] - edge_low)))
    baseband = np.fft.ifft(np.fft.fft(train) * shape)
    baseband *= math.sqrt(10 ** (-cspr_db / 10) / np.mean(np.abs(baseband) ** 2))

    n = np.arange(count)
    direction = 1 if sideband == "upper" else -1
    field = 1 + baseband * np.exp(direction * 1j * np.pi * n / 3)
    return field, baseband


def quantize(intensity):
    return np.clip(np.rint(intensity), 0, 255).astype(np.int64)
