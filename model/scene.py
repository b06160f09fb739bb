# Synthetic symbol regions

import math
import random

import numpy as np

REGION_WIDTH = 256
REGION_HEIGHT = 192

DARK = 40
LIGHT = 210
GLARE = 252
SUPERSAMPLE = 4


def symbol_bits(cols, rows, seed):
    generator = random.Random(seed)
    bits = [[generator.getrandbits(1) for _ in range(cols)] for _ in range(rows)]

    # Mark the timing column on the right, then the solid left column and bottom row
    for row in range(rows):
        bits[row][cols - 1] = int((rows - 1 - row) % 2 == 0)
        bits[row][0] = 1
    for col in range(cols):
        bits[rows - 1][col] = 1

    # Mark the timing row last, so it wins the top-right module on odd sizes
    for col in range(cols):
        bits[0][col] = int(col % 2 == 0)
    return bits


def placed_corners(cols, rows, pitch, angle, keystone=0.0, center=(127.5, 95.5)):
    half_width = cols * pitch / 2.0
    half_height = rows * pitch / 2.0
    top = 1.0 - keystone / 2.0
    bottom = 1.0 + keystone / 2.0
    local = [(-half_width * top, -half_height), (half_width * top, -half_height),
             (half_width * bottom, half_height), (-half_width * bottom, half_height)]

    # Rotate clockwise on the image (y down) and move to the center
    cosine = math.cos(math.radians(angle))
    sine = math.sin(math.radians(angle))
    return [(center[0] + x * cosine - y * sine, center[1] + x * sine + y * cosine) for x, y in local]


def homography(cols, rows, corners):
    grid = [(0.0, 0.0), (float(cols), 0.0), (float(cols), float(rows)), (0.0, float(rows))]
    matrix = []
    right = []
    for (u, v), (x, y) in zip(grid, corners):
        matrix.append([u, v, 1.0, 0.0, 0.0, 0.0, -u * x, -v * x])
        matrix.append([0.0, 0.0, 0.0, u, v, 1.0, -u * y, -v * y])
        right += [x, y]
    solution = np.linalg.solve(np.array(matrix), np.array(right))
    return np.append(solution, 1.0).reshape(3, 3)


def apply(matrix, u, v):
    x, y, w = matrix @ np.array([u, v, 1.0])
    return x / w, y / w


def fixed_q10_8(value):
    word = int(round(value * 256.0))
    if not -(1 << 17) <= word < (1 << 17):
        raise ValueError(f"corner coordinate {value} does not fit 18 bits")
    return word & ((1 << 18) - 1)


def corner_word_of(corners):
    word = 0
    for index, (x, y) in enumerate(corners):
        word |= fixed_q10_8(x) << (36 * index)
        word |= fixed_q10_8(y) << (36 * index + 18)
    return word


def gaussian_blur(image, sigma):
    if sigma <= 0:
        return image
    radius = int(math.ceil(3.0 * sigma))
    offsets = np.arange(-radius, radius + 1)
    kernel = np.exp(-0.5 * (offsets / sigma) ** 2)
    kernel /= kernel.sum()

    # Blur rows then columns, repeating the border pixels
    padded = np.pad(image, ((0, 0), (radius, radius)), mode="edge")
    image = sum(kernel[k] * padded[:, k:k + image.shape[1]] for k in range(len(kernel)))
    padded = np.pad(image, ((radius, radius), (0, 0)), mode="edge")
    return sum(kernel[k] * padded[k:k + image.shape[0], :] for k in range(len(kernel)))


def render(bits, matrix, seed, blur=0.7, noise=3.0, glare=(), quiet=LIGHT, noise_limit=None, shade=(), dark=DARK,
           light=LIGHT, uniform=0, marks=()):
    rows = len(bits)
    cols = len(bits[0])
    inverse = np.linalg.inv(matrix)

    # Sample every pixel on a 4 x 4 grid of points inside it
    steps = (np.arange(SUPERSAMPLE) + 0.5) / SUPERSAMPLE - 0.5
    ys, xs = np.meshgrid(np.arange(REGION_HEIGHT, dtype=float), np.arange(REGION_WIDTH, dtype=float), indexing="ij")
    total = np.zeros((REGION_HEIGHT, REGION_WIDTH))
    levels = np.where(np.array(bits, dtype=bool), dark, light).astype(float)
    for dy in steps:
        for dx in steps:
            x = xs + dx
            y = ys + dy
            w = inverse[2, 0] * x + inverse[2, 1] * y + inverse[2, 2]
            u = (inverse[0, 0] * x + inverse[0, 1] * y + inverse[0, 2]) / w
            v = (inverse[1, 0] * x + inverse[1, 1] * y + inverse[1, 2]) / w
            inside = (w > 0) & (u >= 0) & (u < cols) & (v >= 0) & (v < rows)
            col = np.clip(np.floor(u), 0, cols - 1).astype(int)
            row = np.clip(np.floor(v), 0, rows - 1).astype(int)
            value = np.where(inside, levels[row, col], float(quiet))

            # Wash out the glare boxes, given in grid coordinates
            for u0, v0, u1, v1 in glare:
                value = np.where((w > 0) & (u >= u0) & (u < u1) & (v >= v0) & (v < v1), float(GLARE), value)

            # Paint the shade boxes, given in grid coordinates with their level
            for u0, v0, u1, v1, level in shade:
                value = np.where((w > 0) & (u >= u0) & (u < u1) & (v >= v0) & (v < v1), float(level), value)
            total += value
    image = gaussian_blur(total / SUPERSAMPLE ** 2, blur)

    # Paint the marks, given in pixels as (left, top, size, level), over the blurred scene
    for left, top, size, level in marks:
        if not 3 <= size <= 8 or not 0 <= level <= 255:
            raise ValueError(f"mark at ({left}, {top}) of size {size} and level {level}")
        image[top:top + size, left:left + size] = float(level)

    # Add seeded noise, limited to noise_limit levels either way where given
    generator = random.Random(seed * 7919 + 1)
    if noise > 0:
        offsets = np.array([generator.gauss(0.0, noise) for _ in range(image.size)]).reshape(image.shape)
        if noise_limit is not None:
            offsets = np.clip(offsets, -noise_limit, noise_limit)
        image = image + offsets

    # Round, add seeded uniform integer noise of up to uniform levels either way, and clip to 8 bits
    # It draws from its own generator, so the Gaussian noise of a scene does not change with it.
    image = np.rint(image)
    if uniform > 0:
        spread = random.Random(seed * 7919 + 2)
        offsets = np.array([spread.randint(-uniform, uniform) for _ in range(image.size)]).reshape(image.shape)
        image = image + offsets
    return np.clip(image, 0, 255).astype(np.uint8)


def scene(cols, rows, pitch, angle, keystone=0.0, center=(127.5, 95.5), seed=1, blur=0.7, noise=3.0, glare=(),
          quiet=LIGHT, noise_limit=None, shade=(), dark=DARK, light=LIGHT, uniform=0, marks=()):
    bits = symbol_bits(cols, rows, seed)
    corners = placed_corners(cols, rows, pitch, angle, keystone, center)
    matrix = homography(cols, rows, corners)
    image = render(bits, matrix, seed, blur, noise, glare, quiet, noise_limit, shade, dark, light, uniform, marks)
    grid = [(0, 0), (cols, 0), (cols, rows), (0, rows)]
    exact = [apply(matrix, u, v) for u, v in grid]
    return dict(image=image, corner_word=corner_word_of(exact), homography=matrix, bits=bits, corners=exact)
