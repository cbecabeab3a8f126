"""Mask layers whose shapes differ between two GDS files of one design"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers below M1 (devices, implants and local interconnect), which a metal-only change must leave alone
FRONT_END = {"well", "p_sub", "fin", "gate", "gcut", "active", "nselect", "pselect", "sdt", "slvt", "lvt", "sramdrc",
             "sramvt", "lig", "lisd", "v0"}


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name", ""), entry.findtext("source", "")
        found = re.match(r"^(\d+)/(\d+)", source)
        words = name.split()
        if found and len(words) >= 4:
            names[(int(found.group(1)), int(found.group(2)))] = f"{words[3]} {' '.join(words[4:])}".strip()
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    names = layer_names(args.layers)

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        print(f"reading {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        print(f"FAIL  top cells differ: {tops[0].name} and {tops[1].name}")
        return 1

    # Compare each layer by XOR, the hierarchy kept
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed, front = [], []
    for key in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get(key, "unnamed")
        print(f"layer {key[0]}/{key[1]} {name}: {count} shapes differ", flush=True)
        if count:
            changed.append(f"{key[0]}/{key[1]} {name}")
            if name.split()[0].lower() in FRONT_END:
                front.append(f"{key[0]}/{key[1]} {name}")
    print(f"changed layers: {', '.join(changed) if changed else 'none'}")
    print(f"{'FAIL' if front else 'PASS'}  front-end layers unchanged" + (f"; changed: {', '.join(front)}" if front else ""))
    return 1 if front else 0


if __name__ == "__main__":
    sys.exit(main())
