#!/usr/bin/env python3
"""Timing models against the flat design, port group by port group"""

import argparse
import sys
from pathlib import Path

GROUPS = [
    ("s_axis_* inputs", lambda name, direction: name.startswith("s_axis_") and direction == "in"),
    ("s_axis_tready", lambda name, direction: name == "s_axis_tready"),
    ("m_axis_* outputs", lambda name, direction: name.startswith("m_axis_") and direction == "out"),
    ("m_axis_tready", lambda name, direction: name == "m_axis_tready"),
    ("s_axil_* inputs", lambda name, direction: name.startswith("s_axil_") and direction == "in"),
    ("s_axil_* outputs, irq", lambda name, direction: direction == "out" and (name.startswith("s_axil_") or name == "irq")),
    ("scan_in*", lambda name, direction: name.startswith("scan_in")),
    ("scan_out*", lambda name, direction: name.startswith("scan_out")),
    ("scan_en, test_mode", lambda name, direction: name in ("scan_en", "test_mode")),
    ("core_rst_n, cfg_rst_n", lambda name, direction: name in ("core_rst_n", "cfg_rst_n")),
]
SIDES = ("max", "min")


class Unreadable(Exception):
    pass


def group_of(name, direction):
    for label, test in GROUPS:
        if test(name, direction):
            return label
    raise Unreadable(f"port {name} ({direction}) is in no port group")


def read_slacks(path):
    """Worst slack of each group and side, None where no port of the group has a path."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    worst = {}
    ports = {}
    means = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 5:
                _, name, direction, side, value = fields
                if direction not in ("in", "out") or side not in SIDES:
                    raise ValueError
                slack = None if value == "none" else float(value)
                ports[(name, direction, side)] = slack is not None
                key = (group_of(name, direction), side)
                if slack is not None and (worst.get(key) is None or slack < worst[key]):
                    worst[key] = slack
                else:
                    worst.setdefault(key, None)
            elif fields[0] == "mean" and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == "reference" and len(fields) == 4:
                float(fields[3])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if not ports:
        raise Unreadable(f"no port slacks in {path}")
    return worst, ports, means


def text(value):
    return "-" if value is None else f"{value:+.3f}"


def compare(results, cases, subfolder, tolerance, uncompared):
    """Rows of the table, the worst difference of each revision, corner, group and side, and the failures."""
    failures = []
    rows = []
    summary = {}
    for case in cases:
        folder = results / case / subfolder
        print(f"model_compare: comparing {case}{' with ' + subfolder if subfolder else ''}")
        try:
            flat, flat_ports, means = read_slacks(folder / "flat.tsv")
            model, model_ports, _ = read_slacks(folder / "model.tsv")
        except Unreadable as error:
            failures.append(f"{case}: {error}")
            continue
        if not means:
            failures.append(f"{case}: no mean register arrival in the flat results")
        if set(flat_ports) != set(model_ports):
            failures.append(f"{case}: the flat design and the model have different ports")
        for port in sorted(set(flat_ports) & set(model_ports)):
            if flat_ports[port] != model_ports[port]:
                where = "flat design" if flat_ports[port] else "model"
                failures.append(f"{case}: {port[0]} {port[2]} is timed in the {where} only")
        revision, mode, corner = case.split("_")[:3]
        for label, _ in GROUPS:
            cells = [case, label]
            for side in SIDES:
                flat_slack = flat.get((label, side))
                model_slack = model.get((label, side))
                difference = None
                if (flat_slack is None) != (model_slack is None):
                    failures.append(f"{case}: {label} {side} slack in one view only")
                elif flat_slack is not None:
                    difference = model_slack - flat_slack
                    if (mode, label, side) in uncompared:
                        cells += [text(flat_slack), text(model_slack), "not compared"]
                        continue
                    if tolerance is not None and abs(difference) > tolerance:
                        failures.append(f"{case}: {label} {'setup' if side == 'max' else 'hold'} differs by "
                                        f"{difference:+.3f} ns")
                    key = (revision, corner, label, side)
                    if key not in summary or abs(difference) > abs(summary[key][0]):
                        summary[key] = (difference, case)
                cells += [text(flat_slack), text(model_slack), text(difference)]
            rows.append(cells)
    return rows, summary, failures


def report(rows, summary, title):
    header = ["case", "port group", "setup flat", "model", "difference", "hold flat", "model", "difference"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(f"model_compare: {title}")
    for revision, corner in sorted({key[:2] for key in summary}, key=lambda pair: (pair[0], pair[1] != "slow")):
        for label, _ in GROUPS:
            for side in SIDES:
                if (revision, corner, label, side) in summary:
                    difference, case = summary[(revision, corner, label, side)]
                    check = "setup" if side == "max" else "hold"
                    print(f"  {revision}  {corner:<4}  {label:<24} {check:<5}  {difference:+.3f} ns  ({case})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--results", type=Path, required=True, help="folder of the cases")
    parser.add_argument("--informational", metavar="SUBFOLDER",
                        help="subfolder of each case with a second pair of runs, printed but not judged")
    parser.add_argument("--uncompared", action="append", default=[], metavar="MODE:GROUP:SIDE",
                        help="a group and side (max or min) printed but left out of the verdict in one mode")
    parser.add_argument("cases", nargs="+", help="revision_mode_corner")
    arguments = parser.parse_args()
    uncompared = set()
    for item in arguments.uncompared:
        parts = item.split(":")
        if len(parts) != 3 or parts[1] not in [label for label, _ in GROUPS] or parts[2] not in SIDES:
            parser.error(f"cannot read --uncompared {item}")
        uncompared.add(tuple(parts))

    # Compare the runs of the verdict
    rows, summary, failures = compare(arguments.results, arguments.cases, "", arguments.tolerance, uncompared)
    report(rows, summary, f"worst difference of each port group, model minus flat, "
                          f"tolerance {arguments.tolerance:.3f} ns")

    # Print the second pair of runs without judging it
    if arguments.informational:
        rows, summary, unreadable = compare(arguments.results, arguments.cases, arguments.informational, None,
                                            uncompared)
        failures += [f"{arguments.informational}: {failure}" for failure in unreadable]
        report(rows, summary, f"worst difference of each port group with the runs in {arguments.informational}, "
                              f"model minus flat, not judged")

    for failure in failures:
        print(f"model_compare: {failure}")
    if failures:
        print(f"model_compare: FAIL, {len(failures)} differences or unreadable inputs")
        return 1
    print(f"model_compare: PASS, {len(arguments.cases)} cases within {arguments.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
