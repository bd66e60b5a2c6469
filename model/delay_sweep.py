#!/usr/bin/env python3
"""Delay engine sweep."""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from athwart_model import Config, engine_delays  # noqa: E402
from athwart_model.echo import SAMPLE_LENGTH_MM  # noqa: E402

LIMIT = 1 / 32
EXCLUDED_DEPTH_BOUND = 17.0
PITCHES = (16, 22, 32, 48, 64)
PHASES = 16
WIDTH = 512
HEIGHT = 1024

# Element layouts in sample lengths, all within a 40 mm aperture (67.8 sample lengths)
LAYOUTS = {
    "regular": (0.0, tuple(-33.0 + 66.0 * c / 7 for c in range(8))),
    "sparse": (0.5, (-32.5, -23.25, -14.0, -6.5, 2.75, 11.0, 19.5, 31.25)),
    "shared": (-6.5, (-32.5, -23.25, -14.0, -6.5, 2.75, 11.0, 19.5, 31.25)),
    "cluster": (0.0, (-4.0, -2.875, -1.75, -0.625, 0.5, 1.625, 2.75, 3.875)),
}

# Depth grids as (GRID_Z0, GRID_DZ) in Q.6: the whole record, and the first 32 sample lengths finely
GRIDS = {"record": (0, 16), "near": (0, 2)}

BANDS = (0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 64, 128, 256)


def random_layout(rng):
    positions = rng.integers(-2168, 2168, 9)
    return positions[0] / 64, tuple(positions[1:] / 64)


def line_errors(config):
    """Return the worst |d - exact delay| per line in samples, over channels and pixels."""
    delay = engine_delays(config) / 8192.0
    x = (config.grid_x0 + np.arange(config.img_width) * config.grid_dx)[None, :] / 64
    z = (config.grid_z0 + np.arange(config.img_height) * config.grid_dz)[:, None] / 64
    transmit = np.hypot(x - config.tx_pos / 64, z)
    worst = np.zeros(config.img_height)
    for c in range(8):
        exact = transmit + np.hypot(x - config.rx_pos[c] / 64, z) + config.ch_offset[c] / 256
        worst = np.maximum(worst, np.abs(delay[c] - exact).max(axis=1))
    return worst


def grid_configs(pitch, layouts, height, rng):
    """Yield (label, config) for every grid swept at one pitch."""
    for name, (transmit, receive) in layouts.items():
        common = dict(tx_pos=round(transmit * 64), rx_pos=tuple(round(r * 64) for r in receive),
                      ch_offset=tuple(int(v) for v in rng.integers(-4096, 4096, 8)),
                      grid_dx=pitch, img_width=WIDTH, img_height=height)

        # Offset each grid by a random fraction of a pixel so elements fall at many segment phases
        for grid, (z0, dz) in GRIDS.items():
            x0 = -(WIDTH // 2) * pitch + int(rng.integers(0, 64))
            yield f"{name:8s} {grid}", Config(grid_x0=x0, grid_z0=z0, grid_dz=dz, **common)

        # Scan the segment phase of the shared element, where both paths err alike
        if name == "shared":
            z0, dz = GRIDS["near"]
            for phase in range(PHASES):
                x0 = -(WIDTH // 2) * pitch + (phase * 8 * pitch) // PHASES
                yield f"{name:8s} phase {phase}", Config(grid_x0=x0, grid_z0=z0, grid_dz=dz, **common)


def sweep(layouts, pitches, height):
    """Return {pitch: (depths, worst errors)} over every layout and grid."""
    rng = np.random.default_rng(7)
    results = {}
    for pitch in pitches:
        depths = []
        errors = []
        start = time.time()
        for label, config in grid_configs(pitch, layouts, height, rng):
            worst = line_errors(config)
            depths.append((config.grid_z0 + np.arange(height) * config.grid_dz) / 64)
            errors.append(worst)
        depths = np.concatenate(depths)
        errors = np.concatenate(errors)
        print(f"  DX {pitch / 64:6.4f}: {len(errors) // height} grids, worst {errors.max():.4f} samples,"
              f" excluded depth {excluded_depth(depths, errors):.3f} ({time.time() - start:.1f} s)", flush=True)
        results[pitch] = (depths, errors)
    return results


def excluded_depth(depths, errors):
    """Return the smallest depth from which every line is within the limit."""
    failing = depths[errors > LIMIT]
    if failing.size == 0:
        return 0.0
    deepest = failing.max()
    return depths[depths > deepest].min(initial=np.inf)


def main():
    parser = argparse.ArgumentParser(description="Sweep the delay engine against exact delays.")
    parser.add_argument("--random-layouts", type=int, default=2, help="extra random element layouts")
    parser.add_argument("--height", type=int, default=HEIGHT, help="lines per grid")
    args = parser.parse_args()

    # Collect layouts
    layouts = dict(LAYOUTS)
    rng = np.random.default_rng(11)
    for index in range(args.random_layouts):
        layouts[f"random{index}"] = random_layout(rng)

    print(f"Sweeping {len(layouts)} layouts at {len(PITCHES)} pitches, {WIDTH} x {args.height} pixels per grid")
    start = time.time()
    results = sweep(layouts, PITCHES, args.height)

    # Print worst error against depth
    print()
    print("Worst |d - exact| in samples against depth (one sample length is"
          f" {SAMPLE_LENGTH_MM:.2f} mm)")
    header = "  depth (sample lengths)   depth (mm)  " + "".join(f"  DX {p / 64:5.3f}" for p in PITCHES)
    print(header)
    for low, high in zip(BANDS[:-1], BANDS[1:]):
        row = f"  {low:6.0f} to {high:4.0f}        {low * SAMPLE_LENGTH_MM:5.1f} to {high * SAMPLE_LENGTH_MM:5.1f}  "
        for pitch in PITCHES:
            depths, errors = results[pitch]
            band = errors[(depths >= low) & (depths < high)]
            row += f"  {band.max(initial=0):8.4f}"
        print(row)

    # Find the excluded depth of each pitch
    print()
    print(f"Excluded depth (every deeper line within 1/32 = {LIMIT:.5f} sample)")
    worst_depth = 0.0
    for pitch in PITCHES:
        depths, errors = results[pitch]
        depth = excluded_depth(depths, errors)
        beyond = errors[depths >= depth].max(initial=0)
        worst_depth = max(worst_depth, depth)
        print(f"  DX {pitch / 64:5.3f}: {depth:6.3f} sample lengths = {depth * SAMPLE_LENGTH_MM:5.2f} mm,"
              f" worst beyond it {beyond:.4f} sample")

    print()
    print(f"Sweep took {time.time() - start:.1f} s")
    if worst_depth > EXCLUDED_DEPTH_BOUND:
        print(f"FAIL: excluded depth {worst_depth:.3f} exceeds the bound of {EXCLUDED_DEPTH_BOUND} sample lengths")
        return 1
    print(f"PASS: excluded depth {worst_depth:.3f} within the bound of {EXCLUDED_DEPTH_BOUND} sample lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
