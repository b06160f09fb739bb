"""Timing pattern edge finder model."""

import argparse
import math
import os
import random

ROW_BASE = 0
COLUMN_BASE = 128
FRACTION_BITS = 6
POSITION_MAX = (1 << 13) - 1


def dark(value, threshold):
    return value < threshold * 128


def clamp_position(scaled):
    position = scaled >> FRACTION_BITS
    return min(max(position, 0), POSITION_MAX)


def crossing(first, second):
    """Quotient t in 64ths and the 8.5 position between two samples."""
    value0, threshold0, x0, y0 = first
    value1, threshold1, x1, y1 = second
    level = (threshold0 + threshold1) * 4
    coarse0 = value0 >> 4
    coarse1 = value1 >> 4
    if dark(value0, threshold0):
        numerator = level - coarse0
        denominator = coarse1 - coarse0
    else:
        numerator = coarse0 - level
        denominator = coarse0 - coarse1
    if numerator <= 0 or denominator <= 0:
        t = 0
    elif numerator >= denominator:
        t = (1 << FRACTION_BITS) - 1
    else:
        t = (numerator << FRACTION_BITS) // denominator
    x0 >>= 3
    y0 >>= 3
    x = clamp_position((x0 << FRACTION_BITS) + t * ((x1 >> 3) - x0))
    y = clamp_position((y0 << FRACTION_BITS) + t * ((y1 >> 3) - y0))
    return t, x, y


def edge_word(axis, boundary, x, y):
    return (axis << 31) | (boundary << 26) | (y << 13) | x


def pattern_edges(samples, axis, modules):
    """Edge words of one pattern, samples k = 0 .. 4 * modules - 1 in order."""
    words = []
    last_boundary = 0
    for k in range(len(samples) - 1):
        first = samples[k]
        second = samples[k + 1]
        if dark(first[0], first[1]) == dark(second[0], second[1]):
            continue
        boundary = (k + 3) >> 2
        if boundary <= last_boundary or boundary > modules - 1:
            continue
        last_boundary = boundary
        _, x, y = crossing(first, second)
        words.append(edge_word(axis, boundary, x, y))
    return words


def find_edges(samples_by_axis, cols, rows):
    """Edge words in list order: row edges from address 0, column edges from 128."""
    row_words = pattern_edges(samples_by_axis.get(0, []), 0, cols)
    column_words = pattern_edges(samples_by_axis.get(1, []), 1, rows)
    return row_words + column_words


def edge_list(samples_by_axis, cols, rows):
    row_words = pattern_edges(samples_by_axis.get(0, []), 0, cols)
    column_words = pattern_edges(samples_by_axis.get(1, []), 1, rows)
    memory = {ROW_BASE + index: word for index, word in enumerate(row_words)}
    memory.update({COLUMN_BASE + index: word for index, word in enumerate(column_words)})
    return memory, len(row_words), len(column_words)


def to_fixed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(int(math.floor(value * 256)), low), high)


def synthetic_pattern(rng, axis, cols, rows, style):
    """Samples of one timing pattern as (value, threshold, x, y)."""
    modules = cols if axis == 0 else rows
    pitch = rng.uniform(2.5, 30.0)
    angle = rng.uniform(-math.pi, math.pi)
    keystone = rng.uniform(-0.004, 0.004)
    origin_x = rng.uniform(-40, 120)
    origin_y = rng.uniform(-40, 120)
    blur = rng.uniform(0.05, 0.4)
    offset = rng.uniform(-0.2, 0.2)
    dark_level = rng.uniform(0, 90)
    light_level = rng.uniform(150, 255)
    samples = []
    for k in range(4 * modules):
        along = (2 * k + 1) / 8
        if axis == 0:
            u, v = along, 0.5
        else:
            u, v = cols - 0.5, along
        scale = 1.0 / (1.0 + keystone * (u + v) * pitch)
        px = origin_x + pitch * scale * (u * math.cos(angle) - v * math.sin(angle))
        py = origin_y + pitch * scale * (u * math.sin(angle) + v * math.cos(angle))
        if style == "far":
            px = px * rng.choice((1, 8)) - rng.choice((0, 600))
            py = py * rng.choice((1, 8)) - rng.choice((0, 600))
        module = min(max(math.floor(along + offset), 0), modules - 1)
        if axis == 0:
            is_dark = module % 2 == 0
        else:
            is_dark = (modules - 1 - module) % 2 == 0
        inside = (along + offset) - math.floor(along + offset)
        softness = min(1.0, min(inside, 1.0 - inside) / blur) if blur > 0 else 1.0
        base = dark_level if is_dark else light_level
        middle = (dark_level + light_level) / 2
        level = middle + (base - middle) * softness + rng.gauss(0, 8)
        threshold = int(min(max((dark_level + light_level) + rng.gauss(0, 20), 0), 510))
        if style == "noise":
            level = rng.uniform(0, 255)
            threshold = rng.choice((0, 510, rng.randrange(511), 255, 256))
        elif style == "dense":
            level = 40 if (k % 2 == 0) == (rng.random() < 0.8) else 220
            threshold = rng.choice((255, 256, 250, 260))
        elif style == "flat":
            level = 128
            threshold = rng.choice((255, 257))
        value = min(max(int(level * 256), 0), 65535)
        if style == "extreme":
            value = rng.choice((0, 65535, 32767, 32768, 65280))
            threshold = rng.choice((0, 510, 255, 256))
        samples.append((value, threshold, to_fixed(px, 20), to_fixed(py, 20)))
    return samples


