# Reach of the spare cells: for each unit and each spare kind, the standard cell farthest from the
# nearest spare of that kind, against the plan's bounds (doc/plan.rst, "Spare cells")
# usage: python3 scripts/spare_reach.py LAYOUT.def SPARE_KINDS.tsv SPARE_CLUSTERS.tsv REPORT
#            --bound UM --channel-bound UM
#
# Distances are Manhattan, between cell centres. Cells in the channels between the SRAM rows (the
# rectangles in the cluster table's header), which hold no cluster by plan, have a bound of their
# own. Every cluster of the table must hold every kind in its count. Exit 1 on any miss, and on a
# layout or table that can't be read.

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture_units as units  # noqa: E402  (DEF and LEF readers, units by name and connection)


def fail(message):
    sys.exit("spare_reach.py: " + message)


def read_table(path):
    rows, comments = [], []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                comments.append(line)
            else:
                rows.append(line.split())
    if not rows:
        fail("no rows in " + path)
    return rows, comments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("kinds")
    parser.add_argument("clusters")
    parser.add_argument("report")
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--channel-bound", type=float, required=True)
    args = parser.parse_args()

    kind_rows, _ = read_table(args.kinds)
    kinds = {}
    for row in kind_rows:
        if len(row) < 3 or not row[2].isdigit():
            fail("kind row not understood: " + " ".join(row))
        kinds[row[0]] = (row[1], int(row[2]))
    cluster_rows, comments = read_table(args.clusters)
    planned = [row[0] for row in cluster_rows]
    channels = []
    for line in comments:
        match = re.match(r"#\s+channel\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", line)
        if match:
            channels.append(tuple(float(v) for v in match.groups()))
    if not channels:
        fail("no channel rectangles in the header of " + args.clusters)

    sizes = units.read_macro_sizes(units.LEF_FILES)
    die, components, nets = units.read_def(args.def_path, with_nets=True)
    names = [c[0] for c in components]
    classes = units.classify(components)
    label = units.spread_units(classes, nets, names)
    clock = len(units.UNITS)

    spare_name = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
    found = {}
    spare_xy = {kind: [] for kind in kinds}
    cell_xy, cell_unit, cell_name = [], [], []
    for index, (name, master, x, y, orient) in enumerate(components):
        x0, y0, x1, y1 = units.placed_box(sizes, master, x, y, orient)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        match = spare_name.match(name)
        if match:
            cluster, kind, _ = match.groups()
            if kind in ("tielo", "tiehi"):
                continue
            if kind not in kinds:
                fail("spare cell of no kind in the table: " + name)
            if master != kinds[kind][0]:
                fail("spare cell %s is a %s, the table says %s" % (name, master, kinds[kind][0]))
            found[(cluster, kind)] = found.get((cluster, kind), 0) + 1
            spare_xy[kind].append(centre)
            continue
        if classes[index] is None:
            continue
        if classes[index] == clock:
            unit = "clock tree"
        elif label[index] >= 0:
            unit = units.UNITS[label[index]][0]
        else:
            unit = "no unit found"
        cell_xy.append(centre)
        cell_unit.append(unit)
        cell_name.append(name)
    if not cell_xy:
        fail("no standard cells in " + args.def_path)

    misses = []
    for cluster in planned:
        for kind, (_, count) in kinds.items():
            have = found.get((cluster, kind), 0)
            if have != count:
                misses.append("cluster %s holds %d %s of %d" % (cluster, have, kind, count))
    extra = sorted({c for c, _ in found} - set(planned))
    for cluster in extra:
        misses.append("cluster %s is not in the table" % cluster)

    xy = np.array(cell_xy)
    in_channel = np.zeros(len(xy), dtype=bool)
    for x0, y0, x1, y1 in channels:
        in_channel |= (xy[:, 0] >= x0) & (xy[:, 0] <= x1) & (xy[:, 1] >= y0) & (xy[:, 1] <= y1)
    bound = np.where(in_channel, args.channel_bound, args.bound)
    unit_names = sorted(set(cell_unit), key=lambda u: ([n for n, _, _ in units.UNITS] + ["clock tree", "no unit found"]).index(u))
    unit_index = np.array([unit_names.index(u) for u in cell_unit])

    table = {}
    worst = {}
    for kind in kinds:
        if not spare_xy[kind]:
            misses.append("no spare %s in the layout" % kind)
            continue
        spares = np.array(spare_xy[kind])
        distance = np.full(len(xy), np.inf)
        for start in range(0, len(spares), 64):
            block = spares[start:start + 64]
            d = np.abs(xy[:, None, 0] - block[None, :, 0]) + np.abs(xy[:, None, 1] - block[None, :, 1])
            distance = np.minimum(distance, d.min(axis=1))
        over = distance > bound
        for u, unit in enumerate(unit_names):
            for channel in (False, True):
                members = np.nonzero((unit_index == u) & (in_channel == channel))[0]
                if len(members) == 0:
                    continue
                far = members[np.argmax(distance[members])]
                table[(unit, channel, kind)] = distance[far]
                key = (unit, channel)
                if key not in worst or distance[far] > worst[key][0]:
                    worst[key] = (distance[far], kind, cell_name[far])
        for index in np.nonzero(over)[0][:5]:
            misses.append("%s (%s%s) is %.0f um from the nearest spare %s, bound %.0f um"
                          % (cell_name[index], cell_unit[index], ", SRAM channel" if in_channel[index] else "",
                             distance[index], kind, bound[index]))
        if over.sum() > 5:
            misses.append("... and %d more cells over the bound for %s" % (over.sum() - 5, kind))

    kind_names = list(kinds)
    lines = []
    verdict = "FAIL" if misses else "PASS"
    lines.append("spare reach: %s, %d clusters of %d planned, %d cells, bound %.0f um (%.0f um in the SRAM channels)"
                 % (verdict, len({c for c, _ in found}), len(planned), len(xy), args.bound, args.channel_bound))
    lines.append("layout %s" % args.def_path)
    lines.append("")
    lines.append("Farthest cell from the nearest spare of each kind (um, Manhattan, cell centres)")
    header = "%-24s %-8s %7s " % ("unit", "where", "cells") + " ".join("%6s" % k for k in kind_names) + "  worst cell"
    lines.append(header)
    for unit in unit_names:
        for channel in (False, True):
            count = int(((unit_index == unit_names.index(unit)) & (in_channel == channel)).sum())
            if count == 0:
                continue
            values = " ".join("%6.0f" % table.get((unit, channel, k), float("nan")) for k in kind_names)
            lines.append("%-24s %-8s %7d %s  %s" % (unit, "channel" if channel else "logic", count, values,
                                                    worst[(unit, channel)][2]))
    lines.append("")
    lines.append("Misses: %d" % len(misses))
    lines.extend("  " + miss for miss in misses)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0])
    for miss in misses[:10]:
        print("  " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
