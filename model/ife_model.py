#!/usr/bin/env python3
# Image fusion engine reference model

import argparse
import os
import sys
from pathlib import Path

# keep OpenBLAS to one thread, since the model never calls it
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

EXPOSURE = np.array([
    249, 237, 226, 215, 205, 195, 186, 177, 168, 160, 153, 145, 138, 132, 125, 119,
    114, 108, 103, 98, 94, 89, 85, 81, 77, 73, 70, 66, 63, 60, 57, 55,
    52, 50, 47, 45, 43, 41, 39, 37, 35, 33, 32, 30, 29, 28, 26, 25,
    24, 23, 22, 21, 20, 19, 18, 17, 16, 15, 15, 14, 13, 13, 12, 11,
], dtype=np.int64)

TAPS = (1, 4, 6, 4, 1)

# Planes are checked against these ranges after every frame, so a format
# that is too narrow in the specification shows up as a model error.
FORMATS = {
    "KY": (0, 4092), "KN": (0, 4092),
    "EY": (0, 255), "EN": (0, 255),
    "SY": (1, (1 << 17) - 1), "SN": (1, (1 << 17) - 1),
    "w0": (0, 255),
    "Wg1": (0, 1023), "Wg2": (0, 1023),
    "G1Y": (0, 4095), "G1N": (0, 4095), "G2Y": (0, 4095), "G2N": (0, 4095),
    "EG1Y": (0, 4095), "EG1N": (0, 4095), "EG2Y": (0, 4095), "EG2N": (0, 4095),
    "L0Y": (-4096, 4095), "L0N": (-4096, 4095),
    "L1Y": (-4096, 4095), "L1N": (-4096, 4095),
    "B0": (-2048, 2047), "B1": (-4096, 4095), "B2": (0, 4095),
    "R2": (0, 4095), "ER2": (0, 4095),
    "R1": (-8192, 8191), "ER1": (-8192, 8191),
    "F": (0, 1023), "g": (0, 255), "gain": (0, 255), "Cp": (0, 255),
}

PLANE_NOTES = {
    "Y": "input luminance",
    "N": "input NIR",
    "C": "input chroma",
    "KY": "local contrast of Y",
    "KN": "local contrast of N",
    "EY": "well-exposedness of Y",
    "EN": "well-exposedness of N",
    "SY": "saliency of Y",
    "SN": "saliency of N",
    "w0": "visible weight, level 0",
    "G1Y": "Gaussian level 1 of Y",
    "G1N": "Gaussian level 1 of N",
    "G2Y": "Gaussian level 2 of Y",
    "G2N": "Gaussian level 2 of N",
    "Wg1": "weight, level 1",
    "Wg2": "weight, level 2",
    "EG1Y": "EXPAND(G1Y)",
    "EG1N": "EXPAND(G1N)",
    "EG2Y": "EXPAND(G2Y)",
    "EG2N": "EXPAND(G2N)",
    "L0Y": "band 0 of Y",
    "L0N": "band 0 of N",
    "L1Y": "band 1 of Y",
    "L1N": "band 1 of N",
    "B0": "blended band 0",
    "B1": "blended band 1 (top level at LEVELS 2)",
    "B2": "blended top level (LEVELS 3)",
    "R2": "reconstruction, level 2",
    "ER2": "EXPAND(R2)",
    "R1": "reconstruction, level 1",
    "ER1": "EXPAND(R1)",
    "F": "fused luminance",
    "g": "chroma gain before the limits, one a pair",
    "gain": "chroma gain after the limits, one a pair",
    "Cp": "output chroma",
}


def mirror(index, size):
    index = np.abs(index)
    return np.where(index > size - 1, 2 * (size - 1) - index, index)


