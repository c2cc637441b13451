"""Hardwired coefficient tables of the lane datapath."""

import math

import numpy as np

LN2_Q20 = round(math.log(2.0) * 2**20)
SQRT3_HALF_Q10 = 887
HILBERT_WINDOW = "hamming"


def quadratic_fit(function, segments, points, scale):
    """Least-squares quadratic over the integer points of each segment, rounded."""
    table = []
    for segment in range(segments):
        offsets = np.arange(points, dtype=float)
        values = np.array([function(segment, d) for d in range(points)]) * scale
        design = np.vstack([np.ones(points), offsets, offsets * offsets]).T
        solution, *_ = np.linalg.lstsq(design, values, rcond=None)
        table.append(tuple(int(round(c)) for c in solution))
    return table


def log_table():
    """ln(1 + f) for f = seg/4 + d/128, d = 0..31, in units of 2**-20."""
    return quadratic_fit(lambda s, d: math.log1p(s / 4 + d / 128), 4, 32, 2**20)


def exp_table():
    """exp(code / 256) for code = 64 seg + d, d = 0..63, in units of 2**-20."""
    return quadratic_fit(lambda s, d: math.exp((64 * s + d) / 256), 12, 64, 2**20)


def sine_table():
    """sin(2 pi (v + 0.5) / 4096) for v = 64 seg + d, d = 0..63, in units of 2**-26."""
    return quadratic_fit(
        lambda s, d: math.sin(2 * math.pi * (64 * s + d + 0.5) / 4096), 16, 64, 2**26)


def hilbert_taps(length):
    """Integer taps C[k] for odd k = 1..(length-1)/2, in units of 2**-16 turn per log unit."""
    if length % 4 != 3 or not 23 <= length <= 47:
        raise ValueError(f"Hilbert length {length} is not 4j+3 in 23..47")
    half = (length - 1) // 2
    taps = []
    for k in range(1, half + 1, 2):
        window = 0.54 + 0.46 * math.cos(math.pi * k / (half + 1))
        taps.append(int(round(window / (2 * math.pi**2 * k) * 2**16)))
    return taps
