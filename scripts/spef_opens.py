#!/usr/bin/env python3
"""Nets whose extracted resistor network leaves a pin apart from the others.

Reads a SPEF file and lists every net with two or more connections in *CONN whose *RES section does not join
them all into one network. The router's wire can be whole while the extraction drops a branch of it, and sign-off
fails such a net for partial parasitics, so the flow routes each listed net again.

    spef_opens.py FILE.spef [--out LIST] [--none]

--out writes the names one to a line. --none fails (exit 1) when a net is listed. A file that has no *D_NET, or a
net section that does not end, fails (exit 2).
"""

import argparse
import re
import sys


def open_nets(path):
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    edges = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                if net is not None:
                    raise ValueError(f"{path}:{number}: *D_NET before the *END of {net}")
                net = line.split()[1]
                pins = []
                edges = []
                section = "net"
                nets += 1
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                parent = {}

                def root(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent[parent[node]]
                        node = parent[node]
                    return node

                for a, b in edges:
                    parent[root(a)] = root(b)
                if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
                    opens.append(names.get(net, net))
                net = None
                section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                pins.append(line.split()[1])
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    edges.append((fields[1], fields[2]))
    if net is not None:
        raise ValueError(f"{path}: the net {net} has no *END")
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET")
    return nets, opens


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--out")
    parser.add_argument("--none", action="store_true", help="fail when a net is listed")
    arguments = parser.parse_args()
    try:
        nets, opens = open_nets(arguments.spef)
    except (OSError, ValueError) as error:
        print(f"spef_opens: FAIL: {error}")
        return 2
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.writelines(f"{name}\n" for name in opens)
    print(f"spef_opens: {len(opens)} of {nets} nets of {arguments.spef} with a pin apart: {' '.join(opens[:20])}")
    if arguments.none:
        print("spef_opens: FAIL" if opens else "spef_opens: PASS")
        return 1 if opens else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
