# Splice routed patch nets into the patched DEF

import argparse
import sys

from def_text import DefError, def_vias, net_parts, read_statements


def main():
    parser = argparse.ArgumentParser(description="Copy the patched DEF, taking the patch nets from the routed DEF.")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        patch_nets = [line.strip() for line in stream if line.strip()]
    if not patch_nets:
        raise DefError(f"{arguments.nets} names no net")
    print(f"splice: {len(patch_nets)} patch nets from {arguments.nets}")

    # Collect the routed patch nets
    print(f"splice: reading {arguments.routed}")
    _, routed_sections = read_statements(arguments.routed, {"NETS", "VIAS"})
    routed = {name: text for name, text in routed_sections["NETS"][1] if name in patch_nets}
    routed_vias = def_vias(routed_sections.get("VIAS", (0, []))[1])
    missing = [name for name in patch_nets if name not in routed]
    if missing:
        raise DefError(f"{arguments.routed} lacks the patch nets {' '.join(missing)}")

    # Copy the patched DEF, replacing the patch nets
    print(f"splice: reading {arguments.patched}")
    _, patched_sections = read_statements(arguments.patched, {"VIAS"})
    patched_vias = def_vias(patched_sections.get("VIAS", (0, []))[1])
    replaced = {}
    section = None
    statement = []
    with open(arguments.patched) as source, open(arguments.output, "w") as output:
        for line in source:
            words = line.split()
            if section is None:
                if len(words) == 3 and words[0] == "NETS" and words[2] == ";":
                    section = "NETS"
                output.write(line)
                continue
            if words == ["END", "NETS"]:
                section = None
                output.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1]
            if name in routed:
                old = net_parts("".join(statement))
                new = net_parts(routed[name])
                if old[1] != new[1]:
                    raise DefError(f"net {name} has other connections in {arguments.routed}")
                output.write(routed[name] + "\n")
                replaced[name] = new
            else:
                output.write("".join(statement))
            statement = []
    missing = [name for name in patch_nets if name not in replaced]
    if missing:
        raise DefError(f"{arguments.patched} lacks the patch nets {' '.join(missing)}")

    # Check the routed patch nets
    # A via that the routed DEF defines for itself would be missing from the spliced DEF.
    for name in patch_nets:
        _, connections, _, wiring = replaced[name]
        if len(connections) > 1 and "ROUTED" not in wiring:
            raise DefError(f"patch net {name} has {len(connections)} pins but no wiring")
        foreign = sorted({word for word in wiring if word in routed_vias and word not in patched_vias})
        if foreign:
            raise DefError(f"patch net {name} uses vias that only the routed DEF defines: {' '.join(foreign)}")
        print(f"splice: {name}, {len(connections)} pins, {wiring.count('NEW') + 1 if wiring else 0} wiring parts")
    print(f"splice: wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"splice: ERROR {error}")
        sys.exit(1)
