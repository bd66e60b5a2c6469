"""Pulse compressor tests."""

import numpy as np

from athwart_model import Config, compress, correlate


def one_word(position, fields):
    raw = np.zeros((512, 4), dtype=np.int64)
    raw[position] = fields
    return raw


def one_tap(tap, fields):
    taps = np.zeros((32, 4), dtype=np.int64)
    taps[tap] = fields
    return taps


def test_one_tap_by_hand():
    # x = 1001 - 200j at word 40 and h = 300 + 400j at tap 3 give x * conj(h) = 220300 - 460400j at n = 37
    raw = one_word(40, [1001, -200, 1001, -200])
    taps = one_tap(3, [300, 400, 300, 400])
    acc = correlate(raw, taps)
    assert acc[37].tolist() == [220300, -460400, 220300, -460400]
    words = compress(raw, taps, 4)
    assert words[37].tolist() == [13769, -28775, 13769, -28775]
    words[37] = 0
    assert not words.any()
    print("one tap: (1001 - 200j)(300 - 400j) = 220300 - 460400j at n = 40 - 3,"
          " shift 4 gives 13769 (13768.75) and -28775")


def test_round_and_saturate():
    raw = one_word(0, [1001, -200, 1001, -200])
    taps = one_tap(0, [300, 400, 300, 400])
    assert compress(raw, taps, 3)[0].tolist() == [27538, -32768, 27538, -32768]
    assert compress(raw, taps, 0)[0].tolist() == [32767, -32768, 32767, -32768]
    print("shift 3: 27537.5 rounds up to 27538 and -57550 saturates to -32768; shift 0 saturates both")


def test_no_wrap_past_511():
    # A wrapping address would let tap 31 reach x[5] from output n = 486
    raw = one_word(5, [20000, 20000, 20000, 20000])
    assert not compress(raw, one_tap(31, [30000, 0, 30000, 0]), 0).any()

    raw = one_word(511, [100, 0, 100, 0])
    for tap in (0, 1, 31):
        words = compress(raw, one_tap(tap, [100, 0, 100, 0]), 0)
        nonzero = np.flatnonzero(words.any(axis=1)).tolist()
        assert nonzero == [511 - tap]
    print("x[m] = 0 past 511: tap 31 never reaches x[5]; x[511] appears only at n = 511 - k")


def test_exact_against_loop():
    rng = np.random.default_rng(3)
    raw = rng.integers(-20480, 20481, (512, 4))
    taps = rng.integers(-32768, 32768, (32, 4))
    acc = correlate(raw, taps)
    for n in (0, 17, 300, 480, 481, 511):
        for band in (0, 2):
            total = 0
            for k in range(32):
                if n + k <= 511:
                    x = complex(int(raw[n + k, band]), int(raw[n + k, band + 1]))
                    h = complex(int(taps[k, band]), int(taps[k, band + 1]))
                    total += x * h.conjugate()
            assert acc[n, band] == int(total.real)
            assert acc[n, band + 1] == int(total.imag)
    print("random full-scale words match a direct complex sum at n = 0, 17, 300, 480, 481, 511")


def test_bank_select():
    config = Config()
    config.replica = np.arange(256).reshape(64, 4)
    config.replica_bank = 1
    assert config.replica_taps()[0].tolist() == [128, 129, 130, 131]
    assert config.replica_taps().shape == (32, 4)
    print("REPLICA_BANK = 1 selects replica words 32 to 63")