def reduce_matrix(size):
    matrix = np.zeros((size // 2, size), dtype=np.int64)
    for coarse in range(size // 2):
        for offset, tap in zip(range(-2, 3), TAPS):
            matrix[coarse, mirror(2 * coarse + offset, size)] += tap
    return matrix


def expand_matrix(size):
    matrix = np.zeros((2 * size, size), dtype=np.int64)
    for coarse in range(size):
        matrix[2 * coarse, mirror(coarse - 1, size)] += 1
        matrix[2 * coarse, coarse] += 6
        matrix[2 * coarse, mirror(coarse + 1, size)] += 1
        matrix[2 * coarse + 1, coarse] += 4
        matrix[2 * coarse + 1, mirror(coarse + 1, size)] += 4
    return matrix


def reduce_sum(image):
    rows, columns = image.shape
    return reduce_matrix(rows) @ image @ reduce_matrix(columns).T


def expand(image):
    rows, columns = image.shape
    total = expand_matrix(rows) @ image @ expand_matrix(columns).T
    return (total + 32) >> 6


def reduce_level1(image):
    return (reduce_sum(image) + 32) >> 6


def reduce_level2(image):
    return (reduce_sum(image) + 128) >> 8


def contrast(image):
    rows, columns = image.shape
    row = np.arange(rows)
    column = np.arange(columns)
    above = image[mirror(row - 1, rows), :]
    below = image[mirror(row + 1, rows), :]
    left = image[:, mirror(column - 1, columns)]
    right = image[:, mirror(column + 1, columns)]
    return np.abs(4 * image - above - below - left - right)


def exposedness(image):
    distance = image - 512
    return EXPOSURE[np.minimum((distance * distance) >> 12, 63)]


def saliency(contrast_plane, exposedness_plane):
    return ((contrast_plane * exposedness_plane) >> 4) + 1


def visible_weight(saliency_y, saliency_n):
    return (256 * saliency_y) // (saliency_y + saliency_n)


def blend(band_n, band_y, weight, scale_bits, shift):
    scale = 1 << scale_bits
    return (scale * band_n + weight * (band_y - band_n) + (1 << (shift - 1))) >> shift


def chroma(fused, luma, chroma_in, gain_min, gain_max):
    fused_sum = fused[:, 0::2] + fused[:, 1::2]
    luma_sum = luma[:, 0::2] + luma[:, 1::2]

    # divide with a dummy divisor where the input pair is black
    ratio = (64 * fused_sum) // np.maximum(luma_sum, 1)
    black = np.where(fused_sum == 0, 64, 255)
    gain_raw = np.where(luma_sum == 0, black, np.minimum(ratio, 255))
    gain = np.maximum(np.minimum(gain_raw, gain_max), gain_min)

    gain_pixel = np.repeat(gain, 2, axis=1)
    scaled = 128 + (((chroma_in - 128) * gain_pixel + 32) >> 6)
    return np.clip(scaled, 0, 255), gain_raw, gain


def fuse_frame(luma, nir, chroma_in, gain_min, gain_max, levels):
    """Return F, C' and every intermediate plane of one frame."""
    if levels not in (2, 3):
        raise ValueError(f"LEVELS must be 2 or 3, not {levels}")
    planes = {"Y": luma, "N": nir, "C": chroma_in}

    # weights
    planes["KY"] = contrast(luma)
    planes["KN"] = contrast(nir)
    planes["EY"] = exposedness(luma)
    planes["EN"] = exposedness(nir)
    planes["SY"] = saliency(planes["KY"], planes["EY"])
    planes["SN"] = saliency(planes["KN"], planes["EN"])
    planes["w0"] = visible_weight(planes["SY"], planes["SN"])

    # Gaussian pyramids
    for name, image in (("Y", luma), ("N", nir)):
        planes["G1" + name] = reduce_level1(image)
        if levels == 3:
            planes["G2" + name] = reduce_level2(planes["G1" + name])
    planes["Wg1"] = reduce_level1(planes["w0"])
    if levels == 3:
        planes["Wg2"] = reduce_level2(planes["Wg1"])

    # Laplacian bands
    for name, image in (("Y", luma), ("N", nir)):
        planes["EG1" + name] = expand(planes["G1" + name])
        planes["L0" + name] = 4 * image - planes["EG1" + name]
        if levels == 3:
            planes["EG2" + name] = expand(planes["G2" + name])
            planes["L1" + name] = planes["G1" + name] - planes["EG2" + name]

    # blending
    planes["B0"] = blend(planes["L0N"], planes["L0Y"], planes["w0"], 8, 9)
    if levels == 3:
        planes["B1"] = blend(planes["L1N"], planes["L1Y"], planes["Wg1"], 10, 10)
        planes["B2"] = blend(planes["G2N"], planes["G2Y"], planes["Wg2"], 10, 10)
    else:
        planes["B1"] = blend(planes["G1N"], planes["G1Y"], planes["Wg1"], 10, 10)

    # reconstruction
    if levels == 3:
        planes["R2"] = planes["B2"]
        planes["ER2"] = expand(planes["R2"])
        planes["R1"] = planes["B1"] + planes["ER2"]
    else:
        planes["R1"] = planes["B1"]
    planes["ER1"] = expand(planes["R1"])
    planes["F"] = np.clip((2 * planes["B0"] + planes["ER1"] + 2) >> 2, 0, 1023)

    # chroma
    planes["Cp"], planes["g"], planes["gain"] = chroma(
        planes["F"], luma, chroma_in, gain_min, gain_max)

    # formats
    for name, (low, high) in FORMATS.items():
        if name in planes:
            plane = planes[name]
            if plane.min() < low or plane.max() > high:
                raise ArithmeticError(
                    f"{name} spans {plane.min()} to {plane.max()}, outside {low} to {high}")
    return planes["F"], planes["Cp"], planes


def pack_input(luma, nir, chroma_in, spare=None):
    word = luma | (nir << 10) | (chroma_in << 20)
    if spare is not None:
        word = word | (spare << 28)
    return word


def unpack_input(words):
    return words & 0x3FF, (words >> 10) & 0x3FF, (words >> 20) & 0xFF


def pack_output(fused, chroma_out):
    return fused | (chroma_out << 10)


def input_flags(width, height, beats):
    """Return, for every accepted beat, whether it is a pixel and whether it sets
    LINE_ERROR and FRAME_ERROR.

    beats holds (tuser, tlast) of each beat that the engine accepts, in order,
    starting while the engine waits for a start of frame. A frame starts on a
    beat with tuser high and takes exactly width x height beats.
    """
    pixel = []
    line_error = []
    frame_error = []
    column = 0
    taken = 0
    in_frame = False
    for tuser, tlast in beats:

        # dropped ahead of a start of frame
        if not in_frame and not tuser:
            pixel.append(False)
            line_error.append(False)
            frame_error.append(True)
            continue
        if not in_frame:
            in_frame = True
            column = 0
            taken = 0

        # a pixel of the frame
        wrong_length = bool(tlast) != (column == width - 1)
        pixel.append(True)
        line_error.append(wrong_length)
        frame_error.append(wrong_length or (bool(tuser) and taken > 0))
        taken += 1
        column = (column + 1) % width
        if taken == width * height:
            in_frame = False
    return pixel, line_error, frame_error


def read_hex(path):
    text = Path(path).read_text().split()
    return np.array([int(word, 16) for word in text], dtype=np.int64)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words.ravel():
            handle.write(f"{int(word):0{digits}x}\n")


def read_params(path):
    frames = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            width, height, gain_min, gain_max = (int(field) for field in line.split())
            frames.append((width, height, gain_min, gain_max))
    return frames


def read_case(folder):
    """Yield (width, height, gain_min, gain_max, Y, N, C) for every frame."""
    folder = Path(folder)
    params = read_params(folder / "params.txt")
    words = read_hex(folder / "input.hex")
    needed = sum(width * height for width, height, _, _ in params)
    if words.size != needed:
        raise ValueError(f"{folder}: {words.size} input words, params need {needed}")
    start = 0
    for width, height, gain_min, gain_max in params:
        frame = words[start:start + width * height].reshape(height, width)
        start += width * height
        yield (width, height, gain_min, gain_max) + unpack_input(frame)


def run_case(folder, levels, dump=None):
    outputs = []
    for index, (width, height, gain_min, gain_max, luma, nir, chroma_in) in enumerate(read_case(folder)):
        fused, chroma_out, planes = fuse_frame(luma, nir, chroma_in, gain_min, gain_max, levels)
        outputs.append(pack_output(fused, chroma_out).ravel())
        print(f"frame {index}: {width} x {height}, gains {gain_min}..{gain_max}, "
              f"F {fused.min()}..{fused.max()}, B0 {planes['B0'].min()}..{planes['B0'].max()}, "
              f"R1 {planes['R1'].min()}..{planes['R1'].max()}")
        if dump is not None:
            dump_planes(Path(dump) / f"frame{index}", planes)
    return np.concatenate(outputs)


def dump_planes(folder, planes):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "index.txt", "w") as index:
        for name, plane in planes.items():
            rows, columns = plane.shape
            index.write(f"{name:5} {rows:5} {columns:5}  {PLANE_NOTES[name]}\n")
            np.savetxt(folder / f"{name}.txt", plane, fmt="%d")
    print(f"  dumped {len(planes)} planes to {folder}")


def compare(expected, actual, params, limit=10):
    """Print the first mismatching pixels and return their count."""
    if actual.size != expected.size:
        print(f"size mismatch: {actual.size} words, expected {expected.size}")
    count = min(actual.size, expected.size)
    wrong = np.nonzero(actual[:count] != expected[:count])[0]

    # locate each pixel by frame, row and column
    starts = np.cumsum([0] + [width * height for width, height, _, _ in params])
    for position in wrong[:limit]:
        frame = int(np.searchsorted(starts, position, side="right")) - 1
        width = params[frame][0]
        row, column = divmod(int(position - starts[frame]), width)
        want = int(expected[position])
        got = int(actual[position])
        print(f"frame {frame} row {row} column {column}: "
              f"F {got & 0x3FF} expected {want & 0x3FF}, "
              f"C' {(got >> 10) & 0xFF} expected {(want >> 10) & 0xFF}, "
              f"word {got:06x} expected {want:06x}")
    mismatches = len(wrong) + abs(actual.size - expected.size)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the image fusion engine.")
    parser.add_argument("case", help="case folder with params.txt and input.hex")
    parser.add_argument("--levels", type=int, choices=(2, 3), default=3)
    parser.add_argument("--out", help="write the output words to this file")
    parser.add_argument("--dump", help="write every intermediate plane under this folder")
    parser.add_argument("--compare", help="compare these output words (such as an RTL dump) with the model")
    arguments = parser.parse_args()

    print(f"model: {arguments.case}, LEVELS {arguments.levels}")
    words = run_case(arguments.case, arguments.levels, arguments.dump)
    if arguments.out:
        write_hex(arguments.out, words, 6)
        print(f"wrote {words.size} words to {arguments.out}")

    if arguments.compare:
        params = read_params(Path(arguments.case) / "params.txt")
        mismatches = compare(words, read_hex(arguments.compare), params)
        if mismatches:
            print(f"FAIL: {mismatches} words differ from the model")
            return 1
        print(f"PASS: {words.size} words match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
