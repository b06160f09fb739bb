# Pixel bank interleave

import numpy as np

BANKS = 12
REGION_WIDTH = 256
REGION_HEIGHT = 192


def bank_word(px, py):
    return 32 * (py >> 2) + (px >> 3)


def bank_of(px, py):
    return 3 * (py % 4) + bank_word(px, py) % 3


def address_of(px, py):
    return bank_word(px, py) // 3


def clamp_axis(center, last):
    # Force the base to last - 1 when the floor reaches the last pixel, so the 2 x 2 fetch stays in the region.
    floor = center >> 8
    base = np.where(center < 0, 0, np.where(floor >= last, last - 1, floor))
    return base


def fetch_base(x_c, y_c):
    """Fetch base (x0, y0) from centers in 1/256 pixel units."""
    x0 = clamp_axis(np.asarray(x_c, dtype=np.int64), REGION_WIDTH - 1)
    y0 = clamp_axis(np.asarray(y_c, dtype=np.int64), REGION_HEIGHT - 1)
    return x0, y0


def fetch_slots(x0, y0):
    """Banks and addresses of the four fetch slots, last axis in slot order.

    Slots 1 and 3 repeat the bank and address of slots 0 and 2 when the fetch
    does not straddle a word, so a slot list can be scattered without a mask.
    """
    x0 = np.asarray(x0, dtype=np.int64)
    y0 = np.asarray(y0, dtype=np.int64)
    x1 = x0 + 1
    y1 = y0 + 1
    points = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
    banks = np.stack([bank_of(px, py) for px, py in points], axis=-1)
    addresses = np.stack([address_of(px, py) for px, py in points], axis=-1)
    return banks, addresses


def double_read_bases(bank_function=bank_of):
    """Return the fetch bases whose 2 x 2 fetch needs two words of one bank."""
    y0, x0 = np.mgrid[0:REGION_HEIGHT - 1, 0:REGION_WIDTH - 1]
    x0 = x0.ravel()
    y0 = y0.ravel()
    points = [(x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1)]
    banks = [bank_function(px, py) for px, py in points]
    words = [32 * py + (px >> 3) for px, py in points]
    bad = np.zeros(x0.shape, dtype=bool)
    for a in range(4):
        for b in range(a + 1, 4):
            bad |= (banks[a] == banks[b]) & (words[a] != words[b])
    return list(zip(x0[bad].tolist(), y0[bad].tolist()))
