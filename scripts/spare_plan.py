# Spare-cell cluster places (flow/spare_clusters.tsv) from a placed layout
# usage: python3 scripts/spare_plan.py PLACED.def FLOORPLAN_SETTINGS.tcl OUTPUT.tsv [--tile UM] [--cells N] [--least N] [--clearance UM] [--gap UM]
#            [--corner UM] [--group UM] [--near UM] [--ungated-bound UM] [--source TEXT]
#
# The standard-cell area is cut into square tiles of --tile um. A tile with at least --least cells
# gets one cluster for every --cells cells it holds, rounded up; so the clusters lie on a grid and
# are denser where the logic is dense. A tile's clusters sit at the centres of its cells, split in
# equal counts along the tile's longer spread. No cluster goes into an SRAM keep-out or into the
# channels between the SRAM rows (the macro zone's row gaps of under 150 um, whose global routes
# overflowed in runs r08 to r16), nor within --clearance um of them or --corner um of a keep-out's
# corner; one that would is moved to the nearest cell of its share outside, or, near a corner, to
# the nearest allowed cell of the block where its share has none. The table is generated: do not edit it by hand.
#
# Each cluster serves the unit that most of its cells belong to. A few clusters per unit are marked
# "ungated": their flip-flops go on the core clock port's net. The first mark of a unit is the free
# cluster nearest the densest group of the unit's ungated registers (those clocked straight from
# the port, within --group um of each other) that lies within --near um of one of them. A unit
# that its own first mark leaves with a register beyond --ungated-bound gets a second, the free
# cluster within --near um of an ungated register of any unit that brings its farthest register
# nearest (the accumulation and the drain have their ungated registers at one end of long
# channels, and the engines' ungated registers lie beside their far ends). Every other cluster is "nearest": its flip-flops take the clock net of the nearest
# core-clock register of its unit.

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture_units as units  # noqa: E402  (DEF reader, units by name and connection)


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


def unit_token(unit):
    """A unit as the table names it: its instance prefixes, joined by commas."""
    return ",".join(units.UNITS[unit][2])


def manhattan(points, others):
    return np.abs(points[:, None, 0] - others[None, :, 0]) + np.abs(points[:, None, 1] - others[None, :, 1])


def core_registers(components, nets, classes):
    """Core-clock registers before the tree: component index and whether its clock is the port's net."""
    root = None
    for net in nets:
        if ("PIN", "core_clk") in net[1:]:
            root = net[0]
    if root is None:
        fail("no net on the core_clk port")
    clock_of = {}
    gate_outputs = {}
    for net in nets:
        for cell, pin in net[1:]:
            if pin == "CLK":
                clock_of[cell] = net[0]
            elif pin == "GCLK":
                gate_outputs[cell] = net[0]
    # Clock gates on the port's net and their outputs
    gated = {gate_outputs[cell] for cell in gate_outputs if clock_of.get(cell) == root}
    registers = []
    for index, (name, _, _, _, _) in enumerate(components):
        if classes[index] is None or name in gate_outputs or name not in clock_of:
            continue
        if clock_of[name] == root:
            registers.append((index, True))
        elif clock_of[name] in gated:
            registers.append((index, False))
    if not any(ungated for _, ungated in registers):
        fail("no register on the core_clk port's net")
    return registers


