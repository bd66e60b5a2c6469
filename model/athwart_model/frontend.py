"""Front end."""

import numpy as np

from .arith import check_width, round_half_up, saturate
from .config import SAMPLES, WORDS

FUND_COS = np.array([256, 181, 0, -181, -256, -181, 0, 181], dtype=np.int64)
FUND_SIN = np.array([0, 181, 256, 181, 0, -181, -256, -181], dtype=np.int64)
HARM_COS = np.array([256, 0, -256, 0], dtype=np.int64)
HARM_SIN = np.array([0, 256, 0, -256], dtype=np.int64)
FILTER = np.array([1, 2, 3, 4, 4, 3, 2, 1], dtype=np.int64)


def mix(samples):
    """Return the four mixed streams {fund_i, fund_q, harm_i, harm_q}, shape (4, 2048, ...)."""
    x = check_width(samples, 12, "input sample")
    n = np.arange(SAMPLES).reshape((SAMPLES,) + (1,) * (x.ndim - 1))
    return np.stack([x * FUND_COS[n % 8], -x * FUND_SIN[n % 8],
                     x * HARM_COS[n % 4], -x * HARM_SIN[n % 4]])


def filter_decimate(streams):
    """Return y[w] = sum of h[k] * m[4w + 3 - k] with m[j] = 0 for j < 0, before rounding."""
    streams = np.asarray(streams)

    # Pad four zeros in front, so m[j] sits at padded index j + 4
    padding = [(0, 0)] * streams.ndim
    padding[1] = (4, 0)
    padded = np.pad(streams, padding)

    index = 4 * np.arange(WORDS)[:, None] + 7 - np.arange(8)[None, :]
    taps = padded[:, index]
    return np.tensordot(taps, FILTER, axes=([2], [0]))


def front_end(samples):
    """Return raw words (channels, 512, 4) from samples (2048, channels), or (512, 4) from (2048,)."""
    sums = filter_decimate(mix(samples))
    words = saturate(round_half_up(sums, 9), 16)
    return np.transpose(words)
