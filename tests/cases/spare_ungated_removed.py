# Broken input for the ungated spare flip-flops of the reach check: a unit with none in reach
# usage: python3 tests/cases/spare_ungated_removed.py LAYOUT.def SPARE_KINDS.tsv SPARE_CLUSTERS.tsv OUT_DIR UNIT
#            --bound UM --channel-bound UM --ungated-bound UM [--ungated-near UM]
#
# Writes the layout with the flip-flops of the unit's ungated clusters, and every spare flip-flop
# within the ungated bound of one of its registers, moved onto a clock gate's net of the unit, and
# runs the check twice: with the table as it is, where it must name the marked flip-flops as gated,
# and with their clusters' marks taken out of the table too, where only the distance bound can
# catch it. A third layout moves one ungated flip-flop to the place farthest from every ungated
# register, where the check must find it too far from them. Passes only if all three runs fail
# with those misses.

import argparse
import importlib.util
import os
import re
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "spare_reach.py")
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
import picture_units as units  # noqa: E402  (DEF and LEF readers, units by name)

# The check's clock tracing, so that the case moves what the check would count; no bytecode is
# left in scripts/ by the import
sys.dont_write_bytecode = True
spec = importlib.util.spec_from_file_location("spare_reach", CHECK)
reach = importlib.util.module_from_spec(spec)
spec.loader.exec_module(reach)


def fail(message):
    sys.exit("spare_ungated_removed.py: " + message)


def unescape(name):
    return name.replace("\\", "")


def write_layout(source, target, moves=None, net=None, place=None):
    """Copy of the layout with the CLK pins of moves taken onto net, or one cell set down at place."""
    connection = re.compile(r"\( (spare_c\d+_dff_\d+) CLK \)")
    net_start = re.compile(r"^(\s+- )(\S+)(.*)$")
    section = None
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            if section == "components" and place is not None:
                name, x, y = place
                if line.startswith("    - %s " % name):
                    line, count = re.subn(r"\( -?\d+ -?\d+ \)", "( %d %d )" % (x, y), line, count=1)
                    moved += count
            if section == "nets" and moves:
                line = connection.sub(lambda match: "" if match.group(1) in moves else match.group(0), line)
                start = net_start.match(line)
                if start and unescape(start.group(2)) == net:
                    pins = " ".join("( %s CLK )" % name for name in sorted(moves))
                    line = "%s%s %s%s\n" % (start.group(1), start.group(2), pins, start.group(3))
                    moved += len(moves)
            writer.write(line)
    return moved


