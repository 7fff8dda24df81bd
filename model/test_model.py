#!/usr/bin/env python3
# Reference model self-checks

import argparse
import importlib.util
import math
import os
import re
import sys
from pathlib import Path

# keep OpenBLAS to one thread, since the model never calls it
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
TAPS = (1, 4, 6, 4, 1)

failures = []
passes = []


def check(name, condition, detail=""):
    if condition:
        passes.append(name)
        print(f"  ok    {name}")
    else:
        failures.append(name)
        print(f"  FAIL  {name} {detail}")


def load_model(path):
    specification = importlib.util.spec_from_file_location("ife_model", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def reflect(index, size):
    if index < 0:
        return -index
    if index > size - 1:
        return 2 * (size - 1) - index
    return index


def direct_reduce_sum(image):
    rows, columns = len(image), len(image[0])
    result = []
    for i in range(rows // 2):
        line = []
        for j in range(columns // 2):
            total = 0
            for a in range(-2, 3):
                for b in range(-2, 3):
                    total += TAPS[a + 2] * TAPS[b + 2] * image[reflect(2 * i + a, rows)][reflect(2 * j + b, columns)]
            line.append(total)
        result.append(line)
    return np.array(result, dtype=np.int64)


def expand_weights(fine, size):
    """Coarse index and weight pairs of one fine index along one axis."""
    k, odd = divmod(fine, 2)
    if odd:
        return [(k, 4), (reflect(k + 1, size), 4)]
    return [(reflect(k - 1, size), 1), (k, 6), (reflect(k + 1, size), 1)]


def direct_expand(image):
    rows, columns = len(image), len(image[0])
    result = np.zeros((2 * rows, 2 * columns), dtype=np.int64)
    for y in range(2 * rows):
        for x in range(2 * columns):
            total = 0
            for row, row_weight in expand_weights(y, rows):
                for column, column_weight in expand_weights(x, columns):
                    total += row_weight * column_weight * int(image[row][column])
            result[y, x] = (total + 32) >> 6
    return result


def pick(image, *positions):
    return [int(image[position]) for position in positions]


def impulse(shape, position, value):
    image = np.zeros(shape, dtype=np.int64)
    image[position] = value
    return image


def plan_exposure_table():
    text = (ROOT / "doc" / "plan.rst").read_text()
    match = re.search(r"EXPOSURE\[i\] = .*?code-block:: none\s*\n((?:\s*\n|[ \t]+[\d ]+\n)+)", text, re.S)
    if match is None:
        return []
    return [int(number) for number in match.group(1).split()]


def check_exposure(model):
    print("exposure table")
    typed = plan_exposure_table()
    check("plan table has 64 entries", len(typed) == 64, f"found {len(typed)}")
    check("model table equals plan table", list(model.EXPOSURE) == typed)

    # check the formula, and that no entry sits on a rounding tie
    values = [255 * math.exp(-(4096 * i + 2048) / 83722) for i in range(64)]
    check("plan table equals its formula", typed == [math.floor(value + 0.5) for value in values])
    margin = min(abs(value - math.floor(value) - 0.5) for value in values)
    check(f"formula clear of ties by {margin:.4f}", margin > 1e-6)


def check_reduce(model):
    print("REDUCE on 8x8")

    # corner impulse: G1(0,0) = (36 * 1023 + 32) >> 6, G1(0,1) = (6 * 1023 + 32) >> 6
    result = model.reduce_level1(impulse((8, 8), (0, 0), 1023))
    picks = pick(result, (0, 0), (0, 1), (1, 0), (1, 1), (0, 2))
    check("corner impulse", picks == [575, 96, 96, 16, 0], f"got {picks}")

    # pixel 1 is read twice by coarse 0 through the mirror, so its weight is 4 + 4
    result = model.reduce_level1(impulse((8, 8), (1, 1), 1000))
    picks = pick(result, (0, 0), (0, 1), (1, 1), (2, 0))
    check("low-edge mirror", picks == [1000, 500, 250, 0], f"got {picks}")

    # pixel 6 is read twice by coarse 3, pixel 7 once, weights 7 and 4
    result = model.reduce_level1(impulse((8, 8), (6, 6), 640))
    check("high-edge mirror 6", result[3, 3] == 490, f"got {result[3, 3]}")
    result = model.reduce_level1(impulse((8, 8), (7, 7), 800))
    check("high-edge mirror 7", result[3, 3] == 200, f"got {result[3, 3]}")

    # level 2 rounds at 128: (36 * 100 + 128) >> 8 = 14, (36 * 120 + 128) >> 8 = 17
    result = model.reduce_level2(impulse((8, 8), (0, 0), 100))
    check("level-2 rounding", result[0, 0] == 14, f"got {result[0, 0]}")
    result = model.reduce_level2(impulse((8, 8), (0, 0), 120))
    check("level-2 rounding up", result[0, 0] == 17, f"got {result[0, 0]}")

    # compare with the direct sum
    noise = np.random.default_rng(7)
    for shape in ((8, 8), (20, 40), (4, 8)):
        image = noise.integers(0, 4096, shape)
        check(f"direct sum {shape[0]}x{shape[1]}",
              np.array_equal(model.reduce_sum(image), direct_reduce_sum(image.tolist())))


def check_expand(model):
    print("EXPAND from 4x4 to 8x8")

    # impulse at coarse (1,1): fine 2 weighs it by 6, fine 3 and 1 by 4, fine 0 by 1 + 1, fine 4 by 1
    result = model.expand(impulse((4, 4), (1, 1), 640))
    picks = pick(result, (2, 2), (3, 3), (2, 3), (0, 0), (1, 1), (0, 2), (4, 4), (5, 5), (6, 6), (7, 7))
    check("interior impulse", picks == [360, 160, 240, 40, 160, 120, 10, 0, 0, 0], f"got {picks}")

    # impulse at the last coarse sample: fine 7 reads coarse 3 and mirror(4) = 2
    result = model.expand(impulse((4, 4), (3, 3), 640))
    picks = pick(result, (7, 7), (6, 6), (6, 7), (5, 5), (4, 4))
    check("high-edge mirror", picks == [160, 360, 240, 160, 10], f"got {picks}")

    # negative values round down: (16 * -100 + 32) >> 6 = -25, (36 * -100 + 32) >> 6 = -56
    result = model.expand(impulse((4, 4), (1, 1), -100))
    picks = pick(result, (3, 3), (2, 2), (1, 1))
    check("negative rounding", picks == [-25, -56, -25], f"got {picks}")
    result = model.expand(impulse((4, 4), (1, 1), 100))
    check("positive rounding", pick(result, (3, 3), (2, 2)) == [25, 56])

    # compare with the direct sum
    noise = np.random.default_rng(8)
    for shape in ((4, 4), (5, 10), (8, 16)):
        image = noise.integers(-8192, 8192, shape)
        check(f"direct sum {shape[0]}x{shape[1]}",
              np.array_equal(model.expand(image), direct_expand(image.tolist())))


def check_weights(model):
    print("weights")

    # every equal pair of saliencies, over the whole 17-bit range
    saliency = np.arange(1, 1 << 17, dtype=np.int64)
    check("equal saliencies give 128", np.all(model.visible_weight(saliency, saliency) == 128))
    check("weight stays below 256",
          model.visible_weight(np.array([63682]), np.array([1]))[0] == 255)

    # Y center 612 on 512: K = 400, d * d >> 12 = 2, E = 226, s = (400 * 226 >> 4) + 1 = 5651
    luma = np.full((5, 5), 512, dtype=np.int64)
    luma[2, 2] = 612
    nir = np.full((5, 5), 512, dtype=np.int64)
    contrast = model.contrast(luma)
    exposure = model.exposedness(luma)
    saliency_y = model.saliency(contrast, exposure)
    saliency_n = model.saliency(model.contrast(nir), model.exposedness(nir))
    picks = [int(contrast[2, 2]), int(exposure[2, 2]), int(saliency_y[2, 2]), int(saliency_n[2, 2])]
    check("hand saliency", picks == [400, 226, 5651, 1], f"got {picks}")
    check("hand weight 255", model.visible_weight(saliency_y, saliency_n)[2, 2] == 255)
    check("neighbour weight", model.visible_weight(saliency_y, saliency_n)[2, 1] == 255)

    # contrast at the border mirrors about the edge pixel
    luma = np.full((4, 4), 100, dtype=np.int64)
    luma[0, 1] = 200
    check("border contrast", model.contrast(luma)[0, 0] == 200)


def direct_fuse(luma, nir, chroma_in, gain_min, gain_max, levels):
    """Recompute one frame pixel by pixel, apart from the model."""
    height, width = len(luma), len(luma[0])
    exposure = plan_exposure_table()

    # saliency and level-0 weight
    def saliency(image, y, x):
        contrast = abs(4 * image[y][x] - image[reflect(y - 1, height)][x] - image[reflect(y + 1, height)][x]
                       - image[y][reflect(x - 1, width)] - image[y][reflect(x + 1, width)])
        distance = image[y][x] - 512
        return contrast * exposure[min(distance * distance // 4096, 63)] // 16 + 1

    weight = [[256 * saliency(luma, y, x) // (saliency(luma, y, x) + saliency(nir, y, x))
               for x in range(width)] for y in range(height)]

    # pyramids, bands and blend
    def level1(image):
        return [[(value + 32) // 64 for value in row] for row in direct_reduce_sum(image).tolist()]

    def level2(image):
        return [[(value + 128) // 256 for value in row] for row in direct_reduce_sum(image).tolist()]

    def mix(band_n, band_y, weights, scale, divisor):
        return [[(scale * n + w * (y - n) + divisor // 2) // divisor
                 for n, y, w in zip(row_n, row_y, row_w)]
                for row_n, row_y, row_w in zip(band_n, band_y, weights)]

    def minus(first, second):
        return [[a - b for a, b in zip(row_a, row_b)] for row_a, row_b in zip(first, second)]

    g1y, g1n, wg1 = level1(luma), level1(nir), level1(weight)
    l0y = minus([[4 * value for value in row] for row in luma], direct_expand(g1y).tolist())
    l0n = minus([[4 * value for value in row] for row in nir], direct_expand(g1n).tolist())
    b0 = mix(l0n, l0y, weight, 256, 512)
    if levels == 3:
        g2y, g2n, wg2 = level2(g1y), level2(g1n), level2(wg1)
        b1 = mix(minus(g1n, direct_expand(g2n).tolist()), minus(g1y, direct_expand(g2y).tolist()), wg1, 1024, 1024)
        b2 = mix(g2n, g2y, wg2, 1024, 1024)
        r1 = [[a + b for a, b in zip(row_a, row_b)] for row_a, row_b in zip(b1, direct_expand(b2).tolist())]
    else:
        r1 = mix(g1n, g1y, wg1, 1024, 1024)
    expanded = direct_expand(r1).tolist()
    fused = [[min(max((2 * b0[y][x] + expanded[y][x] + 2) // 4, 0), 1023) for x in range(width)]
             for y in range(height)]

    # chroma, one gain a pair
    chroma_out = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(0, width, 2):
            luma_sum = luma[y][x] + luma[y][x + 1]
            fused_sum = fused[y][x] + fused[y][x + 1]
            if luma_sum == 0:
                gain = 64 if fused_sum == 0 else 255
            else:
                gain = min(64 * fused_sum // luma_sum, 255)
            gain = max(min(gain, gain_max), gain_min)
            for column in (x, x + 1):
                chroma_out[y][column] = min(max(128 + ((chroma_in[y][column] - 128) * gain + 32) // 64, 0), 255)
    return np.array(fused), np.array(chroma_out), {"w0": weight, "B0": b0, "R1": r1}


def check_direct(model):
    print("whole frames against a pixel-by-pixel recomputation")
    noise = np.random.default_rng(12)
    for levels in (3, 2):
        for height, width, gains in ((16, 32, (0x20, 0x80)), (20, 40, (0x00, 0xFF)), (28, 48, (0x90, 0x40))):
            luma = noise.integers(0, 1024, (height, width))
            nir = noise.integers(0, 1024, (height, width))

            # black pairs at the left edge
            luma[:, :4] = 0
            chroma_in = noise.integers(0, 256, (height, width))
            fused, chroma_out, planes = model.fuse_frame(luma, nir, chroma_in, *gains, levels)
            direct = direct_fuse(luma.tolist(), nir.tolist(), chroma_in.tolist(), *gains, levels)
            same = all(np.array_equal(planes[name], np.array(direct[2][name])) for name in ("w0", "B0", "R1"))
            check(f"{width}x{height}, LEVELS {levels}",
                  same and np.array_equal(fused, direct[0]) and np.array_equal(chroma_out, direct[1]))


def check_flat(model):
    print("flat frames")
    noise = np.random.default_rng(9)
    for levels in (3, 2):
        for height, width in ((16, 32), (20, 40)):
            wrong = []

            for level in (0, 1, 2, 100, 512, 700, 1023):
                luma = np.full((height, width), level, dtype=np.int64)
                chroma = noise.integers(0, 256, (height, width))
                fused, chroma_out, planes = model.fuse_frame(luma, luma.copy(), chroma, 0x20, 0x80, levels)
                if not (np.array_equal(fused, luma) and np.array_equal(chroma_out, chroma)
                        and np.all(planes["w0"] == 128)):
                    wrong.append(level)
            check(f"F = Y, C' = C, w0 = 128 at {width}x{height}, LEVELS {levels}", not wrong,
                  f"wrong at levels {wrong}")


def check_identity(model):
    # With N = Y the weight term of every blend vanishes, and (1024 L + 512) >> 10 = L
    # gives R1 = L1 + EXPAND(G2) = G1. B0 = (L0 + 1) >> 1 drops one bit, so 2 B0 is L0 or
    # L0 + 1, and F = (4 Y - EXPAND(G1) + EXPAND(G1) + 2 or 3) >> 2 = Y for any image.
    print("Y equal to N")
    noise = np.random.default_rng(10)
    for levels in (3, 2):
        for height, width in ((16, 32), (20, 40), (28, 48), (32, 1280)):
            frames = [noise.integers(0, 1024, (height, width)),
                      1023 * noise.integers(0, 2, (height, width)),
                      np.cumsum(noise.integers(-40, 41, (height, width)), axis=1).clip(0, 1023)]
            good = True
            for luma in frames:
                chroma = noise.integers(0, 256, (height, width))
                fused, _, planes = model.fuse_frame(luma, luma.copy(), chroma, 0x20, 0x80, levels)
                good = good and np.array_equal(fused, luma) and np.all(planes["w0"] == 128)
            check(f"F = Y at {width}x{height}, LEVELS {levels}", good)


def check_chroma(model):
    print("chroma")
    chroma_in = np.array([[150, 100, 150, 100]], dtype=np.int64)

    # black input pair: gain 255 limited to GAIN_MAX = 0x80 where Fs > 0, C' = 128 + ((22 * 128 + 32) >> 6) = 172 and 72
    # black input and output pair: gain 64, so C' = C
    fused = np.array([[5, 3, 0, 0]], dtype=np.int64)
    luma = np.array([[0, 0, 0, 0]], dtype=np.int64)
    chroma_out, _, gain = model.chroma(fused, luma, chroma_in, 0x20, 0x80)
    check("Ys = 0 gains", gain.tolist() == [[0x80, 0x40]], f"got {gain.tolist()}")
    check("Ys = 0 output", chroma_out.tolist() == [[172, 72, 150, 100]], f"got {chroma_out.tolist()}")

    # GAIN_MIN above GAIN_MAX wins, for every raw gain and for a black pair
    fused = np.repeat(np.arange(0, 1024, 4), 2)[None, :]
    luma = np.repeat(np.full(256, 200), 2)[None, :]
    luma[0, -2:] = 0
    chroma_in = np.full(fused.shape, 200, dtype=np.int64)
    _, gain_raw, gain = model.chroma(fused, luma, chroma_in, 0x90, 0x40)
    check("raw gains span 0 to 255", gain_raw.min() == 0 and gain_raw.max() == 255)
    check("GAIN_MIN above GAIN_MAX gives GAIN_MIN", np.all(gain == 0x90))

    # limits and clamps: F = 2 Y gives 128, F = Y / 2 gives 32
    fused = np.array([[400, 400, 100, 100]], dtype=np.int64)
    luma = np.array([[200, 200, 200, 200]], dtype=np.int64)
    chroma_in = np.array([[255, 0, 255, 0]], dtype=np.int64)
    chroma_out, _, gain = model.chroma(fused, luma, chroma_in, 0x00, 0xFF)
    check("gain ratio", gain.tolist() == [[128, 32]], f"got {gain.tolist()}")
    check("chroma clamp", chroma_out.tolist() == [[255, 0, 192, 64]], f"got {chroma_out.tolist()}")
    _, _, gain = model.chroma(fused, luma, chroma_in, 0x50, 0x70)
    check("gain limits", gain.tolist() == [[0x70, 0x50]], f"got {gain.tolist()}")


def check_formats(model):
    print("formats on extreme content")
    noise = np.random.default_rng(11)
    rows = np.arange(32)[:, None]
    columns = np.arange(64)[None, :]
    patterns = {
        "salt and pepper": lambda: 1023 * noise.integers(0, 2, (32, 64)),
        "checkerboard": lambda: 1023 * ((rows + columns) % 2),
        "stripes": lambda: 1023 * ((columns // 2) % 2) + 0 * rows,
        "blocks": lambda: 1023 * (((rows // 4) + (columns // 4)) % 2),
        "dot": lambda: np.where((rows == 15) & (columns == 31), 0, 1023),
    }
    for levels in (3, 2):
        for name, make in patterns.items():
            luma = make()
            for nir in (make(), 1023 - luma, np.zeros_like(luma)):
                try:
                    model.fuse_frame(luma, nir, noise.integers(0, 256, luma.shape), 0, 255, levels)
                    good = True
                except ArithmeticError as error:
                    good = False
                    print(f"        {error}")
                    break
            check(f"{name}, LEVELS {levels}", good)


def flagged(flags):
    return [index for index, flag in enumerate(flags) if flag]


def check_input_flags(model):
    print("line and frame errors")
    width, height = 4, 2
    line = [0, 0, 0, 1]

    # (name, beats as (tuser, tlast), dropped beats, LINE_ERROR beats, FRAME_ERROR beats)
    cases = [
        ("clean frame", [(1, 0), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line], [], [], []),
        ("tlast on the first beat", [(1, 1), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line], [], [0], [0]),
        ("early on the first line", [(1, 0), (0, 0), (0, 1), (0, 0)] + [(0, last) for last in line], [], [2, 3], [2, 3]),
        ("late on the first line", [(1, 0), (0, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 1)], [], [3, 4], [3, 4]),
        ("missing on the last line", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 0), (0, 0)], [], [7], [7]),
        ("extra tlast in a later line", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 1), (0, 0), (0, 1)], [], [5], [5]),
        ("tuser inside the frame", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (1, 0), (0, 0), (0, 1)], [], [], [5]),
        ("tuser with the right tlast", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 0), (1, 1)], [], [], [7]),
        ("tuser with a wrong tlast", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (1, 1), (0, 0), (0, 1)], [], [5], [5]),
        ("dropped beats, one with tlast", [(0, 0), (0, 1), (1, 0), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line],
         [0, 1], [], [0, 1]),
    ]
    for name, beats, dropped, line_expected, frame_expected in cases:
        pixel, line_error, frame_error = model.input_flags(width, height, beats)
        good = (len(pixel) == len(beats) and [index for index, one in enumerate(pixel) if not one] == dropped
                and flagged(line_error) == line_expected and flagged(frame_error) == frame_expected)
        check(name, good, f"got dropped {[i for i, one in enumerate(pixel) if not one]}, "
              f"LINE_ERROR {flagged(line_error)}, FRAME_ERROR {flagged(frame_error)}")

    # two frames with a dropped beat between them, the second missing its first tlast
    first = [(1, 0), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line]
    second = [(1, 0), (0, 0), (0, 0), (0, 0)] + [(0, last) for last in line]
    pixel, line_error, frame_error = model.input_flags(width, height, first + [(0, 1)] + second)
    check("two frames and a dropped beat between them",
          flagged([not one for one in pixel]) == [8] and flagged(line_error) == [12] and flagged(frame_error) == [8, 12],
          f"got LINE_ERROR {flagged(line_error)}, FRAME_ERROR {flagged(frame_error)}")

    # a full-size line pattern sets nothing
    width, height = 1280, 4
    beats = [(int(index == 0), int(index % width == width - 1)) for index in range(width * height)]
    pixel, line_error, frame_error = model.input_flags(width, height, beats)
    check("clean 1280 x 4 frame", all(pixel) and not any(line_error) and not any(frame_error))


def check_beats(folder, model):
    """Recompute the flags of beats.txt from its tuser and tlast columns."""
    rows = [[int(field) for field in line.split()] for line in (folder / "beats.txt").read_text().splitlines()]
    start = 0
    good = True
    for width, height, _, _ in model.read_params(folder / "params.txt"):
        end = start
        pixels = 0
        while end < len(rows) and pixels < width * height:
            pixels += rows[end][2]
            end += 1
        beats = [(row[0], row[1]) for row in rows[start:end]]
        flags = list(zip(*model.input_flags(width, height, beats)))
        good = good and pixels == width * height and flags == [tuple(bool(value) for value in row[2:]) for row in rows[start:end]]
        start = end
    check(f"{folder.name} beats.txt matches input_flags", good and start == len(rows))


def check_cases(model):
    print("case files")
    folders = sorted(path.parent for path in (ROOT / "tests" / "cases").glob("*/params.txt"))
    check("cases present", len(folders) > 0, "(run model/gen_cases.py first)")
    for folder in folders:
        for levels in (3, 2):
            words = model.run_case(folder, levels)
            expected = model.read_hex(folder / f"expected_l{levels}.hex")
            check(f"{folder.name} LEVELS {levels} matches expected_l{levels}.hex",
                  np.array_equal(words, expected))
        if (folder / "beats.txt").exists():
            check_beats(folder, model)


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--model", default=str(ROOT / "model" / "ife_model.py"),
                        help="model file to check")
    arguments = parser.parse_args()
    print(f"checking {arguments.model}")
    model = load_model(arguments.model)

    for group in (check_exposure, check_reduce, check_expand, check_weights, check_flat,
                  check_identity, check_chroma, check_formats, check_direct, check_input_flags, check_cases):
        try:
            group(model)
        except Exception as error:
            check(f"{group.__name__} ran", False, f"raised {type(error).__name__}: {error}")

    if failures:
        print(f"FAIL: {len(failures)} of {len(failures) + len(passes)} checks failed")
        return 1
    print(f"PASS: {len(passes)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
