"""Read the strict antenna deck's report and fail on its markers

Each marker is named by the rule, its place and the instance of the final DEF that holds it (a macro or a
standard cell, whose gate the marker is). A marker of a cumulative metal rule (Ant.b) whose ratio is at most the
allowance stands and is listed; every other marker fails. A report that lacks a rule's category, or a marker
whose place or ratio cannot be read, fails as well.

python3 scripts/antenna_report.py REPORT.lyrdb --def FINAL.def --out REPORT.rpt [--allow RATIO]
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# The rules of the kit's antenna deck, each of which writes a category
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"), sram]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(path, sizes):
    """Boxes of the placed components, in microns"""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND\s+COMPONENTS", text, re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    boxes = []
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + width, y0 + height, name, master))
    return boxes


def find_instance(boxes, x, y):
    """The smallest box that holds the point"""
    best = None
    for x0, y0, x1, y1, name, master in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            area = (x1 - x0) * (y1 - y0)
            if best is None or area < best[0]:
                best = (area, name, master)
    return (best[1], best[2]) if best else ("outside every instance", "")


# The property that each cumulative rule compares with its limit
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
         "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
         "TopVia2": "sum_v1_tv2"}


def marker_ratio(category, texts):
    """The ratio that the marker's rule compared, from the marker's properties, or None"""
    if "_" not in category:
        return None
    key = RATIO.get(category.split("_", 1)[1])
    for text in texts:
        match = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)", text)
        if match and match.group(1) == key:
            return float(match.group(2))
    return None


def marker_centre(values):
    numbers = []
    for value in values:
        text = value.text or ""
        if text.startswith(("polygon:", "box:", "edge-pair:", "path:")):
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
    if len(numbers) < 4:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow", type=float, default=None,
                        help="largest Ant.b ratio that stands (default: none stands)")
    arguments = parser.parse_args()

    lines = []
    failed = False
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        lines.append(f"cannot read {arguments.report}: {error}")
        root = None
        failed = True

    if root is not None:
        categories = {(category.findtext("name") or "").strip("'")
                      for category in root.iter("category") if category.find("name") is not None}
        missing = [rule for rule in RULES if rule not in categories]
        if missing:
            lines.append(f"the report lacks the categories of {', '.join(missing)}")
            failed = True
        items = root.find("items")
        items = [] if items is None else list(items)
        counts = {rule: 0 for rule in RULES}
        markers = []
        for item in items:
            category = (item.findtext("category") or "").strip("'")
            counts[category] = counts.get(category, 0) + 1
            values = item.find("values")
            values = [] if values is None else list(values)
            markers.append((category, marker_centre(values), [value.text or "" for value in values]))
        boxes = None
        if markers:
            try:
                boxes = read_components(arguments.def_file, read_sizes(lef_files()))
            except (OSError, ValueError, KeyError) as error:
                lines.append(f"cannot name the markers' instances: {error}")
                failed = True
        lines.append(f"{len(markers)} antenna markers in {arguments.report}")
        for rule in RULES:
            lines.append(f"  {rule:16s} {counts[rule]}")
        if arguments.allow is not None:
            lines.append(f"a marker of Ant.b with a ratio of at most {arguments.allow:g} stands; every other fails")
        standing = 0
        for category, centre, texts in markers:
            if centre is None:
                failed = True
                lines.append(f"FAIL   marker of {category} without a readable place: {texts}")
                continue
            where = find_instance(boxes, *centre) if boxes else ("", "")
            ratio = marker_ratio(category, texts)
            stands = (arguments.allow is not None and category.startswith("Ant.b_") and ratio is not None
                      and ratio <= arguments.allow)
            if stands:
                standing += 1
            else:
                failed = True
            text = "" if ratio is None else f": ratio {ratio:.1f}"
            lines.append(f"{'stands' if stands else 'FAIL  '} {category} at ({centre[0]:.2f}, {centre[1]:.2f}) um "
                         f"in {where[0]} {where[1]}{text}")
        lines.append(f"{standing} markers stand, {len(markers) - standing} fail")

    lines.append("antenna-report: FAIL" if failed else "antenna-report: PASS")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    if len(lines) > 60:
        print(f"... {len(lines) - 60} more lines in {arguments.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
