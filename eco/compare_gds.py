# Mask comparison of two GDS files

import argparse
import re
import sys
import time

import klayout.db as kdb

# Layers that a metal-only change may touch
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def layer_names(path):
    """Map (layer, datatype) to a name such as Metal2.drawing, from a KLayout layer properties file."""
    with open(path) as stream:
        text = stream.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    return names


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose geometry differs between two files.")
    parser.add_argument("base")
    parser.add_argument("spliced")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    names = layer_names(arguments.layers)

    layouts = []
    for path in (arguments.base, arguments.spliced):
        print(f"masks: reading {path}", flush=True)
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    base, spliced = layouts
    if base.top_cell().name != spliced.top_cell().name:
        print(f"masks: FAIL top cells {base.top_cell().name} and {spliced.top_cell().name} differ")
        return 1
    pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    # XOR each layer over the whole hierarchy
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    changed = []
    base_layers = []
    for pair in pairs:
        start = time.time()
        regions = []
        for layout in layouts:
            index = layout.find_layer(*pair)
            iterator = layout.top_cell().begin_shapes_rec(index) if index is not None else None
            regions.append(kdb.Region(iterator, store) if iterator else kdb.Region())
        difference = regions[0] ^ regions[1]
        difference.flatten()
        name = names.get(pair, "unnamed")
        count = difference.count()
        if count:
            box = difference.bbox()
            unit = base.dbu
            print(f"masks: {pair[0]}/{pair[1]} {name}: {count} polygons differ, within "
                  f"({box.left * unit:.2f} {box.bottom * unit:.2f}) ({box.right * unit:.2f} {box.top * unit:.2f}) um "
                  f"({time.time() - start:.0f} s)", flush=True)
            changed.append(name)
            if name.split(".")[0] not in METAL_STACK:
                base_layers.append(name)
        else:
            print(f"masks: {pair[0]}/{pair[1]} {name}: same ({time.time() - start:.0f} s)", flush=True)

    masks = sorted({name.split(".")[0] for name in changed}, key=lambda mask: (mask not in METAL_STACK,
                   METAL_STACK.index(mask) if mask in METAL_STACK else 0, mask))
    print(f"masks: {len(pairs)} layers compared, {len(changed)} differ")
    print(f"masks: masks changed ({len(masks)}): {' '.join(masks) or 'none'}")
    if base_layers:
        print(f"masks: FAIL layers outside the metal stack differ: {' '.join(base_layers)}")
        return 1
    print("masks: PASS, only the metal stack differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
