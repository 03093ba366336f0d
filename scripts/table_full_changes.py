# Change list of release 1.3 (table-full flag and ID revision) on release 1.2's routed block
# usage: python3 scripts/table_full_changes.py LAYOUT.def SPARE_CLUSTERS.tsv SCAN_CHAINS.txt CHANGES SCAN_CHAINS_OUT
#
# Finds the nets that the change taps in the released layout, takes spare cells cluster by cluster,
# nearest first, and writes the change list for the metal-only stage (flow/metal_eco.tcl) with the
# scan chain order after the change. Every net that gains a load must stay at or below the fanout
# limit of 8. Exit 1 when a net or cell is not found as expected.

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture_units as units  # noqa: E402  (DEF reader)

MAX_FANOUT = 8
FAR_UM = 150
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFERS = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"}
INVERTERS = {"sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"}


def fail(message):
    sys.exit("table_full_changes.py: " + message)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Layout:
    def __init__(self, def_path):
        _, components, nets = units.read_def(def_path, with_nets=True)
        self.cells = {name: (master, x, y) for name, master, x, y, _ in components}
        self.pins = {}
        self.by_cell = {}
        self.driver = {}
        self.loads = {}
        for entry in nets:
            net = entry[0]
            for cell, pin in entry[1:]:
                if cell == "PIN":
                    continue
                self.pins[(cell, pin)] = net
                self.by_cell.setdefault(cell, {})[(cell, pin)] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.added = {}

    def net(self, cell, pin):
        if (cell, pin) not in self.pins:
            fail(f"no net on {cell}/{pin}")
        return self.pins[(cell, pin)]

    def cell_pins(self, cell):
        return [((cell, pin), net) for (name, pin), net in self.by_cell.get(cell, {}).items()
                if pin not in OUTPUT_PINS]

    def master(self, cell):
        return self.cells[cell][0]

    def place(self, cell):
        return self.cells[cell][1:]

    def fanout(self, net):
        return len(self.loads.get(net, [])) + self.added.get(net, 0)

    def driver_cell(self, net):
        if net not in self.driver:
            fail(f"net {net} has no cell driver")
        return self.driver[net][0]

    def take_load(self, net):
        if self.fanout(net) + 1 > MAX_FANOUT:
            fail(f"net {net} already has {self.fanout(net)} loads")
        self.added[net] = self.added.get(net, 0) + 1

    def copies(self, net):
        """Nets of the buffer tree that carries net, each with its polarity against net."""
        root, parity = net, 0
        while True:
            cell = self.driver.get(root, (None,))[0]
            if cell is None or self.master(cell) not in BUFFERS | INVERTERS:
                break
            parity ^= self.master(cell) in INVERTERS
            root = self.net(cell, "A")
        found = {root: parity}
        front = [root]
        while front:
            current = front.pop()
            for cell, pin in self.loads.get(current, []):
                if self.master(cell) in BUFFERS | INVERTERS and pin == "A":
                    out = self.net(cell, "X" if self.master(cell) in BUFFERS else "Y")
                    if out not in found:
                        found[out] = found[current] ^ (self.master(cell) in INVERTERS)
                        front.append(out)
        return found

    def clock_source(self, net):
        """The port at the root of a clock net through buffers and inverters only, else the first
        other cell on the way (a clock gate)."""
        while net in self.driver:
            cell = self.driver_cell(net)
            if self.master(cell) not in BUFFERS | INVERTERS:
                return cell
            net = self.net(cell, "A")
        return net

    def tap(self, net, inverted, near):
        """The copy of net (or of its complement) with room for one more load, nearest to near.
        Copies that a buffer or inverter drives come first, so that no logic gate's own paths
        take the new load."""
        choices = []
        for copy, parity in self.copies(net).items():
            if parity == inverted and self.fanout(copy) < MAX_FANOUT and copy in self.driver:
                x, y = self.place(self.driver_cell(copy))
                gate = self.master(self.driver_cell(copy)) not in BUFFERS | INVERTERS
                choices.append((gate, math.hypot(x - near[0], y - near[1]), copy))
        if not choices:
            fail(f"no copy of {'~' if inverted else ''}{net} with room for a load")
        choices.sort()
        self.take_load(choices[0][2])
        return choices[0][2]


