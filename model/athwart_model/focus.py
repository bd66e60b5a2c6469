"""Focus engine and delay generator."""

import numpy as np

from .arith import as_int, check_width, isqrt, round_half_up
from .config import CHANNELS

POSITION_LIMIT = (1 << 16) - 1


def line_depths(config):
    """Return z of every line in Q.6."""
    return config.grid_z0 + np.arange(config.img_height, dtype=np.int64) * config.grid_dz


def anchor_positions(config):
    """Return x of anchor pixels 0, 4, 8, ... up to 8 * ceil(W / 8) in Q.6."""
    count = 2 * -(-config.img_width // 8) + 1
    return config.grid_x0 + 4 * np.arange(count, dtype=np.int64) * config.grid_dx


def path_length(element, x, z):
    """Return r in Q.8 from an element at (element, 0) to (x, z), all in Q.6."""
    lateral = np.clip(as_int(x) - element, -POSITION_LIMIT, POSITION_LIMIT)
    depth = np.clip(as_int(z), -POSITION_LIMIT, POSITION_LIMIT)
    return check_width(isqrt((lateral * lateral + depth * depth) << 4), 19, "path length", signed=False)


def anchor_delays(config):
    """Return A in Q.8 for every channel, line and anchor, shape (8, lines, anchors)."""
    x = anchor_positions(config)[None, :]
    z = line_depths(config)[:, None]
    transmit = path_length(config.tx_pos, x, z)
    anchors = [transmit + path_length(config.rx_pos[c], x, z) + config.ch_offset[c]
               for c in range(CHANNELS)]
    return np.stack(anchors)


def segment_coefficients(anchors):
    """Return the loaded d, d1 and d2 in Q.13 for every segment, from anchors (..., 2S + 1)."""
    a0 = anchors[..., 0:-1:2]
    a1 = anchors[..., 1::2]
    a2 = anchors[..., 2::2]
    d = 32 * a0
    d1 = -11 * a0 + 14 * a1 - 3 * a2
    d2 = 2 * (a0 - 2 * a1 + a2)
    for value, name in ((d, "d"), (d1, "d1"), (d2, "d2")):
        check_width(value, 28, name)
    return d, d1, d2


def engine_delays(config):
    """Return the engine's delay d in Q.13 for every channel and pixel, shape (8, lines, width).

    Pixel j of a segment holds d + j * d1 + j * (j - 1) / 2 * d2, which is
    exactly what j steps of d += d1, d1 += d2 give.
    """
    d, d1, d2 = segment_coefficients(anchor_delays(config))
    pixel = np.arange(config.img_width)
    segment = pixel // 8
    step = pixel % 8
    delay = d[..., segment] + step * d1[..., segment] + (step * (step - 1) // 2) * d2[..., segment]
    return check_width(delay, 28, "engine delay")


def quantize_delay(delay):
    """Return dq, the delay rounded half up to the 1/32-sample grid (Q.5)."""
    return check_width(round_half_up(delay, 8), 20, "delay dq")


def sample_index(dq):
    return as_int(dq + 16) >> 5


def phase_indices(dq):
    """Return the rotation table indices of the fundamental and harmonic."""
    dq = as_int(dq)
    return dq % 64, (2 * dq) % 64
