"""Register set."""

from dataclasses import dataclass, field

import numpy as np

CHANNELS = 8
PARTITIONS = 4
SAMPLES = 2048
WORDS = 512
TAPS = 32

# APB addresses
CTRL = 0x008
GEOM_COMMIT = 0x020
CMP_SHIFT = 0x024
REPLICA_BANK = 0x028
IMG_WIDTH = 0x030
IMG_HEIGHT = 0x034
GRID_X0 = 0x038
GRID_Z0 = 0x03C
GRID_DX = 0x040
GRID_DZ = 0x044
TX_POS = 0x048
RX_POS = 0x050
CH_OFFSET = 0x070
REPLICA = 0x400

CTRL_ENABLE = 1
CTRL_REPLICA_READY = 2


def default_replica():
    return np.zeros((2 * TAPS, 4), dtype=np.int64)


@dataclass
class Config:
    """Register values of one shot.

    Positions and grid values are raw register fields: TX_POS, RX_POS and
    GRID_X0/Z0 in Q9.6, GRID_DX/DZ in unsigned Q6.6, CH_OFFSET in Q11.8.
    replica holds 64 words as rows {fund_i, fund_q, harm_i, harm_q}.
    """

    tx_pos: int = 0
    rx_pos: tuple = (0,) * CHANNELS
    ch_offset: tuple = (0,) * CHANNELS
    grid_x0: int = 0
    grid_z0: int = 0
    grid_dx: int = 0
    grid_dz: int = 0
    img_width: int = 512
    img_height: int = 1024
    cmp_shift: int = 0
    replica_bank: int = 0
    replica: np.ndarray = field(default_factory=default_replica)

    def validate(self):
        signed_fields = [("TX_POS", self.tx_pos, 16), ("GRID_X0", self.grid_x0, 16),
                         ("GRID_Z0", self.grid_z0, 16)]
        signed_fields += [(f"RX_POS[{c}]", v, 16) for c, v in enumerate(self.rx_pos)]
        signed_fields += [(f"CH_OFFSET[{c}]", v, 20) for c, v in enumerate(self.ch_offset)]
        for name, value, bits in signed_fields:
            if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
                raise ValueError(f"{name} = {value} outside {bits} bits")
        ranges = [("GRID_DX", self.grid_dx, 0, 4095), ("GRID_DZ", self.grid_dz, 0, 4095),
                  ("IMG_WIDTH", self.img_width, 32, 512), ("IMG_HEIGHT", self.img_height, 1, 1024),
                  ("CMP_SHIFT", self.cmp_shift, 0, 31), ("REPLICA_BANK", self.replica_bank, 0, 1)]
        for name, value, low, high in ranges:
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} outside {low} to {high}")
        if len(self.rx_pos) != CHANNELS or len(self.ch_offset) != CHANNELS:
            raise ValueError("RX_POS and CH_OFFSET need 8 entries")
        replica = np.asarray(self.replica)
        if replica.shape != (2 * TAPS, 4) or replica.min() < -32768 or replica.max() > 32767:
            raise ValueError("replica must be 64 words of four 16-bit fields")

    def replica_taps(self):
        start = TAPS * self.replica_bank
        return np.asarray(self.replica, dtype=np.int64)[start:start + TAPS]

    def apb_writes(self):
        """Return the (address, data) writes that load this set and arm the block."""
        self.validate()

        def word(value):
            return value & 0xFFFFFFFF

        writes = [(CMP_SHIFT, self.cmp_shift), (REPLICA_BANK, self.replica_bank),
                  (IMG_WIDTH, self.img_width), (IMG_HEIGHT, self.img_height),
                  (GRID_X0, word(self.grid_x0)), (GRID_Z0, word(self.grid_z0)),
                  (GRID_DX, self.grid_dx), (GRID_DZ, self.grid_dz),
                  (TX_POS, word(self.tx_pos))]
        writes += [(RX_POS + 4 * c, word(v)) for c, v in enumerate(self.rx_pos)]
        writes += [(CH_OFFSET + 4 * c, word(v)) for c, v in enumerate(self.ch_offset)]

        # Write each replica word as two 32-bit halves
        for index, (fund_i, fund_q, harm_i, harm_q) in enumerate(np.asarray(self.replica)):
            low = (int(fund_q) & 0xFFFF) << 16 | (int(fund_i) & 0xFFFF)
            high = (int(harm_q) & 0xFFFF) << 16 | (int(harm_i) & 0xFFFF)
            writes.append((REPLICA + 8 * index, low))
            writes.append((REPLICA + 8 * index + 4, high))

        writes.append((GEOM_COMMIT, 1))
        writes.append((CTRL, CTRL_ENABLE | CTRL_REPLICA_READY))
        return writes