class Liberty:
    """Output functions of the standard cells, as the Liberty gives them."""

    def __init__(self, path):
        self.functions = {}
        text = open(path).read()
        for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'v["\1"]', expression)
                    self.functions[(cell.group(1), pin.group(1))] = compile(expression, cell.group(1), "eval")
        if not self.functions:
            fail("no cell functions in " + path)


SAMPLES = 1 << 14


def evaluate(layout, cells, outputs):
    """Values of every net in the combinational cones of outputs, on random register and port values."""
    random = __import__("random").Random(1)
    mask = (1 << SAMPLES) - 1
    values = {}
    stack = list(outputs)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        cell, pin = layout.driver.get(net, (None, None))
        master = layout.master(cell) if cell else None
        if master is None or master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "RM_")):
            values[net] = random.getrandbits(SAMPLES)
            stack.pop()
            continue
        if master == "sg13g2_tielo":
            values[net] = 0
            stack.pop()
            continue
        if master == "sg13g2_tiehi":
            values[net] = mask
            stack.pop()
            continue
        if (master, pin) not in cells.functions:
            fail(f"no function for {master}/{pin}")
        inputs = {p: n for (c, p), n in layout.cell_pins(cell)}
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        values[net] = eval(cells.functions[(master, pin)], {"v": {p: values[n] for p, n in inputs.items()}}) & mask
        stack.pop()
    return values


class Spares:
    def __init__(self, layout, clusters_path):
        self.layout = layout
        self.clusters = {}
        with open(clusters_path) as handle:
            for line in handle:
                words = line.split()
                if words and re.match(r"c\d+$", words[0]):
                    self.clusters[words[0]] = (float(words[1]), float(words[2]))
        self.used = set()

    def take(self, kind, near, cluster=None):
        """The free spare of a kind, from the given cluster or the nearest cluster that has one."""
        order = sorted(self.clusters, key=lambda c: math.hypot(self.clusters[c][0] - near[0], self.clusters[c][1] - near[1]))
        if cluster is not None:
            order = [cluster]
        for name in order:
            for index in range(4):
                cell = f"spare_{name}_{kind}_{index}"
                if cell in self.layout.cells and cell not in self.used:
                    self.used.add(cell)
                    return cell
        fail(f"no free spare {kind} near {near}")


def read_chains(path):
    chains, order = {}, []
    header = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
            elif words and words[0] == "chain":
                order.append(words[1])
                chains[words[1]] = {"clock": words[2], "length": int(words[3]), "cells": []}
            elif words:
                chains[order[-1]]["cells"].append(words[0].replace("\\", ""))
    for name in order:
        if len(chains[name]["cells"]) != chains[name]["length"]:
            fail(f"chain {name} lists {len(chains[name]['cells'])} flops, its header {chains[name]['length']}")
    if not order:
        fail("no chain in " + path)
    return chains, order


def write_chains(path, chains, order):
    with open(path, "w") as handle:
        handle.write("# Scan chains of release 1.3 in shift order, scan_in first: generated by\n"
                     "# scripts/table_full_changes.py from release 1.2's chains, with the flag registers threaded in\n")
        for name in order:
            handle.write(f"chain {name} {chains[name]['clock']} {len(chains[name]['cells'])}\n")
            for cell in chains[name]["cells"]:
                handle.write(f"  {escape(cell)}\n")


