"""Delay sweep test."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import delay_sweep  # noqa: E402


def test_sweep_at_largest_pitch():
    layouts = dict(delay_sweep.LAYOUTS)
    layouts["random0"] = delay_sweep.random_layout(np.random.default_rng(11))
    depths, errors = delay_sweep.sweep(layouts, [64], delay_sweep.HEIGHT)[64]
    depth = delay_sweep.excluded_depth(depths, errors)
    assert depth <= delay_sweep.EXCLUDED_DEPTH_BOUND
    assert errors[depths >= depth].max() <= delay_sweep.LIMIT
    assert errors[depths >= 64].max() < 1 / 64
    print(f"DX 1.0: excluded depth {depth:.3f} sample lengths (bound {delay_sweep.EXCLUDED_DEPTH_BOUND}),"
          f" worst beyond it {errors[depths >= depth].max():.4f}, worst from 64 sample lengths on"
          f" {errors[depths >= 64].max():.4f} sample")
