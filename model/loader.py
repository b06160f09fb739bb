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


def tile_words(image):
    return [(high << 8) | low for low, high in tiles(image)]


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
    levels = [rng.randrange(256) for _ in range(TILES)]
    return [[levels[16 * (py >> 4) + (px >> 4)] ^ (rng.randrange(4) if rng.random() < 0.1 else 0)
             for px in range(WIDTH)] for py in range(HEIGHT)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_vectors(directory, seed, regions):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    for region in range(regions):
        image = test_image(region % 4, rng)
        write_hex(os.path.join(directory, f"region{region}_beats.hex"), beats(image), 16)
        flat = [word for bank in bank_words(image) for word in bank]
        write_hex(os.path.join(directory, f"region{region}_banks.hex"), flat, 16)
        write_hex(os.path.join(directory, f"region{region}_tiles.hex"), tile_words(image), 4)
        print(f"loader model: region {region} written (image kind {region % 4})", flush=True)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "vectors"))
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--regions", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.command == "check":
        self_check()
    else:
        write_vectors(arguments.out, arguments.seed, arguments.regions)


if __name__ == "__main__":
    main()
