#!/usr/bin/env python3
# Test case generator

import argparse
import os
import shutil
import sys
from pathlib import Path

# keep OpenBLAS to one thread, since the model never calls it
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import ife_model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

DEFAULT_GAINS = (0x20, 0x80)


class Noise:
    """Draws from the raw PCG64 stream, which NumPy keeps stable across releases."""

    def __init__(self, seed):
        self.generator = np.random.PCG64(seed)

    def integers(self, low, high, shape):
        count = int(np.prod(shape))
        raw = self.generator.random_raw(count) % np.uint64(high - low + 1)
        return low + raw.astype(np.int64).reshape(shape)

    def uniform(self, shape):
        count = int(np.prod(shape))
        raw = self.generator.random_raw(count) >> np.uint64(11)
        return (raw.astype(np.float64) / float(1 << 53)).reshape(shape)

    def normal(self, shape):
        return (sum(self.uniform(shape) for _ in range(4)) - 2.0) * 3 ** 0.5


def quantize(image, high):
    return np.clip(np.rint(image), 0, high).astype(np.int64)


def scene(width, height, shift, noise):
    """Render a street-like scene: shade, a lit window, foliage, signs and texture."""
    x = np.arange(width, dtype=np.float64)[None, :] + shift
    y = np.arange(height, dtype=np.float64)[:, None] + shift / 5
    span = 1280.0

    # illumination, visible and NIR
    light_y = 0.35 + 0.55 * (0.5 + 0.5 * np.sin(2 * np.pi * x / span + 0.3)) + 0.004 * y
    light_n = 0.55 + 0.2 * np.cos(2 * np.pi * x / (0.7 * span))
    shade = (x % span > 0.16 * span) & (x % span < 0.33 * span)
    light_y = np.where(shade, 0.07 + 0.02 * np.sin(x / 9), light_y)
    light_n = np.where(shade, 0.45, light_n)

    # reflectance bands with sharp edges
    band = np.floor((x % span) / 70.0)
    reflect_y = 0.45 + 0.35 * np.sin(band * 2.3)
    reflect_n = 0.5 + 0.3 * np.cos(band * 1.7)

    # foliage, bright in NIR
    foliage = (x % span > 0.47 * span) & (x % span < 0.62 * span)
    leaves = noise.uniform((height, width))
    reflect_y = np.where(foliage, 0.25 + 0.15 * leaves, reflect_y)
    reflect_n = np.where(foliage, 0.8 + 0.15 * leaves, reflect_n)

    # lit window, clipped in Y
    window = (x % span > 0.70 * span) & (x % span < 0.80 * span) & (y > 4) & (y < 24)
    reflect_y = np.where(window, 2.5, reflect_y)
    reflect_n = np.where(window, 0.9, reflect_n)

    # sign lettering seen only in NIR
    sign = (x % span > 0.38 * span) & (x % span < 0.44 * span) & (y > 8) & (y < 22)
    letters = ((np.floor(x / 3) + np.floor(y / 4)) % 3 == 0)
    reflect_n = np.where(sign & letters, 0.1, np.where(sign, 0.95, reflect_n))
    reflect_y = np.where(sign, 0.6, reflect_y)

    # fine grating and a dark diagonal bar
    grating = (x % span > 0.86 * span) & (x % span < 0.93 * span)
    reflect_y = np.where(grating, 0.5 + 0.4 * np.sin(2 * np.pi * x / (3 + (x % 5))), reflect_y)
    bar = np.abs((x % span - 0.05 * span) - 2.0 * y) < 3
    reflect_y = np.where(bar, 0.04, reflect_y)
    reflect_n = np.where(bar, 0.3, reflect_n)

    luma = quantize(1023 * light_y * reflect_y + 4 * noise.normal((height, width)), 1023)
    nir = quantize(1023 * light_n * reflect_n + 6 * noise.normal((height, width)), 1023)

    # chroma by region, Cb on even columns and Cr on odd
    blue = np.where(foliage, 104, np.where(window, 150, np.where(sign, 96, 128 + 20 * np.sin(band))))
    red = np.where(foliage, 112, np.where(window, 122, np.where(sign, 196, 128 + 25 * np.cos(band * 1.3))))
    odd = (np.arange(width) % 2 == 1)[None, :]
    chroma = quantize(np.where(odd, red, blue) + 2 * noise.normal((height, width)), 255)
    return luma, nir, chroma


