# Layers on which two GDS files of the block differ, and whether only the allowed ones do
# usage: python3 scripts/gds_layer_diff.py RELEASED.gds CHANGED.gds REPORT --allowed L/D,L/D,...
#
# Each layer's shapes, flattened from the top cell, are compared by area (XOR of the two
# regions). Exit 1 if a layer outside --allowed differs or the two top cells differ in name,
# and on a file that can't be read.

import argparse
import os
import sys

import klayout.db as db

# IHP SG13G2 GDS numbers of the routing layers, for the report
NAMES = {(8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
         (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1",
         (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2", (6, 0): "Cont", (1, 0): "Activ",
         (5, 0): "GatPoly"}


def fail(message):
    sys.exit("gds_layer_diff.py: " + message)


def read(path):
    if not os.path.exists(path):
        fail("no file " + path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("report")
    parser.add_argument("--allowed", required=True)
    args = parser.parse_args()
    allowed = set()
    for item in args.allowed.split(","):
        layer, datatype = item.split("/")
        allowed.add((int(layer), int(datatype)))

    a, top_a, layers_a = read(args.released)
    b, top_b, layers_b = read(args.changed)
    lines = []
    misses = []
    if top_a.name != top_b.name:
        misses.append("top cells %s and %s" % (top_a.name, top_b.name))
    keys = sorted(set(layers_a) | set(layers_b))
    changed = 0
    # Hierarchical (deep) regions: the cells are compared once each, not flattened
    store = db.DeepShapeStore()
    store.threads = 4
    for key in keys:
        region_a = db.Region(top_a.begin_shapes_rec(layers_a[key]), store) if key in layers_a else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(layers_b[key]), store) if key in layers_b else db.Region()
        difference = region_a ^ region_b
        name = NAMES.get(key, "%d/%d" % key)
        if difference.is_empty():
            lines.append("same     %-10s %d/%d" % (name, key[0], key[1]))
            continue
        changed += 1
        area = difference.area() * a.dbu * a.dbu
        verdict = "changed " if key in allowed else "CHANGED "
        lines.append("%s %-10s %d/%d  %d polygons, %.2f um2" % (verdict, name, key[0], key[1], difference.count(), area))
        if key not in allowed:
            misses.append("%s (%d/%d) differs, %.2f um2" % (name, key[0], key[1], area))
    head = "gds layers: %s, %d layers compared, %d changed, %d outside the allowed ones" % (
        "FAIL" if misses else "PASS", len(keys), changed, len(misses))
    with open(args.report, "w") as handle:
        handle.write(head + "\n%s against %s\n\n" % (args.changed, args.released) + "\n".join(lines) + "\n")
        for miss in misses:
            handle.write("miss: " + miss + "\n")
    print(head)
    for miss in misses:
        print("  " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
