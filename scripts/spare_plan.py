# Spare-cell cluster places (flow/spare_clusters.tsv) from a placed layout
# usage: python3 scripts/spare_plan.py PLACED.def FLOORPLAN_SETTINGS.tcl OUTPUT.tsv [--tile UM] [--cells N] [--least N] [--clearance UM]
#            [--corner UM] [--source TEXT]
#
# The standard-cell area is cut into square tiles of --tile um. A tile with at least --least cells
# gets one cluster for every --cells cells it holds, rounded up; so the clusters lie on a grid and
# are denser where the logic is dense. A tile's clusters sit at the centres of its cells, split in
# equal counts along the tile's longer spread. No cluster goes into an SRAM keep-out or into the
# channels between the SRAM rows (the macro zone's row gaps of under 150 um, whose global routes
# overflowed in runs r08 to r16), nor within --clearance um of them or --corner um of a keep-out's
# corner; one that would is moved to the nearest cell of its share outside. The table is generated: do not edit it by hand.

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture_units as units  # noqa: E402  (DEF reader)


def fail(message):
    sys.exit("spare_plan.py: " + message)


def tcl_value(text, name):
    match = re.search(r"^set " + re.escape(name) + r" \{(.*)\}\s*$", text, re.M)
    if not match:
        fail("no '" + name + "' in the floorplan settings")
    return match.group(1)


def read_regions(path):
    """SRAM keep-outs and the channels between SRAM rows, as (x0, y0, x1, y1) in um."""
    with open(path) as handle:
        text = handle.read()
    keepouts = [tuple(float(v) for v in box.split()) for box in re.findall(r"\{([-0-9. ]+)\}", tcl_value(text, "keepouts"))]
    if not keepouts:
        fail("no keep-outs in the floorplan settings")
    # Rows of the macro zone: the keep-outs' y spans merged, and the gaps between them
    x0 = min(box[0] for box in keepouts)
    x1 = max(box[2] for box in keepouts)
    spans = sorted((box[1], box[3]) for box in keepouts)
    merged = [list(spans[0])]
    for low, high in spans[1:]:
        if low <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    channels = []
    for (_, top), (bottom, _) in zip(merged, merged[1:]):
        if bottom - top < 150.0:
            channels.append((x0, top, x1, bottom))
    return keepouts, channels


def inside(boxes, x, y):
    hit = np.zeros(len(x), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        hit |= (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
    return hit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("floorplan_settings")
    parser.add_argument("output")
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("--cells", type=int, default=1200)
    parser.add_argument("--least", type=int, default=20)
    parser.add_argument("--clearance", type=float, default=50.0)
    parser.add_argument("--corner", type=float, default=130.0)
    parser.add_argument("--source", default="", help="what the placed layout is, for the table's header")
    args = parser.parse_args()

    die, components, _ = units.read_def(args.placed_def)
    keepouts, channels = read_regions(args.floorplan_settings)
    if len(channels) == 0:
        fail("no channels between SRAM rows found")
    sizes = units.read_macro_sizes(units.LEF_FILES)
    cells = []
    for name, master, cx, cy, orient in components:
        if master != units.SRAM_MASTER and not units.FILL_MASTERS.match(master):
            x0, y0, x1, y1 = units.placed_box(sizes, master, cx, cy, orient)
            cells.append(((x0 + x1) / 2, (y0 + y1) / 2, 0.0))
    if not cells:
        fail("no standard cells in " + args.placed_def)
    xy = np.array(cells)
    x, y = xy[:, 0], xy[:, 1]

    # Clusters keep --clearance um from the keep-outs and channels, where the wires into the SRAM
    # pins and along the channels crowd. With a cluster 78 um west of the bank 2 SRAM's keep-out
    # corner, the first global route overflowed 7 gcell edges there, where release 1.1 had none
    # (runs r17 and r18)
    margin = args.clearance
    near = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in keepouts + channels]
    # and --corner um from the keep-outs' corners, where wires into the SRAM pins turn round the rows
    reach = args.corner
    for x0, y0, x1, y1 in keepouts:
        for cx, cy in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
            near.append((cx - reach, cy - reach, cx + reach, cy + reach))
    allowed = ~inside(near, x, y)

    # Tiles of about --tile um that divide the die evenly, so that no narrow strip is left at an edge
    columns = max(1, int(round((die[2] - die[0]) / args.tile)))
    rows = max(1, int(round((die[3] - die[1]) / args.tile)))
    tile_x = (die[2] - die[0]) / columns
    tile_y = (die[3] - die[1]) / rows
    column = np.minimum(((x - die[0]) // tile_x).astype(int), columns - 1)
    row = np.minimum(((y - die[1]) // tile_y).astype(int), rows - 1)

    clusters = []
    for r in range(rows):
        for c in range(columns):
            members = np.nonzero((row == r) & (column == c))[0]
            if len(members) < args.least:
                continue
            count = int(np.ceil(len(members) / args.cells))
            spread_x = np.ptp(x[members])
            spread_y = np.ptp(y[members])
            order = members[np.argsort(x[members] if spread_x >= spread_y else y[members], kind="stable")]
            for share in np.array_split(order, count):
                cx, cy = x[share].mean(), y[share].mean()
                if not inside(near, np.array([cx]), np.array([cy]))[0]:
                    clusters.append((cx, cy, len(share), r, c))
                    continue
                free = share[allowed[share]]
                if len(free) == 0:
                    continue
                pick = free[np.argmin(np.abs(x[free] - cx) + np.abs(y[free] - cy))]
                clusters.append((x[pick], y[pick], len(share), r, c))

    with open(args.output, "w") as handle:
        handle.write("# Spare-cell clusters: generated by scripts/spare_plan.py; do not edit by hand.\n")
        handle.write("# From the placed layout %s, %d standard cells; tiles of about %.0f um, a cluster for every %d cells\n"
                     % (args.source or os.path.basename(args.placed_def), len(cells), args.tile, args.cells))
        handle.write("# of a tile with at least %d cells, %.0f um or more from the SRAM keep-outs and channels and\n"
                     "# %.0f um from the keep-outs' corners.\n" % (args.least, args.clearance, args.corner))
        handle.write("# Channels between SRAM rows (no cluster):\n")
        for box in channels:
            handle.write("#   channel %.2f %.2f %.2f %.2f\n" % box)
        handle.write("# cluster  x_um  y_um  tile_cells_served\n")
        for index, (cx, cy, served, r, c) in enumerate(clusters):
            handle.write("c%03d %.2f %.2f %d\n" % (index, cx, cy, served))
    print("spare_plan: %d clusters over %d cells (%d in the SRAM channels) -> %s"
          % (len(clusters), len(cells), int(inside(channels, x, y).sum()), args.output))


if __name__ == "__main__":
    main()