def points_frame(noise):
    """Dots of both signs, single and 2x2, in both inputs or in one."""
    height, width = 32, 64
    luma = np.zeros((height, width), dtype=np.int64)
    luma[:, :32] = 700
    nir = luma.copy()

    # dark dots on the grey wall
    luma[7, 7] = nir[7, 7] = 0
    luma[21:23, 9:11] = nir[21:23, 9:11] = 0
    luma[7, 22] = 0
    nir[22, 24] = 0

    # bright dots on the black wall
    luma[7, 40] = nir[7, 40] = 1023
    luma[22:24, 41:43] = nir[22:24, 41:43] = 1023
    luma[7, 55] = 1023
    nir[22, 56] = 1023

    # full-scale chroma above, random below
    odd = np.arange(width) % 2 == 1
    chroma = np.where(odd, 255, 0)[None, :].repeat(height, axis=0)
    chroma[:, 32:] = 255 - chroma[:, 32:]
    chroma[16:, :] = noise.integers(0, 255, (16, width))
    return luma, nir, chroma


def regions_frame(noise):
    """Flat and clipped areas, and edges inside one 4:2:2 pair."""
    height, width = 32, 64
    luma = np.zeros((height, width), dtype=np.int64)
    nir = np.zeros((height, width), dtype=np.int64)

    # flat mid-grey
    luma[:, :16] = nir[:, :16] = 500

    # clipped white above clipped black, then white over NIR grey
    luma[:16, 16:24] = nir[:16, 16:24] = 1023
    luma[:16, 24:32] = 1023
    nir[:16, 24:32] = 600

    # NIR-only edge between columns 44 and 45 of pair 22
    luma[:16, 32:] = 400
    nir[:16, 32:45] = 200
    nir[:16, 45:] = 900

    # luminance-only edge between columns 50 and 51 of pair 25
    luma[16:, 32:51] = 250
    luma[16:, 51:] = 800
    nir[16:, 32:] = 300

    odd = np.arange(width) % 2 == 1
    chroma = np.where(odd, 168, 100)[None, :].repeat(height, axis=0)
    chroma[16:, :32] = noise.integers(0, 255, (16, 32))
    return luma, nir, chroma


def random_frame(noise, width, height, kind):
    shape = (height, width)
    if kind == "uniform":
        luma = noise.integers(0, 1023, shape)
        nir = noise.integers(0, 1023, shape)
    elif kind == "extremes":
        luma = 1023 * noise.integers(0, 1, shape)
        nir = 1023 * noise.integers(0, 1, shape)
    elif kind == "correlated":
        luma = noise.integers(0, 1023, shape)
        nir = np.clip(luma + noise.integers(-64, 64, shape), 0, 1023)
    else:
        luma = noise.integers(0, 7, shape)
        nir = noise.integers(0, 1023, shape)
    return luma, nir, noise.integers(0, 255, shape)


def line_beats(width, height, dropped=(), high=(), low=(), user=()):
    """(tuser, tlast) of the dropped beats, with the given tlast values, and then of one
    frame whose tlast is forced high at the (row, column) places in high and low at
    those in low, with tuser also high at those in user."""
    beats = [(0, last) for last in dropped]
    for row in range(height):
        for column in range(width):
            place = (row, column)
            tlast = int(column == width - 1)
            if place in high:
                tlast = 1
            if place in low:
                tlast = 0
            beats.append((int(place == (0, 0) or place in user), tlast))
    return beats


# Streams of the line_error case, one a frame
# Events that do not merge into one pulse stand at least 20 cycles apart, so
# that the testbench can clear the status bit between them.
LINE_STREAMS = (
    ("tlast on the first beat, early by one on the first line, late by one on line 3, "
     "an extra tlast in line 6, missing on line 10 and on the last beat",
     32, 16, dict(high={(0, 0), (0, 30), (4, 0), (6, 9)}, low={(0, 31), (3, 31), (10, 31), (15, 31)})),
    ("late by one on the first line, early by one on line 7, tuser with tlast in line 12",
     32, 16, dict(high={(1, 0), (7, 30), (12, 5)}, low={(0, 31), (7, 31)}, user={(12, 5)})),
    ("missing on the first line, late by three on line 8",
     40, 16, dict(high={(9, 2)}, low={(0, 39), (8, 39)})),
    ("no line error: three dropped beats, one with tlast, tuser in line 4 and with the "
     "right tlast in line 9",
     32, 16, dict(dropped=(0, 1, 0), user={(4, 9), (9, 31)})),
    ("both kinds: a dropped beat, tuser in line 3, an extra tlast in line 6, missing on line 11",
     32, 16, dict(dropped=(1,), high={(6, 20)}, low={(11, 31)}, user={(3, 7)})),
)


