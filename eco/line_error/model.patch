diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Test case generator
 
+import argparse
 import os
 import shutil
 import sys
@@ -170,6 +171,54 @@
     return luma, nir, noise.integers(0, 255, shape)
 
 
+def line_beats(width, height, dropped=(), high=(), low=(), user=()):
+    """(tuser, tlast) of the dropped beats, with the given tlast values, and then of one
+    frame whose tlast is forced high at the (row, column) places in high and low at
+    those in low, with tuser also high at those in user."""
+    beats = [(0, last) for last in dropped]
+    for row in range(height):
+        for column in range(width):
+            place = (row, column)
+            tlast = int(column == width - 1)
+            if place in high:
+                tlast = 1
+            if place in low:
+                tlast = 0
+            beats.append((int(place == (0, 0) or place in user), tlast))
+    return beats
+
+
+# Streams of the line_error case, one a frame
+# Events that do not merge into one pulse stand at least 20 cycles apart, so
+# that the testbench can clear the status bit between them.
+LINE_STREAMS = (
+    ("tlast on the first beat, early by one on the first line, late by one on line 3, "
+     "an extra tlast in line 6, missing on line 10 and on the last beat",
+     32, 16, dict(high={(0, 0), (0, 30), (4, 0), (6, 9)}, low={(0, 31), (3, 31), (10, 31), (15, 31)})),
+    ("late by one on the first line, early by one on line 7, tuser with tlast in line 12",
+     32, 16, dict(high={(1, 0), (7, 30), (12, 5)}, low={(0, 31), (7, 31)}, user={(12, 5)})),
+    ("missing on the first line, late by three on line 8",
+     40, 16, dict(high={(9, 2)}, low={(0, 39), (8, 39)})),
+    ("no line error: three dropped beats, one with tlast, tuser in line 4 and with the "
+     "right tlast in line 9",
+     32, 16, dict(dropped=(0, 1, 0), user={(4, 9), (9, 31)})),
+    ("both kinds: a dropped beat, tuser in line 3, an extra tlast in line 6, missing on line 11",
+     32, 16, dict(dropped=(1,), high={(6, 20)}, low={(11, 31)}, user={(3, 7)})),
+)
+
+
+def line_error_case():
+    """Frames and beats of the line_error case."""
+    noise = Noise(707)
+    frames = []
+    streams = []
+    for index, (_, width, height, changes) in enumerate(LINE_STREAMS):
+        luma, nir, chroma = scene(width, height, 170 * index + 40, noise)
+        frames.append((DEFAULT_GAINS, luma, nir, chroma, None))
+        streams.append(line_beats(width, height, **changes))
+    return frames, streams
+
+
 def build_cases():
     """Return name, coverage and frames (width, height, gains, Y, N, C, spare bits)."""
     cases = []
@@ -223,6 +272,11 @@
     cases.append(("identity", "Y equal to N, so ``F`` must equal ``Y``, and ``C'`` must equal "
                   "``C`` in every pair.",
                   [(DEFAULT_GAINS, luma, luma.copy(), chroma, None)]))
+
+    frames, _ = line_error_case()
+    cases.append(("line_error", "Lines of the wrong length on the first and later lines, tlast "
+                  "on a first beat, dropped beats and tuser inside a frame, with the beats "
+                  "and flags in ``beats.txt``.", frames))
     return cases
 
 
@@ -248,6 +302,21 @@
         ife_model.write_hex(folder / f"expected_l{levels}.hex", outputs, 6)
 
 