def run_check(layout, kinds, clusters, report, bounds, expected, title):
    result = subprocess.run([sys.executable, CHECK, layout, kinds, clusters, report] + bounds,
                            capture_output=True, text=True)
    if result.returncode == 0:
        fail("%s: the reach check passed" % title)
    if result.returncode != 1 or not os.path.exists(report):
        fail("%s: the check did not run (exit %d): %s" % (title, result.returncode, result.stderr.strip()[-300:]))
    with open(report) as handle:
        misses = [line.strip() for line in handle if line.startswith("  ") and all(e in line for e in expected)]
    if not misses:
        fail("%s: the check failed without the expected miss '%s'" % (title, " ... ".join(expected)))
    print("case ungated_removed (%s): caught, %s" % (title, misses[0][:160]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("kinds")
    parser.add_argument("clusters")
    parser.add_argument("out_dir")
    parser.add_argument("unit")
    parser.add_argument("--bound", required=True)
    parser.add_argument("--channel-bound", required=True)
    parser.add_argument("--ungated-bound", required=True)
    parser.add_argument("--ungated-near", default="200")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    prefixes = dict((name, p) for name, _, p in units.UNITS).get(args.unit)
    if prefixes is None:
        fail("no unit " + args.unit)
    token = ",".join(prefixes)
    ungated_bound = float(args.ungated_bound)
    near = float(args.ungated_near)

    # The unit's marked clusters
    with open(args.clusters) as handle:
        table = handle.readlines()
    marked = {line.split()[0] for line in table
              if not line.startswith("#") and len(line.split()) >= 6 and line.split()[4:6] == ["ungated", token]}
    if not marked:
        fail("the table marks no cluster of %s ungated" % args.unit)

    # Registers, spare flip-flops and clock gates of the layout
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                break
        else:
            fail("no units in " + args.def_path)
    die, components, nets = units.read_def(args.def_path, with_nets=True)
    sizes = units.read_macro_sizes(units.LEF_FILES)
    directions = reach.read_pin_directions(units.LEF_FILES)
    tracer = reach.ClockTracer(components, nets, directions)
    registers, flops, ungated = [], [], []
    gate_net = None
    for name, master, x, y, orient in components:
        pins = directions.get(master, {})
        if "CLK" not in pins:
            continue
        x0, y0, x1, y1 = units.placed_box(sizes, master, x, y, orient)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        clock = tracer.clock(name)
        if re.match(r"^spare_c\d+_dff_\d+$", name):
            flops.append((name, centre, clock, (x, y)))
        elif name.startswith("spare_") or clock is None:
            continue
        elif "GCLK" in pins:
            if name.split(".", 1)[0] in prefixes and gate_net is None:
                gate_net = tracer.pins[name].get("GCLK")
        else:
            if clock == "ungated":
                ungated.append(centre)
            if name.split(".", 1)[0] in prefixes:
                registers.append(centre)
    if not registers or gate_net is None:
        fail("no core-clock register or clock gate of %s in %s" % (args.unit, args.def_path))
    register_xy = np.array(registers)
    flop_xy = np.array([centre for _, centre, _, _ in flops])

    # The unit's register with the fewest spare flip-flops within the bound, and those flip-flops
    distance = np.abs(register_xy[:, None, 0] - flop_xy[None, :, 0]) + np.abs(register_xy[:, None, 1] - flop_xy[None, :, 1])
    within = distance <= ungated_bound
    chosen = int(np.argmin(within.sum(axis=1)))
    moves = {flops[i][0] for i in np.nonzero(within[chosen])[0]}
    moves |= {name for name, _, _, _ in flops if name.split("_")[1] in marked}
    layout = os.path.join(args.out_dir, "ungated_removed.def")
    if write_layout(args.def_path, layout, moves=moves, net=gate_net) != len(moves):
        fail("the gate net %s of %s not found in the layout's nets" % (gate_net, args.unit))
    print("case ungated_removed: %d spare flip-flops moved onto %s, the clock net of a gate of %s"
          % (len(moves), gate_net, args.unit))

    # The table without the moved flip-flops' marks
    unmarked = {name.split("_")[1] for name in moves}
    table_path = os.path.join(args.out_dir, "clusters_unmarked.tsv")
    with open(table_path, "w") as writer:
        for line in table:
            words = line.split()
            if not line.startswith("#") and len(words) >= 6 and words[0] in unmarked and words[4] == "ungated":
                line = " ".join(words[:4] + ["nearest"] + words[5:]) + "\n"
            writer.write(line)

    bounds = ["--bound", args.bound, "--channel-bound", args.channel_bound,
              "--ungated-bound", args.ungated_bound, "--ungated-near", args.ungated_near]
    run_check(layout, args.kinds, args.clusters, os.path.join(args.out_dir, "reach_ungated_table.rpt"), bounds,
              ["of ungated cluster", "behind the gate"], "marks in the table")
    run_check(layout, args.kinds, table_path, os.path.join(args.out_dir, "reach_ungated_unmarked.rpt"), bounds,
              [args.unit + ":", "on the ungated clock, bound"], "marks out of the table too")

    # One ungated flip-flop set down at the place farthest from every ungated register
    if not ungated:
        fail("no ungated register in " + args.def_path)
    ungated_xy = np.array(ungated)
    step = 20.0
    grid = np.array([(x, y) for x in np.arange(die[0] + step, die[2], step) for y in np.arange(die[1] + step, die[3], step)])
    gap = np.full(len(grid), np.inf)
    for start in range(0, len(ungated_xy), 256):
        block = ungated_xy[start:start + 256]
        gap = np.minimum(gap, (np.abs(grid[:, None, 0] - block[None, :, 0]) + np.abs(grid[:, None, 1] - block[None, :, 1])).min(axis=1))
    far = int(np.argmax(gap))
    if gap[far] <= near:
        fail("no place in the die farther than %.0f um from every ungated register" % near)
    name, centre, _, origin = next(flop for flop in flops if flop[2] == "ungated" and flop[0].split("_")[1] in marked)
    place = (round((origin[0] + grid[far][0] - centre[0]) * dbu), round((origin[1] + grid[far][1] - centre[1]) * dbu))
    layout = os.path.join(args.out_dir, "ungated_far.def")
    if write_layout(args.def_path, layout, place=(name, place[0], place[1])) != 1:
        fail("%s not set down in the copy of the layout" % name)
    run_check(layout, args.kinds, args.clusters, os.path.join(args.out_dir, "reach_ungated_far.rpt"), bounds,
              [name + " is on the ungated clock", "from the nearest ungated register"],
              "%s %.0f um from the ungated registers" % (name, gap[far]))


if __name__ == "__main__":
    main()
