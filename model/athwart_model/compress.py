"""Pulse compressor."""

import numpy as np

from .arith import as_int, check_width, round_half_up, saturate
from .config import TAPS, WORDS


def correlate(raw, taps):
    """Return exact accumulators (..., 512, 4) of sum x[n + k] * conj(h[k]) per band."""
    raw = as_int(raw)
    taps = as_int(taps)

    # Append zeros so that x[m] = 0 for m > 511
    padding = [(0, 0)] * raw.ndim
    padding[-2] = (0, TAPS - 1)
    x = np.pad(raw, padding)

    acc = np.zeros(raw.shape, dtype=np.int64)
    for k in range(TAPS):
        window = x[..., k:k + WORDS, :]
        for band in (0, 2):
            xi, xq = window[..., band], window[..., band + 1]
            hi, hq = taps[k, band], taps[k, band + 1]
            acc[..., band] += xi * hi + xq * hq
            acc[..., band + 1] += xq * hi - xi * hq
    return check_width(acc, 38, "compressor accumulator")


def compress(raw, taps, shift):
    """Return compressed words: accumulators rounded half up by shift, saturated to 16 bits."""
    return saturate(round_half_up(correlate(raw, taps), shift), 16)