+def write_beats(name, frames, streams):
+    """Write one line a beat: tuser, tlast, pixel, LINE_ERROR and FRAME_ERROR."""
+    lines = []
+    for (label, _, _, _), (_, luma, _, _, _), beats in zip(LINE_STREAMS, frames, streams):
+        height, width = luma.shape
+        print(f"  {width} x {height}: {label}")
+        pixel, line_error, frame_error = ife_model.input_flags(width, height, beats)
+        if sum(pixel) != width * height:
+            raise ValueError(f"{name}: a stream holds {sum(pixel)} pixels, its frame {width * height}")
+        for (tuser, tlast), flags in zip(beats, zip(pixel, line_error, frame_error)):
+            lines.append(" ".join(str(int(value)) for value in (tuser, tlast) + flags))
+        print(f"    {len(beats)} beats, {sum(line_error)} set LINE_ERROR, {sum(frame_error)} set FRAME_ERROR")
+    (CASES / name / "beats.txt").write_text("\n".join(lines) + "\n")
+
+
 def write_readme(cases):
     lines = [
         "Test cases",
@@ -258,7 +327,9 @@
         "``params.txt`` (one line a frame: ``W H GAIN_MIN GAIN_MAX`` in decimal),",
         "``input.hex`` (one 32-bit input word a pixel, frames back to back) and",
         "``expected_l3.hex`` and ``expected_l2.hex`` (one 24-bit output word a pixel for",
-        "``LEVELS`` 3 and 2).",
+        "``LEVELS`` 3 and 2). ``line_error`` also holds ``beats.txt``, one line a beat",
+        "that the engine accepts: ``tuser``, ``tlast``, whether it is a pixel, and whether",
+        "it sets ``LINE_ERROR`` and ``FRAME_ERROR``, from ``input_flags`` of the model.",
         "",
     ]
     rows = []
@@ -278,16 +349,27 @@
 
 
 def main():
+    parser = argparse.ArgumentParser(description="Writes the test cases from fixed seeds.")
+    parser.add_argument("names", nargs="*", help="cases to write, every case when none is named")
+    arguments = parser.parse_args()
     cases = build_cases()
+    unknown = sorted(set(arguments.names) - {name for name, _, _ in cases})
+    if unknown:
+        raise ValueError(f"no case named {', '.join(unknown)}")
+    chosen = [case for case in cases if not arguments.names or case[0] in arguments.names]
+
     CASES.mkdir(parents=True, exist_ok=True)
-    for name, _, frames in cases:
+    for name, _, frames in chosen:
         sizes = ", ".join(f"{luma.shape[1]} x {luma.shape[0]}" for _, luma, _, _, _ in frames)
         pixels = sum(luma.size for _, luma, _, _, _ in frames)
         count = f"{len(frames)} frame" + ("s" if len(frames) > 1 else "")
         print(f"case {name}: {count} ({sizes}), {pixels} pixels")
         write_case(name, frames)
+        if name == "line_error":
+            line_frames, streams = line_error_case()
+            write_beats(name, line_frames, streams)
     write_readme(cases)
-    print(f"wrote {len(cases)} cases to {CASES}")
+    print(f"wrote {len(chosen)} of {len(cases)} cases to {CASES}")
     return 0
 
 
diff -ru a/model/ife_model.py b/model/ife_model.py
--- a/model/ife_model.py
+++ b/model/ife_model.py
@@ -243,6 +243,45 @@
     return fused | (chroma_out << 10)
 
 
+def input_flags(width, height, beats):
+    """Return, for every accepted beat, whether it is a pixel and whether it sets
+    LINE_ERROR and FRAME_ERROR.
+
+    beats holds (tuser, tlast) of each beat that the engine accepts, in order,
+    starting while the engine waits for a start of frame. A frame starts on a
+    beat with tuser high and takes exactly width x height beats.
+    """
+    pixel = []
+    line_error = []
+    frame_error = []
+    column = 0
+    taken = 0
+    in_frame = False
+    for tuser, tlast in beats:
+
+        # dropped ahead of a start of frame
+        if not in_frame and not tuser:
+            pixel.append(False)
+            line_error.append(False)
+            frame_error.append(True)
+            continue
+        if not in_frame:
+            in_frame = True
+            column = 0
+            taken = 0
+
+        # a pixel of the frame
+        wrong_length = bool(tlast) != (column == width - 1)
+        pixel.append(True)
+        line_error.append(wrong_length)
+        frame_error.append(wrong_length or (bool(tuser) and taken > 0))
+        taken += 1
+        column = (column + 1) % width
+        if taken == width * height:
+            in_frame = False
+    return pixel, line_error, frame_error
+
+
 def read_hex(path):
     text = Path(path).read_text().split()
     return np.array([int(word, 16) for word in text], dtype=np.int64)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -375,6 +375,69 @@
             check(f"{name}, LEVELS {levels}", good)
 
 
