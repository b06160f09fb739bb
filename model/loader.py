"""Region loader model."""

import argparse
import os
import random

WIDTH = 256
HEIGHT = 192
BANKS = 12
WORDS = 512
BEATS = WIDTH * HEIGHT // 8
TILES = (WIDTH // 16) * (HEIGHT // 16)
IMAGE_KINDS = 5


def bank_location(px, py):
    k = 32 * (py >> 2) + (px >> 3)
    bank = 3 * (py % 4) + k % 3
    return bank, k // 3


def beats(image):
    words = []
    for py in range(HEIGHT):
        for column in range(WIDTH // 8):
            word = 0
            for pixel in range(8):
                word |= image[py][8 * column + pixel] << (8 * pixel)
            words.append(word)
    return words


def bank_words(image):
    banks = [[0] * WORDS for _ in range(BANKS)]
    for py in range(HEIGHT):
        for px in range(WIDTH):
            bank, addr = bank_location(px, py)
            banks[bank][addr] |= image[py][px] << (8 * (px % 8))
    return banks


def tiles(image):
    result = []
    for tile in range(TILES):
        top = 16 * (tile // 16)
        left = 16 * (tile % 16)
        pixels = [image[py][px] for py in range(top, top + 16) for px in range(left, left + 16)]
        result.append((min(pixels), max(pixels)))
    return result


# Substitute the records of flat tiles
# The noise floor of tile row r is the least maximum less minimum among the tiles of rows 0 to r, and a tile's limit
# is twice its row's floor plus FLAT_MARGIN. A tile whose maximum less minimum is below its limit is flat, and its
# record is that of the tile of widest range in its 3 x 3 neighbourhood within the region. Among equal ranges the
# leftmost column wins, and in it the upper tile. Where the widest tile's range is below the flat tile's limit as
# well, a flat tile outside column 0 takes the record of the tile on its left instead, so that a one-colour area
# wider than a neighbourhood takes the record found at its left edge.
FLAT_MARGIN = 8
TILE_COLUMNS = WIDTH // 16
TILE_ROWS = HEIGHT // 16


def noise_floors(tiles):
    floors = []
    for row in range(TILE_ROWS):
        least = min(high - low for low, high in tiles[TILE_COLUMNS * row:TILE_COLUMNS * (row + 1)])
        floors.append(least if not floors else min(floors[-1], least))
    return floors


def flat_limits(tiles):
    return [2 * floor + FLAT_MARGIN for floor in noise_floors(tiles) for _ in range(TILE_COLUMNS)]


def flat_tiles(tiles):
    return [high - low < limit for (low, high), limit in zip(tiles, flat_limits(tiles))]


def neighbourhood(tile):
    row, column = divmod(tile, TILE_COLUMNS)
    return [TILE_COLUMNS * r + c for c in range(column - 1, column + 2) for r in range(row - 1, row + 2)
            if 0 <= r < TILE_ROWS and 0 <= c < TILE_COLUMNS]


def widest_neighbour(tiles, tile):
    widest = None
    for other in neighbourhood(tile):
        low, high = tiles[other]
        if widest is None or high - low > tiles[widest][1] - tiles[widest][0]:
            widest = other
    return widest


def tile_records(tiles):
    limits = flat_limits(tiles)
    records = []
    for tile, (low, high) in enumerate(tiles):
        widest = widest_neighbour(tiles, tile)
        widest_low, widest_high = tiles[widest]
        if high - low >= limits[tile]:
            records.append(tiles[tile])
        elif widest_high - widest_low < limits[tile] and tile % TILE_COLUMNS != 0:
            records.append(records[-1])
        else:
            records.append(tiles[widest])
    return records


def tile_words(image):
    return [(high << 8) | low for low, high in tile_records(tiles(image))]


def test_image(kind, rng):
    if kind == 0:
        return [[rng.randrange(256) for _ in range(WIDTH)] for _ in range(HEIGHT)]
    if kind == 1:
        return [[min(255, max(0, (px + py) // 2 + rng.randrange(-20, 21))) for px in range(WIDTH)]
                for py in range(HEIGHT)]
    if kind == 2:
        image = [[128] * WIDTH for _ in range(HEIGHT)]
        for _ in range(64):
            image[rng.randrange(HEIGHT)][rng.randrange(WIDTH)] = rng.choice((0, 255))
        return image
    if kind == 4:
        # Floor 20 in tile rows 0 to 5 and 2 from row 6 on. The widest tiles beside tile (5, 4) lie in row 6 with a
        # range of 30, below row 5's limit of 48 and above row 6's of 12.
        ranges = {(6, 3): 30, (6, 4): 30, (6, 5): 30, (6, 12): 2}
        return [[100 + (px + py) % 2 * ranges.get((py >> 4, px >> 4), 20 if py < 96 else 60) for px in range(WIDTH)]
                for py in range(HEIGHT)]
    levels = [rng.randrange(256) for _ in range(TILES)]
    return [[levels[16 * (py >> 4) + (px >> 4)] ^ (rng.randrange(4) if rng.random() < 0.1 else 0)
             for px in range(WIDTH)] for py in range(HEIGHT)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def frame(stream):
    """Frame a stream of (word, tlast, reset) beats as the loader does.

    Gives the first beat of each complete region, and for every beat whether it completes a
    region and whether it raises STATUS.LAST. A reset before a beat makes it beat 0.
    """
    starts = []
    marks = []
    count = 0
    skipping = False
    for index, (_, tlast, reset) in enumerate(stream):
        if reset:
            count = 0
            skipping = False
        complete = False
        last = False
        if skipping:
            skipping = not tlast
        elif tlast or count == BEATS - 1:
            complete = tlast and count == BEATS - 1
            last = not complete
            skipping = not tlast
            if complete:
                starts.append(index - count)
            count = 0
        else:
            count += 1
        marks.append((complete, last))
    return starts, marks


def framed_stream(images, rng):
    # Precede the regions with streams that break the framing in each way
    stream = []
    for region, image in enumerate(images):
        words = beats(image)
        kind = region % 4
        if kind == 1:
            # Run past beat 6143 without tlast, then 20 more beats up to a tlast
            stream += [(rng.getrandbits(64), index == BEATS + 19, False) for index in range(BEATS + 20)]
        elif kind == 2:
            # Cut a region off with tlast on beat 99, then cut the region itself by a core reset
            # before its beat 3000, so its own tlast comes early
            stream += [(rng.getrandbits(64), index == 99, False) for index in range(100)]
            stream += [(word, index == BEATS - 1, index == 3000) for index, word in enumerate(words)]
        elif kind == 3:
            # Give tlast on a single beat
            stream.append((rng.getrandbits(64), True, False))
        stream += [(word, index == BEATS - 1, False) for index, word in enumerate(words)]
    return stream


def write_vectors(directory, seed, regions):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    images = []
    for region in range(regions):
        image = test_image(region % IMAGE_KINDS, rng)
        images.append(image)
        write_hex(os.path.join(directory, f"region{region}_beats.hex"), beats(image), 16)
        flat = [word for bank in bank_words(image) for word in bank]
        write_hex(os.path.join(directory, f"region{region}_banks.hex"), flat, 16)
        write_hex(os.path.join(directory, f"region{region}_tiles.hex"), tile_words(image), 4)
        print(f"loader model: region {region} written (image kind {region % IMAGE_KINDS})", flush=True)

    # Write the framed stream with flags in bits 67:64: reset before the beat, LAST, complete, tlast
    stream = framed_stream(images, rng)
    starts, marks = frame(stream)
    if len(starts) != regions:
        raise AssertionError(f"{len(starts)} complete regions in the stream, expected {regions}")
    for region, start in enumerate(starts):
        if [word for word, _, _ in stream[start:start + BEATS]] != beats(images[region]):
            raise AssertionError(f"region {region} is not framed at its own beats")
    words = []
    for (word, tlast, reset), (complete, last) in zip(stream, marks):
        flags = (int(reset) << 3) | (int(last) << 2) | (int(complete) << 1) | int(tlast)
        words.append((flags << 64) | word)
    write_hex(os.path.join(directory, "stream.hex"), words, 17)
    print(f"loader model: stream of {len(stream)} beats written, {len(starts)} complete regions, "
          f"{sum(last for _, last in marks)} LAST events", flush=True)


def self_check():
    rng = random.Random(1)
    image = test_image(0, rng)
    banks = bank_words(image)
    seen = set()
    for py in range(HEIGHT):
        for px in range(WIDTH):
            bank, addr = bank_location(px, py)
            assert 0 <= addr < WORDS
            seen.add((bank, addr, px % 8))
            assert (banks[bank][addr] >> (8 * (px % 8))) & 0xFF == image[py][px]
    assert len(seen) == BANKS * WORDS * 8
    for py in range(HEIGHT - 1):
        for px in range(WIDTH - 1):
            fetch = {bank_location(x, y) for x in (px, px + 1) for y in (py, py + 1)}
            assert len({bank for bank, _ in fetch}) == len(fetch)
    print("loader model: interleave covers every bank word once, 2x2 fetches hit distinct banks",
          flush=True)

    # Check the framing rules on short cases
    region = [(0, index == BEATS - 1, False) for index in range(BEATS)]
    assert frame(region) == ([0], [(False, False)] * (BEATS - 1) + [(True, False)])
    early = [(0, True, False)] + region
    starts, marks = frame(early)
    assert starts == [1] and marks[0] == (False, True)
    overrun = [(0, False, False)] * (BEATS + 2) + [(0, True, False)] + region
    starts, marks = frame(overrun)
    assert starts == [BEATS + 3] and sum(last for _, last in marks) == 1 and marks[BEATS - 1] == (False, True)
    cut = region[:10] + [(0, False, True)] + region[1:]
    starts, marks = frame(cut)
    assert starts == [10] and not any(last for _, last in marks)
    print("loader model: framing by tlast drops early, late and cut-off regions", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "vectors"))
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--regions", type=int, default=IMAGE_KINDS)
    arguments = parser.parse_args()
    if arguments.command == "check":
        self_check()
    else:
        write_vectors(arguments.out, arguments.seed, arguments.regions)


if __name__ == "__main__":
    main()
