# Comparison of a spliced DEF with its base

import argparse
import collections
import sys

from def_text import DefError, def_vias, net_parts, read_lef, read_statements, wiring_shapes

failures = []


def fail(message):
    failures.append(message)
    print(f"compare: FAIL {message}")


def compare_named(what, base, spliced, show=5):
    """Compare two lists of (key, text) statements by key and give the added, removed and changed keys."""
    base_map = dict(base)
    spliced_map = dict(spliced)
    if len(base_map) != len(base) or len(spliced_map) != len(spliced):
        raise DefError(f"{what} has repeated names")
    added = sorted(set(spliced_map) - set(base_map))
    removed = sorted(set(base_map) - set(spliced_map))
    changed = sorted(key for key in set(base_map) & set(spliced_map)
                     if base_map[key].split() != spliced_map[key].split())
    print(f"compare: {what}: {len(base_map)} in the base, {len(spliced_map)} spliced, "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} changed")
    for label, keys in (("added", added), ("removed", removed), ("changed", changed)):
        for key in keys[:show]:
            print(f"compare:   {what} {label}: {key}")
        if len(keys) > show:
            print(f"compare:   ... and {len(keys) - show} more {label}")
    return added, removed, changed


def main():
    parser = argparse.ArgumentParser(description="Compare a spliced DEF with its base DEF.")
    parser.add_argument("base")
    parser.add_argument("spliced")
    parser.add_argument("nets", help="patch nets, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with the layers and vias")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        patch_nets = [line.strip() for line in stream if line.strip()]
    if not patch_nets:
        raise DefError(f"{arguments.nets} names no net")
    print(f"compare: base {arguments.base}")
    print(f"compare: spliced {arguments.spliced}")
    print(f"compare: {len(patch_nets)} patch nets in {arguments.nets}")
    base_lines, base = read_statements(arguments.base)
    spliced_lines, spliced = read_statements(arguments.spliced)

    # Header, rows and tracks
    if base_lines != spliced_lines:
        differing = sum(1 for first, second in zip(base_lines, spliced_lines) if first != second)
        fail(f"the lines outside the sections differ ({differing} lines, "
             f"{len(base_lines)} against {len(spliced_lines)})")
    else:
        print(f"compare: header, rows and tracks: {len(base_lines)} lines, all the same")

    # Sections other than the nets
    for section in sorted(set(base) | set(spliced)):
        if section == "NETS":
            continue
        if section not in base or section not in spliced:
            fail(f"section {section} is only in one DEF")
            continue
        if section == "BLOCKAGES":
            same = sorted(text.split() for _, text in base[section][1]) == \
                sorted(text.split() for _, text in spliced[section][1])
            print(f"compare: blockages: {len(base[section][1])}, {'all the same' if same else 'DIFFERENT'}")
            if not same:
                fail("blockages differ")
            continue
        what = {"COMPONENTS": "components", "PINS": "pins", "SPECIALNETS": "special nets", "VIAS": "vias"}.get(
            section, section.lower())
        added, removed, changed = compare_named(what, base[section][1], spliced[section][1])
        if added or removed or changed:
            fail(f"{what} differ")

    # Components in detail
    # Each component is compared word by word above, which covers master, place, orientation and status.
    if "COMPONENTS" in base:
        fills = sum(1 for _, text in base["COMPONENTS"][1] if " sg13g2_fill_" in text)
        print(f"compare: components include {fills} fill cells")

    # Nets
    base_nets = {name: net_parts(text) for name, text in base["NETS"][1]}
    spliced_nets = {name: net_parts(text) for name, text in spliced["NETS"][1]}
    added = sorted(set(spliced_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(spliced_nets))
    common = set(base_nets) & set(spliced_nets)
    connections = sorted(name for name in common if base_nets[name][1] != spliced_nets[name][1])
    attributes = sorted(name for name in common if base_nets[name][2] != spliced_nets[name][2])
    wiring = sorted(name for name in common if base_nets[name][3] != spliced_nets[name][3])
    print(f"compare: nets: {len(base_nets)} in the base, {len(spliced_nets)} spliced")
    print(f"compare: nets added {len(added)}, removed {len(removed)}, with other connections {len(connections)}, "
          f"other attributes {len(attributes)}, other wiring {len(wiring)}")
    touched = sorted(set(added) | set(removed) | set(connections) | set(attributes) | set(wiring))
    for name in touched:
        changes = [label for label, names in (("added", added), ("removed", removed), ("connections", connections),
                                              ("attributes", attributes), ("wiring", wiring)) if name in names]
        owner = "patch net" if name in patch_nets else "NOT A PATCH NET"
        print(f"compare:   net {name}: {', '.join(changes)} ({owner})")
        if name not in patch_nets:
            fail(f"net {name} changed but is not a patch net")

    # Routing of the patch nets
    unrouted = 0
    for name in patch_nets:
        if name not in spliced_nets:
            fail(f"patch net {name} is not in the spliced DEF")
            continue
        _, pins, _, words = spliced_nets[name]
        if len(pins) > 1 and "ROUTED" not in words:
            unrouted += 1
            fail(f"patch net {name} has {len(pins)} pins and no wiring")
        if name not in touched:
            print(f"compare:   patch net {name} is unchanged")
    print(f"compare: patch nets unrouted: {unrouted}")

    # Masks
    # The shapes of every changed net are pooled by layer in each DEF, so that a shape which moved from one net
    # to another at the same place counts as unchanged.
    units = next(int(line.split()[3]) for line in base_lines if line.startswith("UNITS DISTANCE MICRONS"))
    layers, lef_vias = read_lef(arguments.lef, units)
    block_vias = def_vias(base.get("VIAS", (0, []))[1])
    block_vias.update(def_vias(spliced.get("VIAS", (0, []))[1]))
    pools = {}
    for label, nets in (("base", base_nets), ("spliced", spliced_nets)):
        pool = collections.Counter()
        for name in touched:
            if name in nets:
                pool.update(wiring_shapes(nets[name][3], layers, lef_vias, block_vias))
        pools[label] = pool
    gained = pools["spliced"] - pools["base"]
    lost = pools["base"] - pools["spliced"]
    masks = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT") or name == "GatPoly"]
    masks += sorted({layer for layer, _ in list(gained) + list(lost) if layer not in masks})
    changed_masks = []
    for mask in masks:
        plus = sum(count for (layer, _), count in gained.items() if layer == mask)
        minus = sum(count for (layer, _), count in lost.items() if layer == mask)
        if plus or minus:
            changed_masks.append(mask)
            print(f"compare: mask {mask}: {plus} shapes added, {minus} removed")
    unchanged = [mask for mask in masks if mask not in changed_masks]
    print(f"compare: masks changed ({len(changed_masks)}): {' '.join(changed_masks) or 'none'}")
    print(f"compare: masks unchanged ({len(unchanged)}): {' '.join(unchanged)}")


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        fail(f"the comparison could not run: {error!r}")
    if failures:
        print(f"compare: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("compare: PASS")
