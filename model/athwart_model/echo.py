"""Echo simulation."""

from dataclasses import dataclass

import numpy as np

from .config import CHANNELS, SAMPLES, TAPS
from .frontend import filter_decimate, FUND_COS, FUND_SIN, HARM_COS, HARM_SIN

SAMPLE_RATE = 40e6
BASEBAND_RATE = 10e6
SOUND_SPEED = 5900.0
SAMPLE_LENGTH_MM = SOUND_SPEED / BASEBAND_RATE * 1e3

CHIRP_START = 3e6
CHIRP_STOP = 7e6
CHIRP_LENGTH = 3e-6


@dataclass
class Reflector:
    """Point reflector at (x, z) in sample lengths; amplitude in input counts."""

    x: float
    z: float
    amplitude: float
    harmonic: float = 0.4


def chirp_phase(time, falling=False):
    start, stop = (CHIRP_STOP, CHIRP_START) if falling else (CHIRP_START, CHIRP_STOP)
    rate = (stop - start) / CHIRP_LENGTH
    return 2 * np.pi * (start * time + 0.5 * rate * time * time)


def chirp(time, fundamental=1.0, harmonic=0.0, falling=False):
    """Return the Hann-windowed chirp and its second harmonic at time (seconds)."""
    inside = (time >= 0) & (time < CHIRP_LENGTH)
    window = np.where(inside, np.sin(np.pi * time / CHIRP_LENGTH) ** 2, 0.0)
    phase = chirp_phase(time, falling)
    return window * (fundamental * np.cos(phase) + harmonic * np.cos(2 * phase))


def baseband(signal):
    """Return the front end's filter output for a real-valued record, unrounded, shape (512, 4)."""
    n = np.arange(SAMPLES)
    streams = np.stack([signal * FUND_COS[n % 8], -signal * FUND_SIN[n % 8],
                        signal * HARM_COS[n % 4], -signal * HARM_SIN[n % 4]])
    return filter_decimate(streams.astype(np.float64)).T / 512.0


def replica_taps(falling=False):
    """Return 32 replica words: the baseband chirp of each band, scaled to 16 bits."""
    time = np.arange(SAMPLES) / SAMPLE_RATE
    fund = baseband(chirp(time, 1.0, 0.0, falling))[:TAPS, 0:2]
    harm = baseband(chirp(time, 0.0, 1.0, falling))[:TAPS, 2:4]
    taps = []
    for band in (fund, harm):
        taps.append(np.round(band * 32767 / np.abs(band).max()))
    return np.concatenate(taps, axis=1).astype(np.int64)


def simulate_samples(config, reflectors, rng, noise=6.0, feedthrough=0.0):
    """Return (2048, 8) 12-bit samples of the reflectors' echoes on every channel.

    Every echo of channel c, the transmit feed-through included, arrives
    CH_OFFSET[c] later than the geometry gives, so CH_OFFSET cancels it.
    """
    time = np.arange(SAMPLES) / SAMPLE_RATE
    transmit = config.tx_pos / 64
    gain = rng.uniform(0.8, 1.2, CHANNELS)
    samples = np.zeros((SAMPLES, CHANNELS))
    for c in range(CHANNELS):
        receive = config.rx_pos[c] / 64
        offset = config.ch_offset[c] / 256
        signal = feedthrough * chirp(time - offset / BASEBAND_RATE, 1.0, 0.3)
        for reflector in reflectors:
            path = np.hypot(reflector.x - transmit, reflector.z) + np.hypot(reflector.x - receive, reflector.z)
            delay = (path + offset) / BASEBAND_RATE
            signal += reflector.amplitude * chirp(time - delay, 1.0, reflector.harmonic)
        samples[:, c] = gain[c] * signal + rng.normal(0.0, noise, SAMPLES)
    return np.clip(np.round(samples), -2048, 2047).astype(np.int64)