+def flagged(flags):
+    return [index for index, flag in enumerate(flags) if flag]
+
+
+def check_input_flags(model):
+    print("line and frame errors")
+    width, height = 4, 2
+    line = [0, 0, 0, 1]
+
+    # (name, beats as (tuser, tlast), dropped beats, LINE_ERROR beats, FRAME_ERROR beats)
+    cases = [
+        ("clean frame", [(1, 0), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line], [], [], []),
+        ("tlast on the first beat", [(1, 1), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line], [], [0], [0]),
+        ("early on the first line", [(1, 0), (0, 0), (0, 1), (0, 0)] + [(0, last) for last in line], [], [2, 3], [2, 3]),
+        ("late on the first line", [(1, 0), (0, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 1)], [], [3, 4], [3, 4]),
+        ("missing on the last line", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 0), (0, 0)], [], [7], [7]),
+        ("extra tlast in a later line", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 1), (0, 0), (0, 1)], [], [5], [5]),
+        ("tuser inside the frame", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (1, 0), (0, 0), (0, 1)], [], [], [5]),
+        ("tuser with the right tlast", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 0), (1, 1)], [], [], [7]),
+        ("tuser with a wrong tlast", [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (1, 1), (0, 0), (0, 1)], [], [5], [5]),
+        ("dropped beats, one with tlast", [(0, 0), (0, 1), (1, 0), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line],
+         [0, 1], [], [0, 1]),
+    ]
+    for name, beats, dropped, line_expected, frame_expected in cases:
+        pixel, line_error, frame_error = model.input_flags(width, height, beats)
+        good = (len(pixel) == len(beats) and [index for index, one in enumerate(pixel) if not one] == dropped
+                and flagged(line_error) == line_expected and flagged(frame_error) == frame_expected)
+        check(name, good, f"got dropped {[i for i, one in enumerate(pixel) if not one]}, "
+              f"LINE_ERROR {flagged(line_error)}, FRAME_ERROR {flagged(frame_error)}")
+
+    # two frames with a dropped beat between them, the second missing its first tlast
+    first = [(1, 0), (0, 0), (0, 0), (0, 1)] + [(0, last) for last in line]
+    second = [(1, 0), (0, 0), (0, 0), (0, 0)] + [(0, last) for last in line]
+    pixel, line_error, frame_error = model.input_flags(width, height, first + [(0, 1)] + second)
+    check("two frames and a dropped beat between them",
+          flagged([not one for one in pixel]) == [8] and flagged(line_error) == [12] and flagged(frame_error) == [8, 12],
+          f"got LINE_ERROR {flagged(line_error)}, FRAME_ERROR {flagged(frame_error)}")
+
+    # a full-size line pattern sets nothing
+    width, height = 1280, 4
+    beats = [(int(index == 0), int(index % width == width - 1)) for index in range(width * height)]
+    pixel, line_error, frame_error = model.input_flags(width, height, beats)
+    check("clean 1280 x 4 frame", all(pixel) and not any(line_error) and not any(frame_error))
+
+
+def check_beats(folder, model):
+    """Recompute the flags of beats.txt from its tuser and tlast columns."""
+    rows = [[int(field) for field in line.split()] for line in (folder / "beats.txt").read_text().splitlines()]
+    start = 0
+    good = True
+    for width, height, _, _ in model.read_params(folder / "params.txt"):
+        end = start
+        pixels = 0
+        while end < len(rows) and pixels < width * height:
+            pixels += rows[end][2]
+            end += 1
+        beats = [(row[0], row[1]) for row in rows[start:end]]
+        flags = list(zip(*model.input_flags(width, height, beats)))
+        good = good and pixels == width * height and flags == [tuple(bool(value) for value in row[2:]) for row in rows[start:end]]
+        start = end
+    check(f"{folder.name} beats.txt matches input_flags", good and start == len(rows))
+
+
 def check_cases(model):
     print("case files")
     folders = sorted(path.parent for path in (ROOT / "tests" / "cases").glob("*/params.txt"))
@@ -385,6 +448,8 @@
             expected = model.read_hex(folder / f"expected_l{levels}.hex")
             check(f"{folder.name} LEVELS {levels} matches expected_l{levels}.hex",
                   np.array_equal(words, expected))
+        if (folder / "beats.txt").exists():
+            check_beats(folder, model)
 
 
 def main():
@@ -396,7 +461,7 @@
     model = load_model(arguments.model)
 
     for group in (check_exposure, check_reduce, check_expand, check_weights, check_flat,
-                  check_identity, check_chroma, check_formats, check_direct, check_cases):
+                  check_identity, check_chroma, check_formats, check_direct, check_input_flags, check_cases):
         try:
             group(model)
         except Exception as error:
