"""Front end tests."""

import numpy as np

from athwart_model import front_end
from athwart_model.frontend import FUND_COS, FUND_SIN, HARM_COS, HARM_SIN, FILTER


def impulse(position, value):
    samples = np.zeros(2048, dtype=np.int64)
    samples[position] = value
    return front_end(samples)


def test_impulse_at_sample_0():
    # cf = ch = 256 and sf = sh = 0 at n = 0, and m[0] meets h[3] in word 0 and h[7] in word 1
    words = impulse(0, 1000)
    assert words[0].tolist() == [2000, 0, 2000, 0]
    assert words[1].tolist() == [500, 0, 500, 0]
    assert not words[2:].any()
    print("impulse of 1000 at n = 0: words 0 and 1 hold {2000, 0, 2000, 0} and {500, 0, 500, 0}")


def test_impulse_at_sample_1():
    # cf = sf = 181, ch = 0, sh = 256 at n = 1, and m[1] meets h[2] in word 0 and h[6] in word 1
    words = impulse(1, 1000)
    assert words[0].tolist() == [1061, -1061, 0, -1500]
    assert words[1].tolist() == [707, -707, 0, -1000]
    assert not words[2:].any()
    print("impulse of 1000 at n = 1: 543000 / 512 = 1060.55 rounds to 1061 and -1060.55 to -1061")


def test_word_written_after_sample_4w_plus_3():
    words = impulse(7, 1000)
    assert not words[:1].any()
    assert words[1].tolist() == [354, 354, 0, 500]
    assert words[2].tolist() == [1414, 1414, 0, 2000]
    assert not words[3:].any()
    print("impulse at n = 7 reaches words 1 (h[0]) and 2 (h[4]) only")


def test_rounding_ties():
    # Word 1 of an impulse at n = 0 is 256 * x / 512, a tie for x = 1 and x = -1
    assert impulse(0, 1)[1].tolist() == [1, 0, 1, 0]
    assert impulse(0, -1)[1].tolist() == [0, 0, 0, 0]
    print("ties round up: +0.5 -> 1, -0.5 -> 0")


def test_saturation_unreachable():
    # Drive each stream with the full-scale sign pattern that maximizes it
    largest = 0
    for table in (FUND_COS, FUND_SIN, HARM_COS, HARM_SIN):
        n = np.arange(2048)
        signs = np.sign(table[n % len(table)])
        for high, low in ((2047, -2048), (-2048, 2047)):
            words = front_end(np.where(signs > 0, high, np.where(signs < 0, low, 0)))
            largest = max(largest, int(np.abs(words).max()))
    bound = (2048 * 256 * int(FILTER.sum()) + 256) >> 9
    assert largest <= bound < 32767
    print(f"full-scale sign patterns reach at most {largest} (bound {bound}), so 16-bit saturation never acts")
