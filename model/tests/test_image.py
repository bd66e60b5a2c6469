"""Rotation, sums and normalizer tests."""

import time

import numpy as np

from athwart_model import (ONE, ROTATION_COS, ROTATION_SIN, Config, coherence, correlate, form_image,
                           front_end, magnitude, pixel_words, rotate, round_half_up)
from athwart_model.echo import Reflector, replica_taps, simulate_samples


def test_rotation_table():
    assert (ROTATION_COS[[0, 8, 16, 32, 48]].tolist(), ROTATION_SIN[[0, 8, 16, 32, 48]].tolist()) == \
        ([511, 361, 0, -511, 0], [0, 361, 511, 0, -511])
    assert ROTATION_COS[1] == 509 and ROTATION_SIN[1] == 50
    exact = 511 * np.exp(2j * np.pi * np.arange(64) / 64)
    distance = np.abs(np.abs(np.concatenate([exact.real, exact.imag])) % 1 - 0.5).min()
    assert distance > 0.01
    print(f"C, S at k = 0, 8, 16, 32, 48 and k = 1 (509, 50) as specified;"
          f" no entry within {distance:.3f} of a rounding tie")


def test_rotate_by_hand():
    assert [int(v) for v in rotate(1000, 0, 0)] == [998, 0]
    assert [int(v) for v in rotate(1000, 0, 16)] == [0, 998]
    assert [int(v) for v in rotate(1000, -200, 8)] == [846, 564]

    # C = S = -361 at k = 40, so Q = 2 * 32768 * 361 / 512, the largest value that rotation reaches
    assert [int(v) for v in rotate(-32768, -32768, 40)] == [0, 46208]
    print("rotate: 1000 by k = 0 and 16 gives 998 (511000 / 512); 1000 - 200j by k = 8 gives"
          " 846 + 564j; -32768 - 32768j by k = 40 gives 46208j, within 17 bits")


def test_magnitude_by_hand():
    assert magnitude([3, 1000, 0, -32768], [4, -200, -32768, -32768]).tolist() == [4, 1075, 32768, 45056]
    print("magnitude: (3, 4) -> 4, (1000, -200) -> 1075, |-32768| = 32768, (-32768, -32768) -> 45056")


def test_normalizer():
    i = np.array([5, 3, 3, 3, -1000, 0, (1 << 20) - 1])
    q = np.array([0, 4, 4, 4, 0, 0, (1 << 20) - 1])
    amplitude = np.array([0, 5, 4, 10, 3000, 0, (1 << 20) - 1])
    assert coherence(i, q, amplitude).tolist() == [0, ONE, ONE, 16384, 10922, 0, ONE]
    print("coherence: D = 0 -> 0, N = D and N > D -> 0x8000, 5/10 -> 16384, 1000/3000 -> 10922")


def test_pixel_packing():
    sums = np.array([3, 4, 10, 0, 0, 0])
    assert int(pixel_words(sums)) == 16384
    sums = np.array([0, 0, 0, 3, 4, 5])
    assert int(pixel_words(sums)) == ONE << 16
    print("pixel word is {harm, fund}: fund 0.5 -> 0x00004000, harm 1.0 -> 0x80000000")


def straight_down_case():
    config = Config(tx_pos=0, rx_pos=tuple(round(v * 64) for v in (-30, -21, -12, -4, 4, 12, 21, 30)),
                    ch_offset=(0, 64, -32, 128, 0, 256, -128, 32), grid_x0=-8 * 64, grid_z0=70 * 64,
                    grid_dx=32, grid_dz=160, img_width=32, img_height=8)
    config.replica[:32] = replica_taps()
    reflector = Reflector(0.0, 80.0, 600, 0.4)
    samples = simulate_samples(config, [reflector], np.random.default_rng(4))

    # Pick the smallest shift that keeps the largest accumulator within 16 bits
    peak = int(np.abs(correlate(front_end(samples), config.replica_taps())).max())
    config.cmp_shift = next(s for s in range(32) if round_half_up(peak, s) <= 32767)
    return config, samples


def test_straight_down_reflector():
    config, samples = straight_down_case()
    pixels = form_image(samples, config)
    fund = (pixels & 0xFFFF) / ONE
    harm = (pixels >> 16) / ONE

    # Reflector pixel is line 4, pixel 16
    assert fund[4, 16] > 0.9 and harm[4, 16] > 0.9
    assert np.median(fund) < 0.6 and np.median(harm) < 0.6
    print(f"reflector 80 sample lengths below the transmitter (CMP_SHIFT {config.cmp_shift}):"
          f" coherence fund {fund[4, 16]:.3f}, harm {harm[4, 16]:.3f};"
          f" image median fund {np.median(fund):.3f}, harm {np.median(harm):.3f}")


def test_beyond_record_gives_zero():
    config, samples = straight_down_case()
    config.grid_z0 = 300 * 64
    assert not form_image(samples, config).any()
    print("grid 300 sample lengths deep: every channel beyond 511, every pixel 0")


def test_speed():
    rng = np.random.default_rng(6)
    config = Config(rx_pos=tuple(range(-2000, 2000, 500)), grid_x0=-8192, grid_z0=640, grid_dx=32,
                    grid_dz=64, img_width=512, img_height=64, cmp_shift=18)
    config.replica = rng.integers(-32768, 32768, (64, 4))
    samples = rng.integers(-2048, 2048, (2048, 8))
    start = time.time()
    form_image(samples, config)
    elapsed = time.time() - start
    assert elapsed < 5
    print(f"512 x 64 image formed in {elapsed:.2f} s")
