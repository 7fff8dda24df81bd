# Faulty copy of a spliced DEF

import argparse
import re
import sys

# One track of Metal2 and Metal4, and one site
STEP = 480


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one fault that the comparison must find.")
    parser.add_argument("fault", choices=["wire", "component", "unrouted"])
    parser.add_argument("source")
    parser.add_argument("nets", help="patch nets, which are left alone")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.nets) as stream:
        patch_nets = {line.strip() for line in stream if line.strip()}

    section = None
    net = None
    dropping = False
    done = False
    with open(arguments.source) as source, open(arguments.output, "w") as output:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[2] == ";" and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif not done and section == "COMPONENTS" and arguments.fault == "component":
                match = re.search(r"\+ PLACED \( (-?\d+) ", line)
                if match:
                    line = line[:match.start(1)] + str(int(match.group(1)) + STEP) + line[match.end(1):]
                    print(f"spoil: moved component {words[1]} by {STEP} in x")
                    done = True
            elif section == "NETS" and arguments.fault == "unrouted" and (dropping or not done):
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "")
                    dropping = False
                wiring = words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]
                if wiring and net in patch_nets:
                    if not dropping:
                        print(f"spoil: removed the wiring of patch net {net}")
                    dropping = True
                    done = True
                    if line.rstrip().endswith(";"):
                        output.write("      ;\n")
                        dropping = False
                    continue
            elif not done and section == "NETS" and arguments.fault == "wire":
                if words[:1] == ["-"]:
                    net = words[1]
                match = re.search(r"\+ ROUTED \S+ \( (-?\d+) ", line)
                if match and net not in patch_nets:
                    line = line[:match.start(1)] + str(int(match.group(1)) + STEP) + line[match.end(1):]
                    print(f"spoil: moved the first point of net {net} by {STEP} in x")
                    done = True
            output.write(line)
    if not done:
        print(f"spoil: ERROR found nothing to change for a {arguments.fault} fault")
        sys.exit(1)
    print(f"spoil: wrote {arguments.output}")


if __name__ == "__main__":
    main()
