"""Fixed-point helper tests."""

import math

import numpy as np

from athwart_model import isqrt, round_half_up, saturate


def test_isqrt_edges():
    operands = [0, 1, 2, 3, 4, 8, 9, 15, 16, 17, (1 << 32) - 1, 1 << 32,
                (2 * 65535 ** 2) << 4, 2 * (1 << 20) ** 2, (1 << 62) - 1]
    rng = np.random.default_rng(1)
    for root in rng.integers(1, 1 << 30, 200):
        operands += [int(root) ** 2 - 1, int(root) ** 2, int(root) ** 2 + 1]
    expected = [math.isqrt(v) for v in operands]
    assert isqrt(np.array(operands)).tolist() == expected
    print(f"isqrt matches math.isqrt on {len(operands)} operands:"
          f" 0 -> 0, 3 -> 1, 4 -> 2, 2^62-1 -> {expected[-1]}, and k^2 - 1, k^2, k^2 + 1")


def test_round_half_up():
    cases = [(5, 1, 3), (-5, 1, -2), (-3, 1, -1), (7, 2, 2), (-6, 2, -1), (-7, 2, -2), (123, 0, 123)]
    for value, shift, expected in cases:
        assert int(round_half_up(value, shift)) == expected
    print("round half up: 2.5 -> 3, -2.5 -> -2, -1.5 -> -1, 1.75 -> 2, shift 0 leaves the value")


def test_saturate():
    assert saturate([40000, -40000, 32767, -32768], 16).tolist() == [32767, -32768, 32767, -32768]
    print("saturate to 16 bits: 40000 -> 32767, -40000 -> -32768, limits kept")
