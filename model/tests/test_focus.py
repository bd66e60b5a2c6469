"""Focus engine and delay generator tests."""

import numpy as np

from athwart_model import (Config, anchor_delays, anchor_positions, channel_terms, engine_delays,
                           form_image_stages, path_length, quantize_delay, sample_index)


def test_path_length_by_hand():
    # (3, 4) sample lengths is (192, 256) in Q.6, so r = isqrt(102400 << 4) = 1280 = 5.0 in Q.8
    assert int(path_length(0, 192, 256)) == 1280
    assert int(path_length(-100, 92, 256)) == 1280
    assert int(path_length(0, 4095 * 512, 0)) == 65535 * 4
    assert int(path_length(0, 4095 * 512, -4095 * 1023)) == 370721
    print("r(3, 4) = 1280 (5.0), clamped lateral gives 262140, both clamped 370721 (19 bits)")


def test_anchor_count():
    for width, count in ((32, 9), (33, 11), (40, 11), (512, 129)):
        assert len(anchor_positions(Config(img_width=width))) == count
    slowest = min(width - 3 * (2 * -(-width // 8) + 1) for width in range(32, 513))
    assert slowest >= 0
    print(f"anchors: W 32 -> 9, 33 -> 11, 512 -> 129; roots per line fit in W pixels"
          f" for W = 32 to 512 (least spare {slowest})")


def literal_recurrence(anchors, width):
    """Run d += d1, d1 += d2 pixel by pixel with Python integers."""
    delays = []
    for pixel in range(width):
        segment, step = divmod(pixel, 8)
        if step == 0:
            a0, a1, a2 = (int(v) for v in anchors[2 * segment:2 * segment + 3])
            d = 32 * a0
            d1 = -11 * a0 + 14 * a1 - 3 * a2
            d2 = 2 * (a0 - 2 * a1 + a2)
        else:
            d = d + d1
            d1 = d1 + d2
        delays.append(d)
    return delays


def test_recurrence():
    rng = np.random.default_rng(5)
    checked = 0
    for width in (32, 45, 512):
        config = Config(tx_pos=int(rng.integers(-2000, 2000)),
                        rx_pos=tuple(int(v) for v in rng.integers(-2000, 2000, 8)),
                        ch_offset=tuple(int(v) for v in rng.integers(-5000, 5000, 8)),
                        grid_x0=int(rng.integers(-4000, 0)), grid_z0=int(rng.integers(-100, 2000)),
                        grid_dx=int(rng.integers(1, 65)), grid_dz=int(rng.integers(1, 200)),
                        img_width=width, img_height=6)
        anchors = anchor_delays(config)
        delays = engine_delays(config)
        for c in range(8):
            for line in range(config.img_height):
                assert delays[c, line].tolist() == literal_recurrence(anchors[c, line], width)
                checked += width
    print(f"closed form matches d += d1, d1 += d2 on {checked} pixels, short last segment included")


def test_anchor_pixels_exact():
    # Pixels 8s and 8s + 4 sit on anchors, so d = 32 A there
    config = Config(tx_pos=100, rx_pos=(-900,) * 8, grid_x0=-3000, grid_z0=500, grid_dx=50,
                    grid_dz=40, img_width=64, img_height=3)
    anchors = anchor_delays(config)
    delays = engine_delays(config)
    assert (delays[..., 0::4] == 32 * anchors[..., :16]).all()
    print("d = 32 A exactly on every anchor pixel")


def test_straight_down_delay():
    # Element at 0 and a pixel 100 sample lengths below: A = 2 * 25600, dq = 6400, s = 200
    config = Config(grid_z0=6400, img_width=32, img_height=1)
    dq = quantize_delay(engine_delays(config))
    assert dq[:, 0, 0].tolist() == [6400] * 8
    assert sample_index(dq)[:, 0, 0].tolist() == [200] * 8
    print("straight down at 100 sample lengths: dq = 6400 (200.0 samples), sample 200, phase 0")


def test_sample_index_edges():
    dq = np.array([-17, -16, 0, 15, 16, 511 * 32 + 15, 511 * 32 + 16])
    assert sample_index(dq).tolist() == [-1, 0, 0, 0, 1, 511, 512]
    assert quantize_delay(np.array([127, 128, -128, -129])).tolist() == [0, 1, 0, -1]
    print("nearest sample: dq -17 -> -1, -16 -> 0, 16367 -> 511, 16368 -> 512; dq rounds half up")


def test_out_of_range_gives_zero():
    # Every compressed word is full scale, so only the range check can give zero
    compressed = np.full((8, 512, 4), 20000, dtype=np.int64)
    dq = np.array([-17, -16, 16367, 16368]).reshape(1, 1, 4).repeat(8, axis=0)
    terms = channel_terms(compressed, dq)
    assert not terms[:, 0, 0].any() and not terms[:, 0, 3].any()
    assert terms[:, 0, 1].all() and terms[:, 0, 2].all()
    print("sample index -1 and 512 add zero to coherent and amplitude terms; 0 and 511 do not")


def test_channel_offset_out_of_range():
    # Channel 3's offset puts its delay below 0 and channel 4's beyond 511
    rng = np.random.default_rng(2)
    offsets = [0, 0, 0, -150 * 256, 600 * 256, 0, 0, 0]
    config = Config(rx_pos=tuple(range(-1400, 1400, 350)), ch_offset=tuple(offsets), grid_x0=-1000,
                    grid_z0=1600, grid_dx=32, grid_dz=64, img_width=64, img_height=4)
    samples = rng.integers(-2048, 2048, (2048, 8))
    config.replica = rng.integers(-32768, 32768, (64, 4))
    config.cmp_shift = 20
    stages = form_image_stages(samples, config)
    assert (stages["sample_index"][3] < 0).all() and (stages["sample_index"][4] > 511).all()
    assert not stages["terms"][3].any() and not stages["terms"][4].any()
    assert (stages["partition_sums"][1] == stages["terms"][2]).all()
    assert (stages["partition_sums"][2] == stages["terms"][5]).all()
    print("CH_OFFSET -150 and +600 samples: channels 3 and 4 add nothing, partitions 1 and 2"
          " carry only channels 2 and 5")
