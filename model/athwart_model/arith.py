"""Fixed-point helpers."""

import numpy as np


def as_int(value):
    return np.asarray(value, dtype=np.int64)


def round_half_up(value, shift):
    value = as_int(value)

    # Skip the rounding term at shift 0, where 2^(s-1) does not exist
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(as_int(value), -limit, limit - 1)


def isqrt(value):
    value = as_int(value)
    if value.size and (value.min() < 0 or value.max() >= 1 << 62):
        raise ValueError("isqrt operand outside 0 to 2^62")

    # Build the root one bit at a time from the top
    top = (int(value.max(initial=0)).bit_length() + 1) // 2
    root = np.zeros_like(value)
    for bit in range(top, -1, -1):
        trial = root | (1 << bit)
        root = np.where(trial * trial <= value, trial, root)
    return root


def check_width(value, bits, name, signed=True):
    value = as_int(value)
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if value.size and (value.min() < low or value.max() > high):
        raise OverflowError(f"{name} outside {bits} bits: {value.min()} to {value.max()}")
    return value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def pack_fields(values, bits):
    word = 0
    for position, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * position)
    return word