def line_error_case():
    """Frames and beats of the line_error case."""
    noise = Noise(707)
    frames = []
    streams = []
    for index, (_, width, height, changes) in enumerate(LINE_STREAMS):
        luma, nir, chroma = scene(width, height, 170 * index + 40, noise)
        frames.append((DEFAULT_GAINS, luma, nir, chroma, None))
        streams.append(line_beats(width, height, **changes))
    return frames, streams


def build_cases():
    """Return name, coverage and frames (width, height, gains, Y, N, C, spare bits)."""
    cases = []

    noise = Noise(101)
    frames = []
    for index in range(2):
        luma, nir, chroma = scene(1280, 32, 5 * index, noise)
        frames.append((DEFAULT_GAINS, luma, nir, chroma, None))
    cases.append(("workload", "Sustained workload on full 1280-pixel lines: gradients, "
                  "edges, texture, shade and a clipped window, with NIR unlike Y.", frames))

    noise = Noise(202)
    frames = []
    for width, height, gains, kind in ((32, 16, (0x20, 0x80), "uniform"),
                                       (64, 32, (0x00, 0xFF), "extremes"),
                                       (40, 20, (0x90, 0x40), "uniform"),
                                       (48, 28, (0x30, 0x60), "correlated"),
                                       (32, 16, (0x01, 0xFE), "dark")):
        luma, nir, chroma = random_frame(noise, width, height, kind)
        spare = noise.integers(0, 15, (height, width))
        frames.append((gains, luma, nir, chroma, spare))
    cases.append(("random", "Random content in small frames with odd coarse sizes, a new size "
                  "and gains every frame, ``GAIN_MIN`` above ``GAIN_MAX`` in frame 2, "
                  "and random input bits [31:28].", frames))

    noise = Noise(303)
    frames = [(DEFAULT_GAINS,) + points_frame(noise) + (None,),
              ((0x08, 0xFF),) + regions_frame(noise) + (None,)]
    cases.append(("features", "Dots at full contrast of both signs (single and 2x2), flat and "
                  "clipped areas, black pairs, and NIR-only and Y-only edges inside one "
                  "4:2:2 pair.", frames))

    noise = Noise(404)
    frames = []
    for index, (width, height, gains) in enumerate(((64, 32, (0x20, 0x80)),
                                                    (48, 16, (0x40, 0x40)),
                                                    (64, 32, (0x10, 0xC0)))):
        luma, nir, chroma = scene(width, height, 300 * index + 150, noise)
        frames.append((gains, luma, nir, chroma, None))
    cases.append(("update", "Three frames back to back whose size and gains change from "
                  "frame to frame.", frames))

    noise = Noise(505)
    luma, nir, chroma = scene(32, 16, 880, noise)
    cases.append(("small", "One minimum-size frame, for the reset runs.",
                  [(DEFAULT_GAINS, luma, nir, chroma, None)]))

    noise = Noise(606)
    luma, _, chroma = scene(64, 32, 560, noise)
    cases.append(("identity", "Y equal to N, so ``F`` must equal ``Y``, and ``C'`` must equal "
                  "``C`` in every pair.",
                  [(DEFAULT_GAINS, luma, luma.copy(), chroma, None)]))

    frames, _ = line_error_case()
    cases.append(("line_error", "Lines of the wrong length on the first and later lines, tlast "
                  "on a first beat, dropped beats and tuser inside a frame, with the beats "
                  "and flags in ``beats.txt``.", frames))
    return cases


