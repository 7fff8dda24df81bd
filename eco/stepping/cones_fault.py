#!/usr/bin/env python3
# Bad input for the proof of the unchanged sinks: a change that random patterns miss
#
# Copies the dump of the patched synthesized netlist and gives one register's data pin an XOR with the AND of
# 24 other registers' outputs. The data pin then differs from the base only where those 24 outputs are all high,
# one pattern in 2^24, so the 4,096 random patterns of the register comparison find no difference and only the
# proof can. Prints the faulted register's name.

import argparse

WIDTH = 24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="dump of the patched synthesized netlist")
    parser.add_argument("--out", required=True, help="faulted copy of the dump")
    args = parser.parse_args()

    rows = [line.rstrip("\n").split("\t") for line in open(args.new)]
    pins = {}
    for fields in rows:
        if fields[0] == "pin":
            pins.setdefault(fields[1], {})[fields[3]] = (fields[2], fields[5])
    registers = sorted(inst for inst, inst_pins in pins.items()
                       if "D" in inst_pins and "Q" in inst_pins and inst_pins["D"][0].startswith("sg13g2_dfrbp"))
    target = registers[len(registers) // 2]
    others = [r for r in registers if r != target][:WIDTH]
    data = pins[target]["D"][1]

    out = []
    for fields in rows:
        if fields[0] == "pin" and fields[1] == target and fields[3] == "D":
            fields = fields[:5] + ["fault_data"]
        out.append("\t".join(fields))
    previous = pins[others[0]]["Q"][1]
    for index, other in enumerate(others[1:]):
        name = "fault_and_%d" % index
        net = "fault_and_net_%d" % index
        out.append("pin\t%s\tsg13g2_and2_1\tA\tINPUT\t%s" % (name, previous))
        out.append("pin\t%s\tsg13g2_and2_1\tB\tINPUT\t%s" % (name, pins[other]["Q"][1]))
        out.append("pin\t%s\tsg13g2_and2_1\tX\tOUTPUT\t%s" % (name, net))
        previous = net
    out.append("pin\tfault_xor\tsg13g2_xor2_1\tA\tINPUT\t%s" % data)
    out.append("pin\tfault_xor\tsg13g2_xor2_1\tB\tINPUT\t%s" % previous)
    out.append("pin\tfault_xor\tsg13g2_xor2_1\tX\tOUTPUT\tfault_data")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(target.replace("\\", ""))


if __name__ == "__main__":
    main()
