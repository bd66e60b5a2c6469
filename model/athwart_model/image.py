"""Rotation, sums and normalizer."""

import numpy as np

from .arith import as_int, check_width, isqrt, round_half_up
from .compress import compress
from .config import WORDS
from .focus import engine_delays, phase_indices, quantize_delay, sample_index
from .frontend import front_end

ONE = 0x8000

# Term order of a channel, partial sum and combined sum
FUND_I, FUND_Q, FUND_AMP, HARM_I, HARM_Q, HARM_AMP = range(6)


def rotation_table():
    """Return C[k] and S[k] = round(511 * cos, sin(2 pi k / 64)), rounded half away from zero."""
    angle = 2 * np.pi * np.arange(64) / 64
    table = []
    for value in (511 * np.cos(angle), 511 * np.sin(angle)):
        table.append((np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64))
    return table


ROTATION_COS, ROTATION_SIN = rotation_table()


def rotate(a, b, index):
    """Return (I, Q) of (a + jb) rotated by e^(+j 2 pi index / 64)."""
    cos = ROTATION_COS[index]
    sin = ROTATION_SIN[index]
    i = round_half_up(as_int(a) * cos - as_int(b) * sin, 9)
    q = round_half_up(as_int(a) * sin + as_int(b) * cos, 9)
    return check_width(i, 17, "rotated I"), check_width(q, 17, "rotated Q")


def magnitude(a, b):
    a = np.abs(as_int(a))
    b = np.abs(as_int(b))
    large = np.maximum(a, b)
    small = np.minimum(a, b)
    return check_width(large + (small >> 2) + (small >> 3), 17, "magnitude", signed=False)


def channel_terms(compressed, dq):
    """Return each channel's six terms per pixel, shape (8, lines, width, 6).

    A channel whose sample index lies outside 0 to 511 gives zero terms.
    """
    index = sample_index(dq)
    valid = (index >= 0) & (index < WORDS)
    channel = np.arange(compressed.shape[0]).reshape(-1, 1, 1)
    words = compressed[channel, np.clip(index, 0, WORDS - 1)]
    fund_phase, harm_phase = phase_indices(dq)

    fund_i, fund_q = rotate(words[..., 0], words[..., 1], fund_phase)
    harm_i, harm_q = rotate(words[..., 2], words[..., 3], harm_phase)
    terms = np.stack([fund_i, fund_q, magnitude(words[..., 0], words[..., 1]),
                      harm_i, harm_q, magnitude(words[..., 2], words[..., 3])], axis=-1)
    return terms * valid[..., None]


def partition_sums(terms):
    """Return the partial sums of partitions 0 to 3, shape (4, lines, width, 6)."""
    sums = terms[0::2] + terms[1::2]
    return check_width(sums, 19, "partial sum")


def combined_sums(partials):
    sums = partials.sum(axis=0)
    for term in (FUND_I, FUND_Q, HARM_I, HARM_Q):
        check_width(sums[..., term], 21, "combined coherent sum")
    for term in (FUND_AMP, HARM_AMP):
        check_width(sums[..., term], 20, "amplitude sum", signed=False)
    return sums


def coherence(i, q, amplitude):
    """Return isqrt(I^2 + Q^2) / D as unsigned 16 bits, 1.0 = 0x8000."""
    i = as_int(i)
    q = as_int(q)
    amplitude = as_int(amplitude)
    coherent = isqrt(i * i + q * q)
    quotient = (coherent << 15) // np.maximum(amplitude, 1)
    result = np.where(coherent >= amplitude, ONE, quotient)
    return np.where(amplitude == 0, 0, result)


def pixel_words(sums):
    """Return {harm coherence, fund coherence} words."""
    fund = coherence(sums[..., FUND_I], sums[..., FUND_Q], sums[..., FUND_AMP])
    harm = coherence(sums[..., HARM_I], sums[..., HARM_Q], sums[..., HARM_AMP])
    return (harm << 16) | fund


def form_image_stages(samples, config):
    """Return every stage of one shot as a dict of arrays.

    raw, compressed     (8, 512, 4) words {fund_i, fund_q, harm_i, harm_q}
    delay, dq           (8, lines, width) engine delay in Q.13 and Q.5
    sample_index        (8, lines, width) compressed word read, valid if 0 to 511
    fund_phase, harm_phase  (8, lines, width) rotation table indices
    terms               (8, lines, width, 6) rotated I, Q and magnitude per band
    partition_sums      (4, lines, width, 6)
    combined            (lines, width, 6)
    pixels              (lines, width) 32-bit output words
    """
    config.validate()
    stages = {}
    stages["raw"] = front_end(samples)
    stages["compressed"] = compress(stages["raw"], config.replica_taps(), config.cmp_shift)
    stages["delay"] = engine_delays(config)
    stages["dq"] = quantize_delay(stages["delay"])
    stages["sample_index"] = sample_index(stages["dq"])
    stages["fund_phase"], stages["harm_phase"] = phase_indices(stages["dq"])
    stages["terms"] = channel_terms(stages["compressed"], stages["dq"])
    stages["partition_sums"] = partition_sums(stages["terms"])
    stages["combined"] = combined_sums(stages["partition_sums"])
    stages["pixels"] = pixel_words(stages["combined"])
    return stages


def form_image(samples, config):
    """Return the image (lines, width) of 32-bit pixels; ravel() gives output order."""
    return form_image_stages(samples, config)["pixels"]