def write_case(name, frames):
    folder = CASES / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # inputs
    with open(folder / "params.txt", "w") as params:
        for (gain_min, gain_max), luma, _, _, _ in frames:
            height, width = luma.shape
            params.write(f"{width} {height} {gain_min} {gain_max}\n")
    words = [ife_model.pack_input(luma, nir, chroma, spare).ravel()
             for _, luma, nir, chroma, spare in frames]
    ife_model.write_hex(folder / "input.hex", np.concatenate(words), 8)

    # expected outputs from the case files as written
    for levels in (3, 2):
        print(f"  LEVELS {levels}")
        outputs = ife_model.run_case(folder, levels)
        ife_model.write_hex(folder / f"expected_l{levels}.hex", outputs, 6)


def write_beats(name, frames, streams):
    """Write one line a beat: tuser, tlast, pixel, LINE_ERROR and FRAME_ERROR."""
    lines = []
    for (label, _, _, _), (_, luma, _, _, _), beats in zip(LINE_STREAMS, frames, streams):
        height, width = luma.shape
        print(f"  {width} x {height}: {label}")
        pixel, line_error, frame_error = ife_model.input_flags(width, height, beats)
        if sum(pixel) != width * height:
            raise ValueError(f"{name}: a stream holds {sum(pixel)} pixels, its frame {width * height}")
        for (tuser, tlast), flags in zip(beats, zip(pixel, line_error, frame_error)):
            lines.append(" ".join(str(int(value)) for value in (tuser, tlast) + flags))
        print(f"    {len(beats)} beats, {sum(line_error)} set LINE_ERROR, {sum(frame_error)} set FRAME_ERROR")
    (CASES / name / "beats.txt").write_text("\n".join(lines) + "\n")


def write_readme(cases):
    lines = [
        "Test cases",
        "==========",
        "",
        "This folder is generated by ``model/gen_cases.py`` (``make model``) from fixed seeds,",
        "so you should change the script rather than the files. Each case holds",
        "``params.txt`` (one line a frame: ``W H GAIN_MIN GAIN_MAX`` in decimal),",
        "``input.hex`` (one 32-bit input word a pixel, frames back to back) and",
        "``expected_l3.hex`` and ``expected_l2.hex`` (one 24-bit output word a pixel for",
        "``LEVELS`` 3 and 2). ``line_error`` also holds ``beats.txt``, one line a beat",
        "that the engine accepts: ``tuser``, ``tlast``, whether it is a pixel, and whether",
        "it sets ``LINE_ERROR`` and ``FRAME_ERROR``, from ``input_flags`` of the model.",
        "",
    ]
    rows = []
    for name, coverage, frames in cases:
        sizes = ", ".join(f"{luma.shape[1]}x{luma.shape[0]}" for _, luma, _, _, _ in frames)
        rows.append((f"``{name}``", sizes, coverage))
    widths = [max(len(row[column]) for row in rows + [("Case", "Frames", "Covers")])
              for column in range(2)]
    rule = "=" * widths[0] + "  " + "=" * widths[1] + "  " + "=" * 60
    lines.append(rule)
    lines.append(f"{'Case':{widths[0]}}  {'Frames':{widths[1]}}  Covers")
    lines.append(rule)
    for case, sizes, coverage in rows:
        lines.append(f"{case:{widths[0]}}  {sizes:{widths[1]}}  {coverage}")
    lines.append(rule)
    (CASES / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases from fixed seeds.")
    parser.add_argument("names", nargs="*", help="cases to write, every case when none is named")
    arguments = parser.parse_args()
    cases = build_cases()
    unknown = sorted(set(arguments.names) - {name for name, _, _ in cases})
    if unknown:
        raise ValueError(f"no case named {', '.join(unknown)}")
    chosen = [case for case in cases if not arguments.names or case[0] in arguments.names]

    CASES.mkdir(parents=True, exist_ok=True)
    for name, _, frames in chosen:
        sizes = ", ".join(f"{luma.shape[1]} x {luma.shape[0]}" for _, luma, _, _, _ in frames)
        pixels = sum(luma.size for _, luma, _, _, _ in frames)
        count = f"{len(frames)} frame" + ("s" if len(frames) > 1 else "")
        print(f"case {name}: {count} ({sizes}), {pixels} pixels")
        write_case(name, frames)
        if name == "line_error":
            line_frames, streams = line_error_case()
            write_beats(name, line_frames, streams)
    write_readme(cases)
    print(f"wrote {len(chosen)} of {len(cases)} cases to {CASES}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ArithmeticError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