def tight_pattern(rng, axis, cols, rows):
    """Edges on adjacent boundaries in back-to-back samples, k = 4b and 4b + 1."""
    modules = cols if axis == 0 else rows
    samples = []
    state = True
    flips = set()
    for boundary in range(1, modules - 1, 2):
        flips.add(4 * boundary)
        flips.add(4 * boundary + 1)
    for k in range(4 * modules):
        value = 30 * 256 if state else 230 * 256
        samples.append((value + rng.randrange(256), 256, to_fixed(rng.uniform(-20, 280), 20),
                        to_fixed(rng.uniform(-20, 210), 20)))
        if k in flips:
            state = not state
    return samples


def sample_record(gap, last, axis, index, threshold, value, x, y):
    record = gap & 0xFF
    record = (record << 1) | last
    record = (record << 1) | axis
    record = (record << 8) | index
    record = (record << 9) | threshold
    record = (record << 16) | value
    record = (record << 20) | (x & 0xFFFFF)
    record = (record << 20) | (y & 0xFFFFF)
    return record


def write_vectors(directory, seed, rounds, lanes):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    styles = ["real", "real", "tight", "dense", "noise", "extreme", "flat", "far"]
    lane_records = [[] for _ in range(lanes)]
    round_lines = []
    expect_lines = []
    for round_number in range(rounds):
        cols = rng.choice((8, 9, 16, 21, 31, 32, rng.randrange(8, 33)))
        rows = rng.choice((8, 10, 17, 24, 32, rng.randrange(8, 33)))
        style = styles[round_number % len(styles)]
        samples_by_axis = {}
        for axis in (0, 1):
            if style == "tight":
                samples_by_axis[axis] = tight_pattern(rng, axis, cols, rows)
            else:
                samples_by_axis[axis] = synthetic_pattern(rng, axis, cols, rows, style)
        burst = round_number % 3 == 0
        for axis in (0, 1):
            lane = axis if lanes > 1 else 0
            samples = samples_by_axis[axis]
            for index, (value, threshold, x, y) in enumerate(samples):
                gap = 0 if burst or rng.random() < 0.7 else rng.randrange(1, 6)
                last = 1 if index == len(samples) - 1 else 0
                lane_records[lane].append((round_number, sample_record(
                    gap, last, axis, index, threshold, value, x, y)))
        memory, row_count, column_count = edge_list(samples_by_axis, cols, rows)
        round_lines.append((cols << 24) | (rows << 16) | (row_count << 8) | column_count)
        for address, word in sorted(memory.items()):
            expect_lines.append((round_number << 40) | (address << 32) | word)
        print(f"edge model: round {round_number} style {style} grid {cols}x{rows} "
              f"edges {row_count}+{column_count}", flush=True)
    with open(os.path.join(directory, "rounds.hex"), "w") as handle:
        for line in round_lines:
            handle.write(f"{line:08x}\n")
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        for line in expect_lines:
            handle.write(f"{line:012x}\n")
    for lane in range(lanes):
        with open(os.path.join(directory, f"lane{lane}.hex"), "w") as handle:
            for round_number, record in lane_records[lane]:
                handle.write(f"{(round_number << 88) | record:024x}\n")
    with open(os.path.join(directory, "sizes.txt"), "w") as handle:
        handle.write(f"{rounds} {len(expect_lines)} "
                     + " ".join(str(len(records)) for records in lane_records) + "\n")


def self_check():
    t, x, _ = crossing((50 * 256, 200, 0, 0), (150 * 256, 200, 256 * 10, 0))
    assert t == 32 and x == 5 * 32, (t, x)
    t, x, _ = crossing((150 * 256, 200, 256 * 10, 0), (50 * 256, 200, 0, 0))
    assert t == 32 and x == 5 * 32, (t, x)
    t, x, _ = crossing((90 * 256, 200, 0, 0), (110 * 256, 200, 256 * 4, 0))
    assert t == 32 and x == 2 * 32, (t, x)
    assert crossing((200, 0, -256, 0), (200, 1, 256, 0))[0] == 0
    assert crossing((50 * 256, 200, 0, 0), (99 * 256, 200, 256, 0))[0] == 63
    assert clamp_position(-1) == 0 and clamp_position(300 << 11) == POSITION_MAX
    samples = [(40 * 256 if (k // 4) % 2 == 0 else 220 * 256, 260, 256 * k, 0) for k in range(32)]
    words = pattern_edges(samples, 0, 8)
    assert [(word >> 26) & 31 for word in words] == [1, 2, 3, 4, 5, 6, 7], words
    print("edge model: self check passed", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "vectors"))
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.command == "check":
        self_check()
    else:
        write_vectors(arguments.out, arguments.seed, arguments.rounds, arguments.lanes)


if __name__ == "__main__":
    main()
