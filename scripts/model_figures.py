#!/usr/bin/env python3
"""Tables of the hand-off timing models' figures, for the integration notes.

Reads the functional-mode Liberty models of both revisions at the slow and fast corners, as make handoff writes
them, and writes reStructuredText tables of the clock insertion delays and of the worst arc of each port group.
Every group must have arcs in every model; a missing file, pin group or table stops the script with an error.

    python3 scripts/model_figures.py --run NAME build/handoff/reva build/handoff/revb > doc/model_figures.rst
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
LOAD_PF = 0.015

# (label, direction, arc kind, name test)
GROUPS = [
    ("``s_axis_*`` inputs", "input", "setup", lambda n: n.startswith("s_axis_") and n != "s_axis_tready"),
    ("", "input", "hold", lambda n: n.startswith("s_axis_") and n != "s_axis_tready"),
    ("``s_axis_tready``", "output", "clock to output", lambda n: n == "s_axis_tready"),
    ("``m_axis_tready``", "input", "setup", lambda n: n == "m_axis_tready"),
    ("", "input", "hold", lambda n: n == "m_axis_tready"),
    ("``m_axis_*`` outputs", "output", "clock to output", lambda n: n.startswith("m_axis_") and n != "m_axis_tready"),
    ("``s_axil_*`` inputs", "input", "setup", lambda n: n.startswith("s_axil_")),
    ("", "input", "hold", lambda n: n.startswith("s_axil_")),
    ("``s_axil_*`` outputs, irq", "output", "clock to output", lambda n: n.startswith("s_axil_") or n == "irq"),
    ("``scan_in*``", "input", "setup", lambda n: n.startswith("scan_in")),
    ("", "input", "hold", lambda n: n.startswith("scan_in")),
    ("``scan_out*``", "output", "clock to output", lambda n: n.startswith("scan_out")),
    ("``core_rst_n``, ``cfg_rst_n``", "input", "setup", lambda n: n in ("core_rst_n", "cfg_rst_n")),
]
KIND_TYPES = {"setup": ("setup_rising",), "hold": ("hold_rising",), "clock to output": ("rising_edge",)}
KIND_TABLES = {
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
    "clock to output": ("cell_rise", "cell_fall"),
}


def block_end(text, start):
    """Index just past the brace block that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


def table_value(body, load):
    """A scalar table's value, or a one-dimensional load table's value at the load."""
    values = re.search(r'values\(\s*"([^)]*)"\s*\)', body)
    if not values:
        raise ValueError("a table without values")
    values = numbers(values.group(1))
    index = re.search(r'index_1\(\s*"([^)]*)"\s*\)', body)
    if not index:
        if len(values) != 1:
            raise ValueError("a table without an index has more than one value")
        return values[0]
    index = numbers(index.group(1))
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("a two-dimensional or malformed table")
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[place - 1], index[place], values[place - 1], values[place]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path):
    """{pin: {"direction": str, "arcs": [(timing_type, related_pin, {table: value})]}}"""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {match.group(1)} has no direction")
        arcs = []
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            timing_body = body[timing.end() - 1:block_end(body, timing.end() - 1)]
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing_body)
            tables = {}
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{", timing_body):
                table_body = timing_body[table.end() - 1:block_end(timing_body, table.end() - 1)]
                tables[table.group(1)] = table_value(table_body, LOAD_PF)
            arcs.append((kind.group(1) if kind else "", related.group(1) if related else "", tables))
        pins[match.group(1)] = {"direction": direction.group(1), "arcs": arcs}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def group_figure(pins, direction, kind, test, where):
    worst = None
    clocks = set()
    for name, pin in pins.items():
        if pin["direction"] != direction or not test(name):
            continue
        for timing_type, related, tables in pin["arcs"]:
            if timing_type not in KIND_TYPES[kind]:
                continue
            for table in KIND_TABLES[kind]:
                if table in tables:
                    worst = tables[table] if worst is None else max(worst, tables[table])
                    clocks.add(related)
    if worst is None:
        raise ValueError(f"{where}: no {kind} arc on any {direction} of the group")
    return worst, clocks


def insertion(pins, clock, where):
    if clock not in pins:
        raise ValueError(f"{where}: no pin {clock}")
    found = {}
    for timing_type, related, tables in pins[clock]["arcs"]:
        if timing_type in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
            found[timing_type] = tables["cell_rise"]
    if len(found) != 2:
        raise ValueError(f"{where}: {clock} lacks a clock tree path")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="name of the run whose databases the models come from")
    parser.add_argument("reva", help="rev A's hand-off folder")
    parser.add_argument("revb", help="rev B's hand-off folder")
    args = parser.parse_args()

    models = {}
    for revision, folder in (("A", args.reva), ("B", args.revb)):
        for corner in CORNERS:
            path = Path(folder) / f"ife_top_func_{corner}.lib"
            models[revision, corner] = read_model(path)

    out = [
        ".. Generated by scripts/model_figures.py from the functional-mode timing models of make handoff;",
        f"   do not edit. Run {args.run}.",
        "",
        "Clock insertion delay, rising edge, from each clock pin to the block's earliest and latest sink:",
        "",
    ]
    rows = []
    for clock in ("core_clk", "cfg_clk"):
        row = [f"``{clock}``"]
        for revision in ("A", "B"):
            for corner in CORNERS:
                low, high = insertion(models[revision, corner], clock, f"rev {revision} {corner}")
                row.append(f"{low:.3f} to {high:.3f} ns")
        rows.append(row)
    out.append(table(["Clock", "Rev A slow", "Rev A fast", "Rev B slow", "Rev B fast"], rows))
    out += [
        "",
        f"Worst arc of each port group, from the clock pin; clock to output at {LOAD_PF * 1000:.0f} fF:",
        "",
    ]
    rows = []
    for label, direction, kind, test in GROUPS:
        row = [label, kind]
        for revision in ("A", "B"):
            for corner in CORNERS:
                worst, clocks = group_figure(models[revision, corner], direction, kind, test,
                                             f"rev {revision} {corner} {label or 'hold'}")
                row.append(f"{worst:.3f} ns")
        rows.append(row)
    out.append(table(["Ports", "Arc", "Rev A slow", "Rev A fast", "Rev B slow", "Rev B fast"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"model_figures: FAIL: {error}")