def densest_group(points, radius):
    """Centre of the points within radius of the point that has most of them so near."""
    best = None
    for start in range(0, len(points), 512):
        near = manhattan(points[start:start + 512], points) <= radius
        counts = near.sum(axis=1)
        top = int(np.argmax(counts))
        if best is None or counts[top] > best[0]:
            best = (counts[top], near[top])
    return points[best[1]].mean(axis=0)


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
    parser.add_argument("--group", type=float, default=100.0)
    parser.add_argument("--near", type=float, default=150.0)
    parser.add_argument("--gap", type=float, default=60.0)
    parser.add_argument("--ungated-bound", type=float, default=1000.0)
    parser.add_argument("--source", default="", help="what the placed layout is, for the table's header")
    args = parser.parse_args()

    die, components, nets = units.read_def(args.placed_def, with_nets=True)
    keepouts, channels = read_regions(args.floorplan_settings)
    if len(channels) == 0:
        fail("no channels between SRAM rows found")
    sizes = units.read_macro_sizes(units.LEF_FILES)

    # Standard cells and their units; spare cells of an earlier table are left out
    classes = units.classify(components)
    label = units.spread_units(classes, nets, [c[0] for c in components])
    centres = np.zeros((len(components), 2))
    cells = []
    for index, (name, master, cx, cy, orient) in enumerate(components):
        x0, y0, x1, y1 = units.placed_box(sizes, master, cx, cy, orient)
        centres[index] = ((x0 + x1) / 2, (y0 + y1) / 2)
        if classes[index] is not None:
            cells.append(index)
    if not cells:
        fail("no standard cells in " + args.placed_def)
    cells = np.array(cells)
    x, y = centres[cells, 0], centres[cells, 1]
    cell_unit = label[cells]

    # Clusters keep --clearance um from the keep-outs and channels, where the wires into the SRAM
    # pins and along the channels crowd. With a cluster 78 um west of the bank 2 SRAM's keep-out
    # corner, the first global route overflowed 7 gcell edges there, where release 1.1 had none
    # (runs r17 and r18)
    margin = args.clearance
    near = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in keepouts + channels]
    # and --corner um from the keep-outs' corners, where wires into the SRAM pins turn round the rows
    reach = args.corner
    corners = []
    for x0, y0, x1, y1 in keepouts:
        for cx, cy in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
            corners.append((cx - reach, cy - reach, cx + reach, cy + reach))
    walled = near
    near = near + corners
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
                if inside(near, np.array([cx]), np.array([cy]))[0]:
                    # A share that lies wholly within a keep-out's corner takes the nearest allowed
                    # cell outside it: dropped, it left the port buffers at the south-west corner
                    # 313 um from a spare (run r33). One in a channel or by a keep-out is dropped.
                    free = share[allowed[share]]
                    if len(free) == 0 and not inside(walled, np.array([cx]), np.array([cy]))[0]:
                        free = np.nonzero(allowed)[0]
                    if len(free) == 0:
                        continue
                    pick = free[np.argmin(np.abs(x[free] - cx) + np.abs(y[free] - cy))]
                    cx, cy = x[pick], y[pick]
                # The unit served: most of the share's cells, else the nearest cell with a unit
                known = share[cell_unit[share] >= 0]
                if len(known) == 0:
                    known = np.nonzero(cell_unit >= 0)[0]
                    known = known[[np.argmin(np.abs(x[known] - cx) + np.abs(y[known] - cy))]]
                unit = int(np.bincount(cell_unit[known]).argmax())
                clusters.append((cx, cy, len(share), unit))

    # Two shares of one tile can centre less than a cluster's width apart (three rows of about
    # 50 um), where the tile's cells crowd one side of it: a cluster that comes too near an
    # earlier one moves to the nearest allowed place --gap um clear of them along the row
    def clear(cx, cy, earlier):
        return all(abs(cx - ex) >= args.gap or abs(cy - ey) >= args.gap / 2 for ex, ey, _, _ in earlier)

    for j in range(len(clusters)):
        xj, yj = clusters[j][0], clusters[j][1]
        if clear(xj, yj, clusters[:j]):
            continue
        steps = [(sx, sy) for sx in range(-8, 9) for sy in range(-8, 9)]
        for sx, sy in sorted(steps, key=lambda step: abs(step[0]) + abs(step[1])):
            nx, ny = xj + sx * args.gap / 2, yj + sy * args.gap / 4
            if die[0] < nx < die[2] and die[1] < ny < die[3] and clear(nx, ny, clusters[:j]) \
                    and not inside(near, np.array([nx]), np.array([ny]))[0]:
                clusters[j] = (nx, ny) + tuple(clusters[j][2:])
                break
        else:
            fail(f"cluster at {xj:.1f} {yj:.1f} has no allowed place clear of the others")

    # Ungated marks, unit by unit
    places = np.array([(cx, cy) for cx, cy, _, _ in clusters])
    registers = core_registers(components, nets, classes)
    register_xy = centres[[index for index, _ in registers]]
    register_unit = label[[index for index, _ in registers]]
    register_ungated = np.array([ungated for _, ungated in registers])
    marks = {}
    ungated_places = {}
    summary = []
    for unit in range(len(units.UNITS)):
        own = register_unit == unit
        if not own.any():
            continue
        ungated = register_xy[own & register_ungated]
        if len(ungated) == 0:
            # A unit with no ungated register takes the ungated registers nearest its own
            ungated = register_xy[register_ungated]
            centre = register_xy[own].mean(axis=0)
            anchor = ungated[np.argmin(np.abs(ungated[:, 0] - centre[0]) + np.abs(ungated[:, 1] - centre[1]))]
        else:
            anchor = densest_group(ungated, args.group)
        ungated_places[unit] = ungated
        # Clusters within --near um of an ungated register come first
        distance = np.abs(places[:, 0] - anchor[0]) + np.abs(places[:, 1] - anchor[1])
        far = manhattan(places, ungated).min(axis=1) > args.near
        order = np.lexsort((distance, far))
        first = next(int(i) for i in order if int(i) not in marks)
        marks[first] = unit

    def unit_reach(unit, chosen):
        mine = register_xy[register_unit == unit]
        return manhattan(mine, places[sorted(chosen)]).min(axis=1).max()

    # A second mark for every unit that its own first mark does not reach within the bound, the
    # unit farthest from the marks first, at any ungated register
    waiting = {unit for index, unit in marks.items() if unit_reach(unit, [index]) > args.ungated_bound}
    while waiting:
        _, unit = max((unit_reach(unit, marks), unit) for unit in waiting)
        waiting.remove(unit)
        nearby = manhattan(places, register_xy[register_ungated]).min(axis=1) <= args.near
        candidates = [int(i) for i in np.nonzero(nearby)[0] if int(i) not in marks]
        if candidates:
            marks[min(candidates, key=lambda i: unit_reach(unit, list(marks) + [i]))] = unit
    # A cluster serving a unit with no core-clock register takes the unit of the nearest one
    for index, (cx, cy, served, unit) in enumerate(clusters):
        if unit not in ungated_places:
            nearest = np.argmin(np.abs(register_xy[:, 0] - cx) + np.abs(register_xy[:, 1] - cy))
            clusters[index] = (cx, cy, served, int(register_unit[nearest]))

    for unit in ungated_places:
        chosen = sorted(index for index, owner in marks.items() if owner == unit)
        mine = register_unit == unit
        summary.append((unit, int((mine & register_ungated).sum()), int(mine.sum()), chosen, unit_reach(unit, marks)))

    with open(args.output, "w") as handle:
        handle.write("# Spare-cell clusters: generated by scripts/spare_plan.py; do not edit by hand.\n")
        handle.write("# From the placed layout %s, %d standard cells; tiles of about %.0f um, a cluster for every %d cells\n"
                     % (args.source or os.path.basename(args.placed_def), len(cells), args.tile, args.cells))
        handle.write("# of a tile with at least %d cells, %.0f um or more from the SRAM keep-outs and channels and\n"
                     "# %.0f um from the keep-outs' corners.\n" % (args.least, args.clearance, args.corner))
        handle.write("# Channels between SRAM rows (no cluster):\n")
        for box in channels:
            handle.write("#   channel %.2f %.2f %.2f %.2f\n" % box)
        handle.write("# Flip-flop clocks: \"ungated\" on the core_clk port's net, \"nearest\" on the clock net of the\n"
                     "# nearest core-clock register of the unit served. Ungated marks by unit: ungated and all core-clock\n"
                     "# registers, the marked clusters, and the farthest register from the nearest mark (um):\n")
        for unit, ungated, total, chosen, farthest in summary:
            handle.write("#   %-22s %5d %5d  %-10s %5.0f%s\n"
                         % (unit_token(unit), ungated, total, " ".join("c%03d" % i for i in chosen), farthest,
                            "  over %.0f" % args.ungated_bound if farthest > args.ungated_bound else ""))
        handle.write("# cluster  x_um  y_um  tile_cells_served  clock  unit\n")
        for index, (cx, cy, served, unit) in enumerate(clusters):
            clock = "ungated" if index in marks else "nearest"
            handle.write("c%03d %.2f %.2f %d %s %s\n" % (index, cx, cy, served, clock, unit_token(marks.get(index, unit))))
    print("spare_plan: %d clusters over %d cells (%d in the SRAM channels), %d ungated -> %s"
          % (len(clusters), len(cells), int(inside(channels, x, y).sum()), len(marks), args.output))
    for unit, ungated, total, chosen, farthest in summary:
        if farthest > args.ungated_bound:
            print("spare_plan: %s has a register %.0f um from the nearest ungated mark, over %.0f um"
                  % (units.UNITS[unit][0], farthest, args.ungated_bound))


if __name__ == "__main__":
    main()
