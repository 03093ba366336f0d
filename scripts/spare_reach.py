# Reach of the spare cells: for each unit and each spare kind, the standard cell farthest from the
# nearest spare of that kind, against the plan's bounds (doc/plan.rst, "Spare cells")
# usage: python3 scripts/spare_reach.py LAYOUT.def SPARE_KINDS.tsv SPARE_CLUSTERS.tsv REPORT
#            --bound UM --channel-bound UM --ungated-bound UM [--ungated-near UM]
#
# Distances are Manhattan, between cell centres. Cells in the channels between the SRAM rows (the
# rectangles in the cluster table's header), which hold no cluster by plan, have a bound of their
# own. Every cluster of the table must hold every kind in its count. Exit 1 on any miss, and on a
# layout or table that can't be read.
#
# Spare flip-flops by clock, traced through the tree's buffers and inverters to the core clock
# port (ungated) or to a clock gate: those of an "ungated" cluster must be ungated, those of a
# "nearest" cluster ungated or behind a gate that clocks registers of the cluster's unit. An
# ungated one must lie within --ungated-near um of an ungated register, and every core-clock
# register of a unit within --ungated-bound um of an ungated one.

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


def read_pin_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


class ClockTracer:
    """Where a clock net comes from: ("port", name), ("gate", instance) or ("cell", instance)."""

    def __init__(self, components, nets, directions):
        self.master = {name: master for name, master, _, _, _ in components}
        self.pins = {}
        self.driver = {}
        for net in nets:
            name = net[0]
            for cell, pin in net[1:]:
                if cell == "PIN":
                    self.driver.setdefault(name, ("PIN", pin))
                    continue
                self.pins.setdefault(cell, {})[pin] = name
                if directions.get(self.master.get(cell), {}).get(pin) == "OUTPUT":
                    self.driver[name] = (cell, pin)
        self.directions = directions
        self.found = {}

    def source(self, net):
        path = []
        result = None
        while result is None:
            if net in self.found:
                result = self.found[net]
                break
            path.append(net)
            cell, pin = self.driver.get(net, (None, None))
            if cell is None:
                result = ("none", net)
            elif cell == "PIN":
                result = ("port", pin)
            elif "GCLK" in self.directions.get(self.master[cell], {}):
                result = ("gate", cell)
            else:
                inputs = [p for p, d in self.directions.get(self.master[cell], {}).items() if d == "INPUT"]
                if len(inputs) != 1 or inputs[0] not in self.pins.get(cell, {}) or len(path) > 64:
                    result = ("cell", cell)
                else:
                    net = self.pins[cell][inputs[0]]
        for step in path:
            self.found[step] = result
        return result

    def clock(self, cell):
        """"ungated", or the gate, for a cell clocked from the core clock; None otherwise."""
        net = self.pins.get(cell, {}).get("CLK")
        if net is None:
            return None
        kind, name = self.source(net)
        if kind == "port":
            return "ungated" if name == "core_clk" else None
        if kind == "gate":
            gate_net = self.pins.get(name, {}).get("CLK")
            if gate_net is not None and self.source(gate_net) == ("port", "core_clk"):
                return name
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("kinds")
    parser.add_argument("clusters")
    parser.add_argument("report")
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--channel-bound", type=float, required=True)
    parser.add_argument("--ungated-bound", type=float, required=True)
    parser.add_argument("--ungated-near", type=float, default=200.0)
    parser.add_argument("--pending", help="the pending list; a miss whose first word its spare_reach row names is listed, not failed")
    args = parser.parse_args()

    kind_rows, _ = read_table(args.kinds)
    kinds = {}
    for row in kind_rows:
        if len(row) < 3 or not row[2].isdigit():
            fail("kind row not understood: " + " ".join(row))
        kinds[row[0]] = (row[1], int(row[2]))
    cluster_rows, comments = read_table(args.clusters)
    planned = [row[0] for row in cluster_rows]
    cluster_clock = {}
    cluster_unit = {}
    for row in cluster_rows:
        if len(row) < 6 or row[4] not in ("ungated", "nearest"):
            fail("cluster row without clock kind and unit: " + " ".join(row))
        cluster_clock[row[0]] = row[4]
        cluster_unit[row[0]] = row[5]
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

    directions = read_pin_directions(units.LEF_FILES)
    tracer = ClockTracer(components, nets, directions)

    spare_name = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
    found = {}
    spare_xy = {kind: [] for kind in kinds}
    cell_xy, cell_unit, cell_name = [], [], []
    flops = []
    registers = []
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
            if "CLK" in directions.get(master, {}):
                flops.append((name, cluster, centre, tracer.clock(name)))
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
        pins = directions.get(master, {})
        if "CLK" in pins and "GCLK" not in pins and 0 <= label[index] < len(units.UNITS):
            register_clock = tracer.clock(name)
            if register_clock is not None:
                registers.append((name, label[index], centre, register_clock))
    if not cell_xy:
        fail("no standard cells in " + args.def_path)
    if not registers:
        fail("no core-clock register in " + args.def_path)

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

    # Spare flip-flops on the ungated clock
    unit_of_token = {",".join(prefixes): position for position, (_, _, prefixes) in enumerate(units.UNITS)}
    gates_of_unit = {}
    for _, unit, _, register_clock in registers:
        gates_of_unit.setdefault(unit, set()).add(register_clock)
    ungated_registers = np.array([centre for _, _, centre, c in registers if c == "ungated"])
    if len(ungated_registers) == 0:
        fail("no register on the ungated core clock in " + args.def_path)
    flop_counts = {"ungated": 0, "nearest on the ungated clock": 0, "nearest behind a gate": 0}
    ungated_flops = []
    for name, cluster, centre, flop_clock in flops:
        kind = cluster_clock.get(cluster)
        if kind is None:
            continue
        unit = unit_of_token.get(cluster_unit[cluster])
        if unit is None:
            fail("cluster %s serves no known unit: %s" % (cluster, cluster_unit[cluster]))
        if kind == "ungated" and flop_clock != "ungated":
            misses.append("%s of ungated cluster %s (%s) is %s" % (name, cluster, units.UNITS[unit][0],
                          "behind the gate " + flop_clock if flop_clock else "not on the core clock"))
        elif kind == "nearest" and flop_clock != "ungated" and flop_clock not in gates_of_unit.get(unit, set()):
            misses.append("%s of cluster %s is %s, which clocks no register of %s" % (name, cluster,
                          "behind the gate " + flop_clock if flop_clock else "not on the core clock", units.UNITS[unit][0]))
        if flop_clock == "ungated":
            ungated_flops.append((name, centre))
            flop_counts["ungated" if kind == "ungated" else "nearest on the ungated clock"] += 1
        elif flop_clock is not None:
            flop_counts["nearest behind a gate"] += 1
    if not ungated_flops:
        misses.append("no spare flip-flop on the ungated core clock")
    ungated_xy = np.array([centre for _, centre in ungated_flops]).reshape(-1, 2)
    loosest = (0.0, "")
    for name, centre in ungated_flops:
        distance = np.min(np.abs(ungated_registers[:, 0] - centre[0]) + np.abs(ungated_registers[:, 1] - centre[1]))
        loosest = max(loosest, (distance, name))
        if distance > args.ungated_near:
            misses.append("%s is on the ungated clock %.0f um from the nearest ungated register, bound %.0f um"
                          % (name, distance, args.ungated_near))
    ungated_table = []
    for unit in range(len(units.UNITS)):
        members = [(name, centre, c) for name, u, centre, c in registers if u == unit]
        if not members:
            continue
        xy_unit = np.array([centre for _, centre, _ in members])
        if len(ungated_xy):
            distance = np.full(len(xy_unit), np.inf)
            for start in range(0, len(ungated_xy), 64):
                block = ungated_xy[start:start + 64]
                d = np.abs(xy_unit[:, None, 0] - block[None, :, 0]) + np.abs(xy_unit[:, None, 1] - block[None, :, 1])
                distance = np.minimum(distance, d.min(axis=1))
        else:
            distance = np.full(len(xy_unit), np.inf)
        far = int(np.argmax(distance))
        own = sum(1 for _, cluster, _, c in flops
                  if c == "ungated" and cluster_clock.get(cluster) == "ungated"
                  and unit_of_token.get(cluster_unit[cluster]) == unit)
        ungated_count = sum(1 for _, _, c in members if c == "ungated")
        ungated_table.append((units.UNITS[unit][0], len(members), ungated_count, own, distance[far], members[far][0]))
        if distance[far] > args.ungated_bound:
            misses.append("%s: register %s is %.0f um from the nearest spare flip-flop on the ungated clock, bound %.0f um"
                          % (units.UNITS[unit][0], members[far][0], distance[far], args.ungated_bound))

    # Misses that the pending list names
    listed = []
    if args.pending:
        with open(args.pending) as handle:
            row = " ".join(line.split(None, 1)[1] for line in handle if line.split()[:1] == ["spare_reach"])
        listed = [miss for miss in misses if row and miss.split()[0] in row.replace(",", " ").split()]
        misses = [miss for miss in misses if miss not in listed]

    kind_names = list(kinds)
    lines = []
    verdict = "FAIL" if misses else ("PASS, %d listed in %s" % (len(listed), args.pending) if listed else "PASS")
    lines.append("spare reach: %s, %d clusters of %d planned, %d cells, bound %.0f um (%.0f um in the SRAM channels),"
                 " %d core-clock registers, ungated flip-flop bound %.0f um"
                 % (verdict, len({c for c, _ in found}), len(planned), len(xy), args.bound, args.channel_bound,
                    len(registers), args.ungated_bound))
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
    lines.append("Spare flip-flops by clock")
    lines.append("  on the ungated clock, of ungated clusters      %5d" % flop_counts["ungated"])
    lines.append("  on the ungated clock, of nearest clusters      %5d" % flop_counts["nearest on the ungated clock"])
    lines.append("  behind a clock gate of the cluster's unit      %5d" % flop_counts["nearest behind a gate"])
    lines.append("  farthest ungated one from an ungated register  %5.0f um (%s), bound %.0f um"
                 % (loosest[0], loosest[1], args.ungated_near))
    lines.append("")
    lines.append("Farthest core-clock register from the nearest spare flip-flop on the ungated clock (um, Manhattan,")
    lines.append("cell centres), bound %.0f um; own spares are those of the unit's ungated clusters" % args.ungated_bound)
    lines.append("%-24s %9s %8s %10s %8s  %s" % ("unit", "registers", "ungated", "own spares", "farthest", "register"))
    for unit, count, ungated_count, own, distance, name in ungated_table:
        lines.append("%-24s %9d %8d %10d %8.0f  %s" % (unit, count, ungated_count, own, distance, name))
    lines.append("")
    lines.append("Misses: %d" % len(misses))
    lines.extend("  " + miss for miss in misses)
    lines.append("Listed in the pending list: %d" % len(listed))
    lines.extend("  " + miss for miss in listed)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0])
    for miss in misses[:10]:
        print("  " + miss)
    for miss in listed:
        print("  listed: " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
