#!/usr/bin/env python3
# Rev B report figures

import argparse
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^revb: (\S+) (func|shift): (slow|fast) (setup|hold|transition) (.*)$")
SLACK = re.compile(r"^WNS (-?\d+\.\d+) ns, (\d+) endpoints failing$")
TRANSITION = re.compile(r"^(\d+\.\d+) ns at (\S+), limit (\d+\.\d+) ns, slack (-?\d+\.\d+) ns, (\d+) pins over$")
SIGNOFF_SLEW = re.compile(r"worst (\S+) (\d+(?:\.\d+)?) ns \(at most (\d+(?:\.\d+)?)\)")


class Unreadable(Exception):
    pass


def read_reports(paths):
    figures = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for line in lines:
            match = LINE.match(line)
            if not match:
                continue
            _, mode, corner, kind, rest = match.groups()
            key = (mode, corner, kind)
            if key in figures:
                raise Unreadable(f"{path}: a second {mode} {corner} {kind} line: {line}")
            if kind == "transition":
                parsed = TRANSITION.match(rest)
                if not parsed:
                    raise Unreadable(f"{path}: unparsed line: {line}")
                slew, pin, limit, slack, over = parsed.groups()
                figures[key] = {"value": float(slew), "pin": pin, "limit": float(limit), "slack": float(slack),
                                "count": int(over)}
            else:
                parsed = SLACK.match(rest)
                if not parsed:
                    raise Unreadable(f"{path}: unparsed line: {line}")
                figures[key] = {"value": float(parsed.group(1)), "count": int(parsed.group(2))}
    missing = [" ".join(key) for key in expected_keys() if key not in figures]
    if missing:
        raise Unreadable("missing report lines: " + ", ".join(missing))
    return figures


def expected_keys():
    return [(mode, corner, kind) for mode in MODES for corner in CORNERS for kind in ("setup", "hold", "transition")]


def stop(arguments):
    tolerance = arguments.tolerance
    figures = read_reports(arguments.reports)
    failures = []
    for mode, corner, kind in expected_keys():
        figure = figures[(mode, corner, kind)]
        if kind == "transition":
            allowed = figure["limit"] - tolerance
            state = "met" if figure["slack"] >= tolerance else "not met"
            print(f"eco-stop: {mode} {corner} transition {figure['value']:.3f} ns at {figure['pin']},"
                  f" at most {allowed:.3f} ns: {state}")
        else:
            state = "met" if figure["value"] >= tolerance else "not met"
            print(f"eco-stop: {mode} {corner} {kind} WNS {figure['value']:.3f} ns, at least {tolerance:.3f} ns: {state}")
        if state != "met":
            failures.append(f"{mode} {corner} {kind}")
    if failures:
        print(f"eco-stop: not met ({', '.join(failures)}), so another repeat is needed")
        return 1
    print(f"eco-stop: met with a tolerance of {tolerance:.3f} ns")
    return 0


def signoff_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    figures = {}
    slews = {item["name"]: item["text"] for item in report["checks"]["electrical"]["items"]}
    for mode in MODES:
        for corner, name in CORNERS.items():
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{name}_ns"
                if key not in report["figures"]:
                    raise Unreadable(f"{path} has no figure {key}")
                figures[(mode, corner, kind)] = {"value": report["figures"][key]}
            text = slews.get(f"slew/{mode}/{name}")
            parsed = SIGNOFF_SLEW.search(text or "")
            if not parsed:
                raise Unreadable(f"{path}: no worst transition in slew/{mode}/{name}: {text}")
            figures[(mode, corner, "transition")] = {"value": float(parsed.group(2)), "pin": parsed.group(1)}
    return figures


def compare(arguments):
    signoff = signoff_figures(arguments.signoff)
    report = read_reports(arguments.reports)
    print(f"{'Figure':34} {'Sign-off':>10} {'ECO report':>11} {'Difference':>11}")
    worst = 0.0
    for mode, corner, kind in expected_keys():
        key = (mode, corner, kind)
        label = f"{mode} {corner} {'worst transition' if kind == 'transition' else kind + ' WNS'}"
        difference = report[key]["value"] - signoff[key]["value"]
        worst = max(worst, abs(difference))
        print(f"{label:34} {signoff[key]['value']:10.4f} {report[key]['value']:11.3f} {difference:+11.4f}")
        if kind == "transition" and report[key]["pin"] != signoff[key]["pin"]:
            print(f"  worst pin differs: sign-off {signoff[key]['pin']}, ECO report {report[key]['pin']}")
    print(f"eco-correlation: largest difference {worst:.4f} ns, tolerance {arguments.tolerance:.3f} ns")
    if worst > arguments.tolerance:
        print("eco-correlation: FAIL, the difference exceeds the stop test's tolerance")
        return 1
    print("eco-correlation: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Stop test and sign-off correlation of the rev B ECO's reports")
    commands = parser.add_subparsers(dest="command", required=True)
    stop_parser = commands.add_parser("stop", help="judge a repeat's reports of both modes")
    stop_parser.add_argument("tolerance", type=float)
    stop_parser.add_argument("reports", nargs=2)
    compare_parser = commands.add_parser("compare", help="compare the reports with sign-off's report.json")
    compare_parser.add_argument("tolerance", type=float)
    compare_parser.add_argument("signoff")
    compare_parser.add_argument("reports", nargs=2)
    arguments = parser.parse_args()
    try:
        return stop(arguments) if arguments.command == "stop" else compare(arguments)
    except Unreadable as error:
        print(f"eco-{arguments.command}: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