class Changes:
    def __init__(self):
        self.lines = []

    def comment(self, text):
        self.lines.append("")
        self.lines.extend("# " + line for line in text.split("\n"))

    def net(self, name):
        self.lines.append(f"net {name}")

    def connect(self, cell, pin, net):
        self.lines.append(f"connect {escape(cell)} {pin} {escape(net)}")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("clusters")
    parser.add_argument("chains")
    parser.add_argument("changes")
    parser.add_argument("chains_out")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_path)
    spares = Spares(layout, args.clusters)
    changes = Changes()

    # Nets of the marker queue
    # Each entry's bit 0 (markers[k][0]) is written through an AOI22 mux: D = ~(A1 A2 + B1 B2),
    # inverted, with the entry's enable on one pair and its complement, the hold select, paired
    # with the flop's own output on the other.
    holds = []
    for entry in range(4):
        flop = f"u_trk_out.markers[{entry}][0]$_DFFE_PP_"
        inverter = layout.driver_cell(layout.net(flop, "D"))
        gate = layout.driver_cell(layout.net(inverter, "A"))
        if layout.master(inverter) not in INVERTERS or layout.master(gate) != "sg13g2_a22oi_1":
            fail(f"{flop}: D is not an inverted AOI22 mux")
        held = layout.net(flop, "Q")
        pins = {pin: layout.net(gate, pin) for pin in ("A1", "A2", "B1", "B2")}
        hold_pin = next(pin for pin, net in pins.items() if net == held)
        hold_select = pins[{"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}[hold_pin]]
        holds.append(hold_select)

    # The track stream's source word: each entry's select (marker due and head == k) pairs with
    # the entry's bit 0 in the source mux of word bit 44
    selects = []
    for entry in range(4):
        held = layout.net(f"u_trk_out.markers[{entry}][0]$_DFFE_PP_", "Q")
        found = None
        for cell, pin in layout.loads[held]:
            master = layout.master(cell)
            if master in ("sg13g2_a22oi_1", "sg13g2_a221oi_1") and cell != layout.driver_cell(
                    layout.net(layout.driver_cell(layout.net(f"u_trk_out.markers[{entry}][0]$_DFFE_PP_", "D")), "A")):
                found = layout.net(cell, pin[0] + ("2" if pin[1] == "1" else "1"))
        if found is None:
            fail(f"no source-mux select of marker entry {entry}")
        selects.append(found)

    # Bit 43 of the source word, shared by the output and skid registers
    output_flop = "u_trk_out.trk_data[43]$_DFFE_PP_"
    skid_flop = "u_trk_out.skid_data[43]$_DFFE_PP_"
    skid_gate = layout.driver_cell(layout.net(layout.driver_cell(layout.net(skid_flop, "D")), "A"))
    output_gate = layout.driver_cell(layout.net(layout.driver_cell(layout.net(output_flop, "D")), "A1"))
    shared = set(layout.net(skid_gate, pin) for pin in ("A1", "A2", "B1", "B2")) & \
        set(layout.net(output_gate, pin) for pin in ("A1", "A2", "B1", "B2"))
    shared.discard(layout.net(skid_flop, "Q"))
    if len(shared) != 1:
        fail(f"bit 43 of the source word not found between {skid_gate} and {output_gate}: {shared}")
    source_43 = shared.pop()
    source_loads = [(cell, pin) for cell, pin in layout.loads[source_43] if cell in (skid_gate, output_gate)]

    # Full flag of the drain's head window: the first net that every queue entry's count bit 9
    # (bit 52 of the entry) reaches, a NAND3 of the head select
    reach = []
    for entry in range(5):
        start = layout.net(f"u_refit_drain.queue[{entry}][52]$_DFFE_PP_", "Q")
        seen = {start}
        front = [start]
        for _ in range(2):
            front = [layout.net(cell, next(p for p in OUTPUT_PINS if (cell, p) in layout.pins))
                     for net in front for cell, pin in layout.loads.get(net, [])
                     if not layout.master(cell).startswith("sg13g2_sdf")]
            seen.update(front)
        reach.append(seen)
    common = set.intersection(*reach)
    if len(common) != 1 or layout.master(layout.driver_cell(next(iter(common)))) != "sg13g2_nand3_1":
        fail(f"head window count bit 9 not found: {common}")
    head_full = next(iter(common))

    # Marker queue and drain places
    queue_place = layout.place("u_trk_out.markers[0][0]$_DFFE_PP_")
    drain_place = layout.place(layout.driver_cell(head_full))

    # Spare flip-flops on the ungated core clock, nearest to the marker queue first. The marker
    # queue's own flops are on it, and the spares on the engines' gated clocks would miss writes.
    free_flops = []
    candidates = []
    for cluster, place in spares.clusters.items():
        for index in range(2):
            flop = f"spare_{cluster}_dff_{index}"
            clock = layout.net(flop, "CLK")
            source = layout.clock_source(clock)
            candidates.append((distance(place, queue_place), flop, clock, source))
            if source == "core_clk":
                free_flops.append((distance(place, queue_place), cluster, flop, clock))
    free_flops.sort()
    if len(free_flops) < 4:
        fail("fewer than four spare flip-flops on the ungated core clock")
    flops = free_flops[:4]
    spares.used.update(flop for _, _, flop, _ in flops)
    queue_clock = layout.net("u_trk_out.markers[0][0]$_DFFE_PP_", "CLK")

    changes.lines.append("# Release 1.3 on release 1.2's routed block: generated by scripts/table_full_changes.py")
    changes.lines.append("# (make eco-changes); applied by make eco-layout with flow/metal_eco.tcl. Names are the")
    changes.lines.append("# database's, with its escapes.")
    changes.comment(
        "Nets found in the released layout\n"
        f"  head window's count bit 9 (full table) {head_full}\n"
        f"  marker entry hold selects (entry not written) {', '.join(holds)}\n"
        f"  source-mux selects (marker due and head = k) {', '.join(selects)}\n"
        f"  source word bit 43 {source_43}, into {output_gate} and {skid_gate}\n"
        f"  spare flip-flops on the ungated core clock, nearest first: "
        + ", ".join(f"{flop} ({clock}, {round(d)} um)" for d, _, flop, clock in flops)
        + f"\n  the marker queue's own flops are on {queue_clock}, which core_clk drives through buffers alone\n"
        "Spare flip-flops within 400 um of the marker queue, by distance: clock net, its source\n"
        + "\n".join(f"  {flop:20} {round(d):4} um  {clock:28} "
                    + ("core_clk, ungated" if source == "core_clk" else f"gated by {source}")
                    for d, flop, clock, source in sorted(candidates) if d <= 400))

    # Full flag toward the queue
    buffer = spares.take("buf2", drain_place)
    full_net = "eco_marker_full"
    full_source = layout.tap(head_full, False, layout.place(buffer))
    changes.comment(
        f"1. The drain's full flag, {head_full} (the head window's candidate count bit 9), taken from\n"
        f"   its copy {full_source} and driven toward the marker queue by {buffer},\n"
        f"   {round(distance(layout.place(buffer), drain_place))} um from its driver")
    changes.net(full_net)
    changes.connect(buffer, "A", full_source)
    changes.connect(buffer, "X", full_net)

    # Flag registers
    flag_nets = []
    for entry, (_, cluster, flop, clock) in enumerate(flops):
        flop_place = layout.place(flop)
        q_net = f"eco_markers_full_{entry}"
        d_net = f"eco_markers_full_{entry}_d"
        flag_nets.append(q_net)
        mux = f"spare_{cluster}_mux2_0"
        if mux not in spares.used:
            spares.used.add(mux)
            enable = layout.tap(holds[entry], True, flop_place)
            changes.comment(
                f"2.{entry} markers_full[{entry}]: {flop} ({clock}), loaded through {mux} when entry {entry} is\n"
                f"   written (enable {enable}, the complement of {holds[entry]})")
            changes.net(q_net)
            changes.net(d_net)
            changes.connect(flop, "Q", q_net)
            changes.connect(mux, "A0", q_net)
            changes.connect(mux, "A1", full_net)
            changes.connect(mux, "S", enable)
            changes.connect(mux, "X", d_net)
            changes.connect(flop, "D", d_net)
        else:
            gate = spares.take("aoi22", flop_place, cluster)
            inverter = spares.take("inv", flop_place, cluster)
            enable = layout.tap(holds[entry], True, flop_place)
            hold = layout.tap(holds[entry], False, flop_place)
            mux_net = f"eco_markers_full_{entry}_mux"
            changes.comment(
                f"2.{entry} markers_full[{entry}]: {flop} ({clock}), loaded through {gate} and {inverter}\n"
                f"   when entry {entry} is written (enable {enable}, its complement {hold})")
            changes.net(q_net)
            changes.net(mux_net)
            changes.net(d_net)
            changes.connect(flop, "Q", q_net)
            changes.connect(gate, "A1", enable)
            changes.connect(gate, "A2", full_net)
            changes.connect(gate, "B1", q_net)
            changes.connect(gate, "B2", hold)
            changes.connect(gate, "Y", mux_net)
            changes.connect(inverter, "A", mux_net)
            changes.connect(inverter, "Y", d_net)
            changes.connect(flop, "D", d_net)

    # Head entry's flag into bit 43 while the marker is due
    near_clusters = [cluster for _, cluster, _, _ in flops]
    first_cluster = near_clusters[0]
    second_cluster = near_clusters[2]
    first_place = spares.clusters[first_cluster]
    second_place = spares.clusters[second_cluster]
    low_nand = spares.take("nand2", first_place, first_cluster)
    low_inverter = spares.take("inv", first_place, first_cluster)
    low_aoi = spares.take("aoi21", first_place, first_cluster)
    high_nand = spares.take("nand2", second_place, second_cluster)
    high_inverter = spares.take("inv", second_place, second_cluster)
    high_aoi = spares.take("aoi21", second_place, second_cluster)
    join_nand = spares.take("nand2", first_place, first_cluster)
    source_place = layout.place(layout.driver_cell(source_43))
    join_nor = spares.take("nor2", source_place)
    join_inverter = spares.take("inv", source_place)
    select = [layout.tap(selects[entry], False,
                         layout.place(low_nand if entry < 2 else high_nand)) for entry in range(4)]

    changes.comment(
        "3. Bit 43 of the source word: the head entry's flag while its marker is due, else the track's\n"
        "   bit 43 (which is 0 while a marker is due). Entries 0 and 1 are selected in "
        f"{first_cluster}, entries 2 and 3 in {second_cluster}:\n"
        f"   low = ~(f0 s0 + f1 s1) by {low_nand}, {low_inverter}, {low_aoi}\n"
        f"   high = ~(f2 s2 + f3 s3) by {high_nand}, {high_inverter}, {high_aoi}\n"
        f"   flag = ~(low high) by {join_nand}; bit 43 = old + flag by {join_nor} and {join_inverter}\n"
        f"   selects s0 to s3 taken from {', '.join(select)}")
    # A select that goes far is buffered near its driver, since the gates that drive the selects
    # are small and their other loads are beside them
    select_buffers = []
    for entry in range(4):
        source = layout.place(layout.driver_cell(select[entry]))
        target = layout.place(low_nand if entry < 2 else high_nand)
        if distance(source, target) > FAR_UM:
            kind = "buf2" if "buf2" not in " ".join(select_buffers) else "buf8"
            buffer = spares.take(kind, source)
            select_buffers.append(buffer)
            changes.comment(
                f"3.{len(select_buffers)} Select s{entry} ({select[entry]}) goes {round(distance(source, target))} um, so {buffer}\n"
                f"   drives it from {round(distance(source, layout.place(buffer)))} um beside its driver")
            changes.net(f"eco_select_{entry}")
            changes.connect(buffer, "A", select[entry])
            changes.connect(buffer, "X", f"eco_select_{entry}")
            select[entry] = f"eco_select_{entry}"
    changes.comment(f"3.{len(select_buffers) + 1} The select gates and the join into bit 43")
    for label, nand, inverter, aoi, first, second in (
            ("low", low_nand, low_inverter, low_aoi, 0, 1), ("high", high_nand, high_inverter, high_aoi, 2, 3)):
        changes.net(f"eco_flag_{label}_nand")
        changes.net(f"eco_flag_{label}_and")
        changes.net(f"eco_flag_{label}")
        changes.connect(nand, "A", flag_nets[second])
        changes.connect(nand, "B", select[second])
        changes.connect(nand, "Y", f"eco_flag_{label}_nand")
        changes.connect(inverter, "A", f"eco_flag_{label}_nand")
        changes.connect(inverter, "Y", f"eco_flag_{label}_and")
        changes.connect(aoi, "A1", flag_nets[first])
        changes.connect(aoi, "A2", select[first])
        changes.connect(aoi, "B1", f"eco_flag_{label}_and")
        changes.connect(aoi, "Y", f"eco_flag_{label}")
    changes.net("eco_flag")
    changes.net("eco_source_43_n")
    changes.net("eco_source_43")
    changes.connect(join_nand, "A", "eco_flag_low")
    changes.connect(join_nand, "B", "eco_flag_high")
    changes.connect(join_nand, "Y", "eco_flag")
    changes.connect(join_nor, "A", source_43)
    changes.connect(join_nor, "B", "eco_flag")
    changes.connect(join_nor, "Y", "eco_source_43_n")
    changes.connect(join_inverter, "A", "eco_source_43_n")
    changes.connect(join_inverter, "Y", "eco_source_43")
    for cell, pin in source_loads:
        changes.connect(cell, pin, "eco_source_43")

    # Scan threading
    # Each flag register joins the chain of its nearest chain flop, just ahead of it: it takes that
    # flop's scan input and feeds it in turn, and its scan enable comes from the nearest copy of
    # the scan enable with room for a load.
    chains, order = read_chains(args.chains)
    place_of = {name: layout.place(name) for chain in order for name in chains[chain]["cells"]}
    enable_nets = {layout.net(name, "SCE") for name in place_of}
    lines = []
    for entry, (_, cluster, flop, clock) in enumerate(flops):
        flop_place = layout.place(flop)
        after = min(place_of, key=lambda name: distance(place_of[name], flop_place))
        chain = next(c for c in order if after in chains[c]["cells"])
        scan_in = layout.net(after, "SCD")
        choices = sorted((distance(layout.place(layout.driver_cell(net)), flop_place), net)
                         for net in enable_nets if net in layout.driver and layout.fanout(net) < MAX_FANOUT)
        if not choices:
            fail("no scan enable net with room for a load")
        scan_enable = choices[0][1]
        layout.take_load(scan_enable)
        position = chains[chain]["cells"].index(after)
        chains[chain]["cells"].insert(position, flop)
        lines.append((entry, flop, chain, after, scan_in, scan_enable, round(distance(place_of[after], flop_place))))
        changes.comment(
            f"5.{entry} Scan: {flop} goes into chain {chain} ahead of {after} ({lines[-1][6]} um),\n"
            f"   taking its scan input {scan_in}; scan enable from {scan_enable}")
        changes.connect(flop, "SCD", scan_in)
        changes.connect(flop, "SCE", scan_enable)
        changes.connect(after, "SCD", f"eco_markers_full_{entry}")
    write_chains(args.chains_out, chains, order)

    # ID revision
    # Read data bits 0 and 1 leave through port buffers. A read of word 0 (ID) now gives 10 in
    # them in place of 01: bit 0 is cleared and bit 1 set while the ID word is read.
    port_buffers = {}
    for (cell, pin), net in layout.pins.items():
        match = re.fullmatch(r"ahb_hrdata\[([01])\]", net)
        if match and pin == "X":
            port_buffers[int(match.group(1))] = cell
    if sorted(port_buffers) != [0, 1]:
        fail(f"port buffers of ahb_hrdata[0] and [1] not found: {port_buffers}")
    read_data = {bit: layout.net(cell, "A") for bit, cell in port_buffers.items()}

    # Word decode, found by evaluating the read data's cones on random register values: the read
    # state (state == 001) and the two halves of the data-word zero test, inverted
    cells = Liberty(args.liberty)
    state = [layout.net(f"u_ahb_regs.state[{bit}]$_DFFE_PN0P_", "Q") for bit in range(3)]
    word = [layout.net(f"u_ahb_regs.data_word[{bit}]$_DFFE_PN0P_", "Q") for bit in range(10)]
    values = evaluate(layout, cells, list(read_data.values()))
    mask = (1 << SAMPLES) - 1
    read_state = values[state[0]] & ~values[state[1]] & ~values[state[2]] & mask
    low_zero = ~(values[word[0]] | values[word[1]]) & mask
    high_zero = mask
    for bit in range(2, 10):
        high_zero &= ~values[word[bit]]
    targets = {"read": read_state, "low_nonzero": ~low_zero & mask, "high_nonzero": ~high_zero & mask}
    found = {}
    for name, target in targets.items():
        matches = sorted((layout.fanout(net), net) for net, value in values.items()
                         if value == target and net in layout.driver and layout.fanout(net) < MAX_FANOUT)
        if not matches:
            fail(f"no net of the read data's cones computes {name}")
        found[name] = matches[0][1]
        layout.take_load(found[name])
    layout.take_load(found["read"])

    id_place = layout.place(port_buffers[0])
    zero_nor = spares.take("nor2", id_place)
    id_cluster = zero_nor.split("_")[1]
    select_nand = spares.take("nand2", id_place, id_cluster)
    clear_nand = spares.take("nand2", id_place, id_cluster)
    clear_inverter = spares.take("inv", id_place, id_cluster)
    set_aoi = spares.take("aoi21", id_place, id_cluster)
    set_inverter = spares.take("inv", id_place, id_cluster)
    changes.comment(
        f"4. ID revision: ahb_hrdata[1:0] reads 10 in place of 01 while the ID word is read. In {id_cluster},\n"
        f"   word zero = ~(high nonzero + low nonzero) by {zero_nor} ({found['high_nonzero']}, {found['low_nonzero']}),\n"
        f"   ID read = read state and word zero, its complement by {select_nand} (read state {found['read']}),\n"
        f"   bit 0 = old and ~ID read by {clear_nand} and {clear_inverter} ({read_data[0]} into {port_buffers[0]}),\n"
        f"   bit 1 = old + ID read by {set_aoi} and {set_inverter} ({read_data[1]} into {port_buffers[1]})")
    for name in ("eco_id_word_zero", "eco_id_read_n", "eco_id_bit0_n", "eco_id_bit0", "eco_id_bit1_n", "eco_id_bit1"):
        changes.net(name)
    changes.connect(zero_nor, "A", found["high_nonzero"])
    changes.connect(zero_nor, "B", found["low_nonzero"])
    changes.connect(zero_nor, "Y", "eco_id_word_zero")
    changes.connect(select_nand, "A", found["read"])
    changes.connect(select_nand, "B", "eco_id_word_zero")
    changes.connect(select_nand, "Y", "eco_id_read_n")
    changes.connect(clear_nand, "A", read_data[0])
    changes.connect(clear_nand, "B", "eco_id_read_n")
    changes.connect(clear_nand, "Y", "eco_id_bit0_n")
    changes.connect(clear_inverter, "A", "eco_id_bit0_n")
    changes.connect(clear_inverter, "Y", "eco_id_bit0")
    changes.connect(port_buffers[0], "A", "eco_id_bit0")
    changes.connect(set_aoi, "A1", found["read"])
    changes.connect(set_aoi, "A2", "eco_id_word_zero")
    changes.connect(set_aoi, "B1", read_data[1])
    changes.connect(set_aoi, "Y", "eco_id_bit1_n")
    changes.connect(set_inverter, "A", "eco_id_bit1_n")
    changes.connect(set_inverter, "Y", "eco_id_bit1")
    changes.connect(port_buffers[1], "A", "eco_id_bit1")

    with open(args.changes, "w") as handle:
        handle.write("\n".join(changes.lines) + "\n")
    print(f"table_full_changes.py: {sum(1 for line in changes.lines if line.split()[:1] in (['net'], ['connect']))} commands, "
          f"{len(spares.used)} spare cells, flag registers {', '.join(flop for _, _, flop, _ in flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
