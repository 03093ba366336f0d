#!/usr/bin/env python3
"""Power of a sign-off run by unit and kind, with the SRAM accesses counted on the workload.

Usage: power_breakdown.py RUN --accesses SRAM_ACCESSES.tsv --out DIR [--threads N] [--session DIR]
"""
import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CORNER = "typ_1p20V_25C"
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_" + CORNER + ".lib")
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", SRAM_MASTER + "_" + CORNER + ".lib")
TOLERANCE = 0.005
# A register clocked on at least this share of its clock's cycles counts as clocked every cycle
EVERY_CYCLE = 0.99
RARE_LOAD = 0.2
SHARE_TOLERANCE = 0.001

UNITS = [
    ("u_seg_in", ("u_seg_in",)),
    ("u_seg_fit", ("u_seg_fit",)),
    ("u_map_link", ("u_map_link",)),
    ("u_cand_accum", ("u_cand_accum",)),
    ("u_refit_drain", ("u_refit_drain",)),
    ("gen_engine[0]", ("gen_engine[0]",)),
    ("gen_engine[1]", ("gen_engine[1]",)),
    ("gen_engine[2]", ("gen_engine[2]",)),
    ("gen_engine[3]", ("gen_engine[3]",)),
    ("gen_engine[4]", ("gen_engine[4]",)),
    ("u_trk_out", ("u_trk_out",)),
    ("AHB and crossings", ("u_ahb_regs", "u_cdc_cfg", "u_cdc_stat", "u_core_reset_sync")),
]
SPARE_UNIT = "spare clusters"
CLOCK_UNIT = "clock tree"
OTHER_UNIT = "port buffers, other"
UNIT_NAMES = [name for name, _ in UNITS] + [SPARE_UNIT, CLOCK_UNIT, OTHER_UNIT]
PREFIX_UNIT = {prefix: name for name, prefixes in UNITS for prefix in prefixes}

GATED = "register clock pin, gated"
UNGATED = "register clock pin, ungated"
DATA = "register data"
TREE = "clock tree"
LOGIC = "combinational"
SRAM = "SRAM"
KINDS = [GATED, UNGATED, DATA, TREE, LOGIC, SRAM]

# Names the flow gives to the cells it adds
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv_|sram_clock_balance\d+$)")
SPARE_NAMES = re.compile(r"^spare_c\d+_[a-z0-9]+_\d+$")
PORT_NAMES = re.compile(r"^((input|output)\d+|reset_tree_\w+|tie_group_\d+|ANTENNA_\d+|FILLER_\d+_\d+)$")
REPAIR_NAMES = re.compile(r"^(rebuffer|hold|load_slew|fanout|max_cap|max_length)\d+$")
# Synthesis and restructuring names carry no hierarchy
ANONYMOUS_NAMES = re.compile(r"^(_\d+_|remap\d+)$")
TIE_MASTERS = re.compile(r"^sg13g2_tie(hi|lo)$")
# Nets this large (resets, scan enable, broadcast configuration) join every unit
LARGE_NET = 24


def fail(message):
    sys.exit("power breakdown: " + message)


def need(path):
    if not os.path.isfile(path):
        fail("missing file " + path)
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail("unparsed number '%s' in %s" % (text, where))
    if not math.isfinite(value):
        fail("unparsed number '%s' in %s" % (text, where))
    return value


def read_table(path, header):
    """Rows of a tab-separated file whose first line is exactly the header."""
    rows = []
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail("unexpected header in %s: %s" % (path, "\t".join(first)))
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail("unparsed line %d of %s: %s" % (line_number, path, line.strip()[:160]))
            rows.append((line_number, fields))
    if not rows:
        fail("no rows in " + path)
    return rows


# Sign-off run

def read_figures(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("unparsed report.json: %s" % error)
    figures = report.get("figures", {})
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            fail("report.json has no figure " + key)
    return report.get("name", "?"), figures


def read_instances(path):
    instances = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for line, (name, cell, *values) in read_table(path, header):
        where = "line %d of %s" % (line, path)
        internal, switching, leakage, total = (number(value, where) for value in values)
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            fail("parts do not add up to the total on " + where)
        if name in instances:
            fail("instance %s twice in %s" % (name, path))
        instances[name] = (cell, internal, switching, leakage, total)
    return instances


def read_run_log(path, clock):
    """Clock period and cycles that the sign-off's activity run counted."""
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[:3] == ["SIGNOFF", "clock", clock]:
                return number(words[3], path), int(number(words[4], path))
    fail("no %s line in %s" % (clock, path))


# Own session

def run_session(run, out, threads, clocks):
    inputs = {
        "POWER_LIBERTY": " ".join([need(CELL_LIBERTY), need(os.path.join(run, "power", "macro0.lib"))]),
        "POWER_DATABASE": need(os.path.join(run, "layout", "final.odb")),
        "POWER_SPEF": need(os.path.join(run, "parasitics", CORNER + ".spef")),
        "POWER_PORTS_SDC": need(os.path.join(run, "power", "ports.sdc")),
        "POWER_ACTIVITY": need(os.path.join(run, "activity", "activity.tcl")),
        "POWER_CLOCKS": " ".join(clocks),
        "POWER_OUT": os.path.abspath(out),
    }
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "session.log")
    command = ["openroad", "-exit", "-no_splash", "-threads", str(threads), os.path.join(HERE, "power_breakdown.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=dict(os.environ, **inputs), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail("session did not run: %s" % error)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "POWER BREAKDOWN SESSION DONE" not in text:
        fail("session failed (exit %d), see %s:\n%s" % (result.returncode, log, "\n".join(text.splitlines()[-10:])))


def read_session(folder):
    registers = {}
    header = ["instance", "cell", "clock_pin", "clock_toggles", "q_toggles", "internal_w", "clock_internal_w"]
    path = os.path.join(folder, "registers.tsv")
    for line, (name, cell, _, clock, q, internal, clock_internal) in read_table(path, header):
        where = "line %d of %s" % (line, path)
        registers[name] = (cell, number(clock, where), number(q, where), number(internal, where),
                           number(clock_internal, where))

    tree = {}
    header = ["instance", "cell", "role", "pin", "root", "level", "gate", "output_toggles"]
    path = os.path.join(folder, "clock_tree.tsv")
    for line, (name, cell, role, pin, root, level, gate, toggles) in read_table(path, header):
        where = "line %d of %s" % (line, path)
        if role not in ("tree", "gate", "sink"):
            fail("unparsed role on " + where)
        tree[name] = (cell, role, pin, root, int(number(level, where)), gate,
                      None if toggles == "-" else number(toggles, where))

    pins = defaultdict(dict)
    path = os.path.join(folder, "sram_pins.tsv")
    for line, (name, pin, toggles, duty) in read_table(path, ["instance", "pin", "toggles", "duty"]):
        where = "line %d of %s" % (line, path)
        pins[name][pin] = (number(toggles, where), number(duty, where))

    nets = []
    path = os.path.join(folder, "nets.tsv")
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not line.endswith("\n"):
                fail("unparsed line %d of %s" % (line_number, path))
            connections = []
            for field in fields[2:]:
                parts = field.split(" ")
                if len(parts) != 2:
                    fail("unparsed line %d of %s" % (line_number, path))
                connections.append(tuple(parts))
            nets.append((fields[0], fields[1], connections))
    return registers, tree, pins, nets


# Units

def unit_by_name(name, cell):
    """A unit, or None for a cell whose unit comes from its neighbours."""
    if cell == SRAM_MASTER or "." in name:
        prefix = name.split(".", 1)[0]
        if prefix not in PREFIX_UNIT:
            fail("no unit for instance " + name)
        return PREFIX_UNIT[prefix]
    if SPARE_NAMES.match(name):
        return SPARE_UNIT
    if CLOCK_NAMES.match(name):
        return CLOCK_UNIT
    if PORT_NAMES.match(name):
        return OTHER_UNIT
    if TIE_MASTERS.match(cell) and ANONYMOUS_NAMES.match(name):
        return OTHER_UNIT
    if REPAIR_NAMES.match(name) or ANONYMOUS_NAMES.match(name):
        return None
    fail("instance name of no known kind: %s (%s)" % (name, cell))


def spread_units(units, instances, nets, clock_cells, seed_units):
    """Give each cell without a unit the unit that most of its named neighbours have, round by round.

    Clock nets, scan pins, tie cells and large nets are left out, since they join every unit.
    """
    unit_index = {name: index for index, name in enumerate(UNIT_NAMES)}
    seeds = {name for name, unit in units.items() if unit in seed_units}
    net_cells = []
    cell_nets = defaultdict(list)
    for name, kind, connections in nets:
        if kind == "CLOCK":
            continue
        cells = [cell for cell, pin in connections
                 if cell != "PORT" and pin not in ("SCD", "SCE", "CLK", "A_CLK")
                 and (cell not in clock_cells or pin == "GATE")]
        if any(TIE_MASTERS.match(instances[cell][0]) for cell in cells):
            continue
        cells = [cell for cell in cells if cell in seeds or units[cell] is None]
        if len(cells) < 2 or len(cells) > LARGE_NET:
            continue
        for cell in cells:
            cell_nets[cell].append(len(net_cells))
        net_cells.append(cells)

    label = {name: units[name] for name in seeds}
    fresh = set(seeds)
    rounds = 0
    while fresh:
        rounds += 1
        candidates = {cell for name in fresh for net in cell_nets[name] for cell in net_cells[net]
                      if cell not in label}
        found = {}
        for cell in candidates:
            votes = defaultdict(int)
            for net in cell_nets[cell]:
                for other in net_cells[net]:
                    if other in label:
                        votes[label[other]] += 1
            if votes:
                found[cell] = min(votes, key=lambda unit: (-votes[unit], unit_index[unit]))
        label.update(found)
        fresh = set(found)
    return label, rounds


# SRAM energies

def parse_when(text):
    """Literals of a conjunction such as '!A_MEN & A_WEN & !A_REN'."""
    literals = {}
    for term in text.replace(" ", "").split("&"):
        match = re.fullmatch(r"(!?)(A_MEN|A_WEN|A_REN)", term)
        if not match or match.group(2) in literals:
            fail("unparsed when condition '%s' in %s" % (text, SRAM_LIBERTY))
        literals[match.group(2)] = not match.group(1)
    return literals


def clock_pin_energies(path):
    """Energy of a rising clock edge in pJ for each state (enable, write, read) of the macro."""
    with open(need(path)) as handle:
        text = handle.read()
    start = text.find("cell(%s)" % SRAM_MASTER)
    pin = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*{", text[start:]) if start >= 0 else None
    if not pin:
        fail("no A_CLK pin of %s in %s" % (SRAM_MASTER, path))
    body = text[start + pin.end():]
    end = re.search(r"\n\s*(bus|pin)\s*\(", body)
    if not end:
        fail("no pin after A_CLK of %s in %s" % (SRAM_MASTER, path))
    body = body[:end.start()]
    energies = {}
    groups = re.findall(r'internal_power\s*\(\s*\)\s*{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*{\s*'
                        r'values\s*\(\s*([-0-9.eE+]+)\s*\)\s*;\s*}\s*fall_power\s*\(\s*"scalar"\s*\)\s*{\s*'
                        r'values\s*\(\s*([-0-9.eE+]+)\s*\)\s*;\s*}', body)
    if body.count("internal_power") != len(groups):
        fail("unparsed internal_power group of A_CLK in " + path)
    for when, rise, fall in groups:
        literals = parse_when(when)
        if len(literals) != 3:
            fail("when condition '%s' does not name one state in %s" % (when, path))
        state = (literals["A_MEN"], literals["A_WEN"], literals["A_REN"])
        if state in energies:
            fail("state %s twice in %s" % (when, path))
        energies[state] = (number(rise, path), number(fall, path))
    if len(energies) != 8:
        fail("A_CLK of %s gives %d of 8 states in %s" % (SRAM_MASTER, len(energies), path))
    return energies


def read_accesses(path):
    header = ["macro", "cycles", "reads", "writes", "idle_write_high", "idle_write_low", "unknown", "first_edge_ns",
              "last_edge_ns", "end_ns"]
    accesses = {}
    for line, (macro, *values) in read_table(path, header):
        where = "line %d of %s" % (line, path)
        counts = [int(number(value, where)) for value in values[:6]]
        cycles, reads, writes, high, low, unknown = counts
        if reads + writes + high + low + unknown != cycles:
            fail("counts do not add up to the cycles on " + where)
        accesses[macro] = counts + [number(value, where) for value in values[6:]]
    return accesses


# Report

def mw(watts):
    return watts * 1e3


def rst_table(header, rows, title=None):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [".. table:: " + title, ""]
        indent = "   "
    else:
        indent = ""

    def line(row):
        return indent + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    lines += [indent + rule, line(cells[0]), indent + rule]
    lines += [line(row) for row in cells[1:]]
    lines += [indent + rule, ""]
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def group_name(name):
    if SPARE_NAMES.match(name):
        return "spare_c*_dff_*"
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_[A-Z0-9_]+_$", "", name))


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and kind")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--accesses", required=True, help="SRAM accesses counted on the workload (TSV)")
    parser.add_argument("--out", required=True, help="folder for breakdown.rst, breakdown.tsv and the session")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--session", help="take the session's tables from this folder instead of running it")
    options = parser.parse_args()
    run = options.run.rstrip("/")
    run_name = os.path.basename(run)

    # Inputs that need no session, read first so that a broken one stops the run at once
    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    core_clock = design["clocks"][0]["port"]
    report_name, figures = read_figures(run)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    signoff_period, signoff_cycles = read_run_log(os.path.join(run, "activity", "run.log"), core_clock)
    accesses = read_accesses(options.accesses)
    energies = clock_pin_energies(SRAM_LIBERTY)
    total = sum(row[4] for row in instances.values())
    if abs(mw(total) - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail("instances add up to %.4f mW, the sign-off's power_mw is %.4f mW (over %.1f%% apart)"
             % (mw(total), figures["power_mw"], TOLERANCE * 100))

    units = {name: unit_by_name(name, row[0]) for name, row in instances.items()}

    session = options.session or os.path.join(options.out, "session")
    if not options.session:
        run_session(run, session, options.threads, list(clocks))
    registers, tree, sram_pins, nets = read_session(session)

    # The session must see the sign-off's register power before its own is trusted
    for name, (cell, _, _, internal, clock_internal) in registers.items():
        if name not in instances:
            fail("register %s of the session is not in instances.tsv" % name)
        if not math.isclose(internal, instances[name][1], rel_tol=1e-6, abs_tol=1e-15):
            fail("register %s: session internal power %.6g W, sign-off %.6g W" % (name, internal, instances[name][1]))
        if clock_internal > internal * (1 + 1e-6):
            fail("register %s: clock-pin part above its internal power" % name)
    for name in tree:
        if name not in instances:
            fail("clock tree instance %s is not in instances.tsv" % name)
    sinks = {name for name, row in tree.items() if row[1] == "sink"}
    for name in registers:
        if name not in sinks:
            fail("register %s is on no traced clock" % name)
    for name in sinks:
        if name not in registers and instances[name][0] != SRAM_MASTER:
            fail("clock pin of %s (%s), neither register nor SRAM" % (name, instances[name][0]))
    clock_cells = {name for name, row in tree.items() if row[1] in ("tree", "gate")}
    for name in clock_cells:
        cell = tree[name][0]
        if not (re.match(r"sg13g2_(buf|inv|slgcp)_\d+$", cell)):
            fail("clock tree cell %s is a %s, neither buffer, inverter nor clock gate" % (name, cell))

    # Units: by name, then by connection
    for name in clock_cells:
        if units[name] is None:
            units[name] = CLOCK_UNIT
    for name, connections in ((net[0], net[2]) for net in nets):
        for cell, _ in connections:
            if cell != "PORT" and cell not in instances:
                fail("instance %s of net %s is not in instances.tsv" % (cell, name))
    label, rounds = spread_units(units, instances, nets, clock_cells, set(PREFIX_UNIT.values()))
    by_connection = 0
    for name in instances:
        if units[name] is None and name in label:
            units[name] = label[name]
            by_connection += 1

    # What no unit reaches hangs on the port buffers, such as a hold buffer between an output
    # buffer and its port
    left = [name for name in instances if units[name] is None]
    label, _ = spread_units(units, instances, nets, clock_cells, {OTHER_UNIT})
    for name in left:
        if name not in label:
            fail("instance %s (%s) reaches no unit through its nets" % (name, instances[name][0]))
        units[name] = label[name]
    by_ports = len(left)

    # Kinds, with each register split into its clock-pin and data parts
    matrix = defaultdict(float)
    register_parts = {}
    for name, (cell, internal, switching, leakage, total_w) in instances.items():
        unit = units[name]
        if cell == SRAM_MASTER:
            matrix[unit, SRAM] += total_w
        elif name in clock_cells:
            matrix[unit, TREE] += total_w
        elif name in registers:
            clock_part = registers[name][4]
            kind = GATED if tree[name][5] != "-" else UNGATED
            matrix[unit, kind] += clock_part
            matrix[unit, DATA] += total_w - clock_part
            register_parts[name] = (clock_part, total_w - clock_part, kind)
        else:
            matrix[unit, LOGIC] += total_w
    if not math.isclose(sum(matrix.values()), total, rel_tol=1e-9):
        fail("the breakdown does not add up to the instances' total")

    tsv = []

    def figure(section, row, column, value, unit="mW"):
        tsv.append((section, row, column, value, unit))

    rst = [".. Generated by scripts/power_breakdown.py; do not edit", ""]
    title = "Power of sign-off run %s by unit and kind" % run_name
    rst += ["=" * len(title), title, "=" * len(title), ""]
    rst += [
        "The figures are the sign-off's own power analysis of run %s (%s), OpenSTA in OpenROAD at the" % (
            run_name, report_name),
        "typical corner (%s, nominal extraction) with the activity of the sign-off's workload run on" % CORNER,
        "the final netlist, %.1f ns long. Every instance's power is taken from the run's" % figures["workload_ns"],
        "``power/instances.tsv``. A session of our own reads the same Liberty, layout, extraction, port",
        "loads and activity, reproduces every register's internal power exactly, and then computes it again",
        "with every register pin but the clock at zero toggles, each pin keeping its duty. That second",
        "figure is the register's clock-pin power, and the rest of the register's power (internal,",
        "switching of its output net and leakage) is its data power. The same session traces each clock",
        "from its port through the database: a register is on a gated clock when a clock gate",
        "(sg13g2_slgcp_1) lies between it and the port.",
        "",
        "Registers, clock gates, tie cells and SRAMs keep the RTL hierarchy in their names. The logic",
        "that synthesis flattened and the buffers that the flow added take the unit that most of their",
        "named neighbours have, found net by net (%d cells in %d rounds). The %d cells that reach no" % (
            by_connection, rounds, by_ports),
        "unit this way, buffers between port buffers and ports, go with the port buffers. Clock nets, scan pins, tie",
        "cells and nets of more than %d pins are left out of that search, since they join every unit." % LARGE_NET,
        "Clock buffers and inverters form the clock tree unit, and a clock gate stays in its own unit with",
        "the kind clock tree. Glitches are not counted, as in the sign-off.",
        "",
    ]

    # Total
    rst += heading("Total", "=")
    kind_totals = {kind: sum(matrix[unit, kind] for unit in UNIT_NAMES) for kind in KINDS}
    registers_total = kind_totals[GATED] + kind_totals[UNGATED] + kind_totals[DATA]
    rows = [
        ("total", "%.4f" % figures["power_mw"], "%.4f" % mw(total)),
        ("internal", "%.4f" % figures["internal_power_mw"], "%.4f" % mw(sum(r[1] for r in instances.values()))),
        ("switching", "%.4f" % figures["switching_power_mw"], "%.4f" % mw(sum(r[2] for r in instances.values()))),
        ("leakage", "%.4f" % figures["leakage_power_mw"], "%.4f" % mw(sum(r[3] for r in instances.values()))),
        ("clock group / clock tree", "%.4f" % figures["clock_power_mw"], "%.4f" % mw(kind_totals[TREE])),
        ("sequential group / registers", "%.4f" % figures["sequential_power_mw"], "%.4f" % mw(registers_total)),
        ("combinational group / combinational", "%.4f" % figures["combinational_power_mw"], "%.4f" % mw(kind_totals[LOGIC])),
        ("macro group / SRAM", "%.4f" % figures["macro_power_mw"], "%.4f" % mw(kind_totals[SRAM])),
    ]
    for item, signoff, ours in rows:
        figure("total", item, "sign-off", float(signoff))
        figure("total", item, "breakdown", float(ours))
    rst += rst_table(("item", "sign-off (mW)", "breakdown (mW)"), rows)
    groups_agree = all(math.isclose(float(signoff), float(ours), rel_tol=1e-4) for _, signoff, ours in rows[4:])
    rst += [
        "The breakdown's total is the sum of the instances, %.4f mW, %.3f%% from the sign-off's" % (
            mw(total), 100 * (mw(total) - figures["power_mw"]) / figures["power_mw"]),
        "power_mw. The clock, sequential, combinational and macro groups are the sign-off's own sorting,",
        "and the kinds below are ours (clock tree, registers, combinational, SRAM); they %s." % (
            "sort every cell alike" if groups_agree else "sort some cells differently"),
        "",
    ]

    # By unit and kind
    rst += heading("By unit and kind", "=")
    header = ["unit"] + KINDS + ["total"]
    rows = []
    for unit in UNIT_NAMES:
        values = [matrix[unit, kind] for kind in KINDS]
        for kind, value in zip(KINDS, values):
            figure("unit_kind", unit, kind, mw(value))
        figure("unit_kind", unit, "total", mw(sum(values)))
        rows.append([unit] + ["%.3f" % mw(value) for value in values] + ["%.3f" % mw(sum(values))])
    for kind in KINDS:
        figure("unit_kind", "total", kind, mw(kind_totals[kind]))
    figure("unit_kind", "total", "total", mw(total))
    rows.append(["total"] + ["%.3f" % mw(kind_totals[kind]) for kind in KINDS] + ["%.3f" % mw(total)])
    rst += rst_table(header, rows, "Power by unit and kind (mW)")
    cells_by_unit = defaultdict(int)
    for name, unit in units.items():
        if not instances[name][0].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells_by_unit[unit] += 1
    for unit in UNIT_NAMES:
        figure("unit_cells", unit, "cells", cells_by_unit[unit], "cells")
    figure("method", "cells placed by connection", "cells", by_connection, "cells")
    figure("method", "rounds of the search", "rounds", rounds, "rounds")
    figure("method", "cells placed with the port buffers", "cells", by_ports, "cells")

    # Clock tree by level
    rst += heading("Clock tree", "=")
    level_rows = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, (cell, role, pin, root, level, gate, _) in tree.items():
        entry = level_rows[root, level]
        if role == "sink":
            if name in register_parts:
                entry[2] += 1
                entry[4] += register_parts[name][0]
            continue
        entry[0 if role == "tree" else 1] += 1
        entry[3] += instances[name][4]
    rows = []
    for (root, level) in sorted(level_rows, key=lambda key: (list(clocks).index(key[0]), key[1])):
        buffers, gates, sinks_at, power, clock_pins = level_rows[root, level]
        rows.append((root, level, buffers, gates, sinks_at, "%.3f" % mw(power), "%.3f" % mw(clock_pins)))
        for column, value, unit in (("buffers", buffers, "cells"), ("gates", gates, "cells"),
                                    ("registers", sinks_at, "cells"), ("power", mw(power), "mW"),
                                    ("register clock pins", mw(clock_pins), "mW")):
            figure("clock_level", "%s %d" % (root, level), column, value, unit)
    rst += [
        "Levels count the buffers, inverters and clock gates from the clock port, so a cell at level 3 is",
        "the third on its path. Registers are listed at the level of the net that clocks them. Power of a",
        "clock cell includes the switching of the net it drives, and with it the clock pins' capacitance.",
        "",
    ]
    rst += rst_table(("clock", "level", "buffers", "gates", "registers", "cells (mW)", "register clock pins (mW)"),
                     rows, "Clock tree by level")

    gates = defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    for name, (cell, role, pin, root, level, gate, _) in tree.items():
        if role == "gate" and gate != "-":
            fail("clock gate %s lies below another gate, %s" % (name, gate))
        if gate == "-":
            continue
        entry = gates[gate]
        if role == "tree":
            entry[0] += 1
            entry[1] += instances[name][4]
        elif name in register_parts:
            entry[2] += 1
            entry[3] += register_parts[name][0]
        else:
            entry[4] += 1
    gate_rows = []
    for name, (cell, role, pin, root, level, gate, toggles) in tree.items():
        if role != "gate":
            continue
        buffers, buffer_power, flops, clock_pins, other = gates[name]
        own = instances[name][4]
        share = (toggles or 0.0) / 2 / (1e9 / clocks[root])
        gate_rows.append((own + buffer_power, name, units[name], level, buffers, own, buffer_power, flops, clock_pins,
                          share))
    gate_rows.sort(key=lambda row: (-row[0], row[1]))
    rows = []
    for subtree, name, unit, level, buffers, own, buffer_power, flops, clock_pins, share in gate_rows:
        for column, value, kind in (("subtree", mw(subtree), "mW"), ("gate", mw(own), "mW"),
                                    ("buffers", buffers, "cells"), ("buffer power", mw(buffer_power), "mW"),
                                    ("registers", flops, "cells"), ("register clock pins", mw(clock_pins), "mW"),
                                    ("clocked share", share, "ratio")):
            figure("clock_gate", name, column, value, kind)
    for subtree, name, unit, level, buffers, own, buffer_power, flops, clock_pins, share in gate_rows[:30]:
        rows.append((name, level, buffers, "%.3f" % mw(own), "%.3f" % mw(buffer_power), "%.3f" % mw(subtree), flops,
                     "%.3f" % mw(clock_pins), "%.3f" % share))
    sums = [sum(row[index] for row in gate_rows) for index in (4, 5, 6, 0, 7, 8)]
    rows.append(("all %d gates" % len(gate_rows), "", sums[0], "%.3f" % mw(sums[1]), "%.3f" % mw(sums[2]),
                 "%.3f" % mw(sums[3]), sums[4], "%.3f" % mw(sums[5]), ""))
    for column, value, kind in (("buffers", sums[0], "cells"), ("gate", mw(sums[1]), "mW"),
                                ("buffer power", mw(sums[2]), "mW"), ("subtree", mw(sums[3]), "mW"),
                                ("registers", sums[4], "cells"), ("register clock pins", mw(sums[5]), "mW")):
        figure("clock_gate", "all gates", column, value, kind)
    ungated_tree = kind_totals[TREE] - sums[1] - sums[2]
    figure("clock_gate", "tree above and beside the gates", "power", mw(ungated_tree))
    rst += [
        "A gate's subtree is the gate and the buffers below it. The clocked share is the share of the",
        "clock's cycles in which the gate passes an edge on the workload. The rest of the clock tree, the",
        "trunk above the gates and every branch to ungated registers and SRAMs, takes %.3f mW." % mw(ungated_tree),
        "",
    ]
    rst += rst_table(("gate", "level", "buffers", "gate (mW)", "buffers (mW)", "subtree (mW)", "registers",
                      "register clock pins (mW)", "clocked share"), rows,
                     "Clock gates by subtree power, top 30 of %d" % len(gate_rows))

    # Register groups
    rst += heading("Register groups", "=")
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    rare = defaultdict(lambda: [0, 0.0])
    rare_groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (clock_part, data_part, kind) in register_parts.items():
        cell, clock_toggles, q_toggles, _, _ = registers[name]
        frequency = 1e9 / clocks[tree[name][3]]
        clocked = clock_toggles / 2 / frequency
        load = q_toggles / frequency
        entry = groups[group_name(name)]
        entry[0] += 1
        entry[1] += clock_part + data_part
        entry[2] += clock_part
        entry[3] += data_part
        entry[4] += clocked
        entry[5] += load
        if clocked >= EVERY_CYCLE and load < RARE_LOAD:
            rare[units[name]][0] += 1
            rare[units[name]][1] += clock_part
            rare_entry = rare_groups[group_name(name)]
            rare_entry[0] += 1
            rare_entry[1] += clock_part
            rare_entry[2] += load
    group_rows = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    for name, (flops, power, clock_part, data_part, clocked, load) in group_rows:
        for column, value, kind in (("flops", flops, "cells"), ("power", mw(power), "mW"),
                                    ("clock pins", mw(clock_part), "mW"), ("data", mw(data_part), "mW"),
                                    ("clocked share", clocked / flops, "ratio"), ("load share", load / flops, "ratio")):
            figure("register_group", name, column, value, kind)
    rows = [(name, flops, "%.3f" % mw(power), "%.3f" % mw(clock_part), "%.3f" % mw(data_part),
             "%.3f" % (clocked / flops), "%.3f" % (load / flops))
            for name, (flops, power, clock_part, data_part, clocked, load) in group_rows[:60]]
    rst += [
        "A group is a register name with its bit and generate indices taken out, so the five engines'",
        "copies of a register form one group. The clocked share is the clock pin's toggles over two, per",
        "cycle of the register's own clock (127.2 MHz for the core, 50 MHz for the fabric registers). The",
        "load share is the output's toggles per cycle, an upper bound on the share of cycles in which the",
        "register loads a new value. Both are means over the group's flops.",
        "",
    ]
    rst += rst_table(("group", "flops", "power (mW)", "clock pins (mW)", "data (mW)", "clocked share", "load share"),
                     rows, "Register groups by power, top 60 of %d" % len(group_rows))

    rows = []
    for unit in UNIT_NAMES:
        flops, clock_part = rare[unit]
        unit_clock = matrix[unit, GATED] + matrix[unit, UNGATED]
        figure("clocked_rarely_loaded", unit, "flops", flops, "cells")
        figure("clocked_rarely_loaded", unit, "clock pins", mw(clock_part))
        if flops:
            rows.append((unit, flops, "%.3f" % mw(clock_part), "%.3f" % mw(unit_clock),
                         "%.0f%%" % (100 * clock_part / unit_clock)))
    rare_flops = sum(value[0] for value in rare.values())
    rare_power = sum(value[1] for value in rare.values())
    all_clock = kind_totals[GATED] + kind_totals[UNGATED]
    rows.append(("total", rare_flops, "%.3f" % mw(rare_power), "%.3f" % mw(all_clock),
                 "%.0f%%" % (100 * rare_power / all_clock)))
    figure("clocked_rarely_loaded", "total", "flops", rare_flops, "cells")
    figure("clocked_rarely_loaded", "total", "clock pins", mw(rare_power))
    rst += [
        "Registers clocked every cycle (clocked share %.2f or more) whose load share is under %.1f spend" % (
            EVERY_CYCLE, RARE_LOAD),
        "their clock-pin power mostly on cycles that load nothing new:",
        "",
    ]
    rst += rst_table(("unit", "flops", "their clock pins (mW)", "unit's register clock pins (mW)", "share"), rows,
                     "Clock-pin power of registers clocked every cycle with load share under %.1f" % RARE_LOAD)
    rows = []
    rare_rows = sorted(rare_groups.items(), key=lambda item: (-item[1][1], item[0]))
    for name, (flops, clock_part, load) in rare_rows:
        figure("clocked_rarely_loaded_group", name, "flops", flops, "cells")
        figure("clocked_rarely_loaded_group", name, "clock pins", mw(clock_part))
        figure("clocked_rarely_loaded_group", name, "load share", load / flops, "ratio")
    for name, (flops, clock_part, load) in rare_rows[:20]:
        rows.append((name, flops, "%.3f" % mw(clock_part), "%.3f" % (load / flops)))
    rst += rst_table(("group", "flops", "clock pins (mW)", "load share"), rows,
                     "Groups clocked every cycle with load share under %.1f, top 20 by clock-pin power" % RARE_LOAD)

    # SRAM
    rst += heading("SRAM", "=")
    workload_ns = figures["workload_ns"]
    period = clocks[core_clock]
    read_energy = energies[True, False, True][0]
    write_energy = energies[True, True, False][0]
    idle_high = energies[False, True, False][0]
    idle_low = energies[False, False, True][0]
    macros = sorted(name for name, row in instances.items() if row[0] == SRAM_MASTER)
    if sorted(accesses) != macros:
        fail("the access counts name %s, the layout has %s" % (" ".join(sorted(accesses)), " ".join(macros)))
    rows = []
    sums = defaultdict(float)
    worst_share = 0.0
    for macro in macros:
        cycles, reads, writes, high, low, unknown, first, last, end = accesses[macro]
        if abs(end - workload_ns) > period:
            fail("the count of %s ends at %.3f ns, the sign-off's workload at %.3f ns" % (macro, end, workload_ns))
        if unknown:
            fail("%s has %d cycles with unknown controls" % (macro, unknown))
        counted = (reads * read_energy + writes * write_energy + high * idle_high + low * idle_low) * 1e-12 / (
            workload_ns * 1e-9)
        pins = sram_pins[macro]
        duties = {pin: pins[pin][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        # The count runs the RTL, the sign-off the final netlist: their enable and write shares must agree
        for pin, share in (("A_MEN", (reads + writes) / cycles), ("A_WEN", writes / cycles)):
            worst_share = max(worst_share, abs(share - duties[pin]))
            if abs(share - duties[pin]) > SHARE_TOLERANCE:
                fail("%s: counted %s share %.5f, the sign-off's duty %.5f" % (macro, pin, share, duties[pin]))
        weighted = 0.0
        for (enable, write, read), (rise, fall) in energies.items():
            probability = 1.0
            for pin, level in (("A_MEN", enable), ("A_WEN", write), ("A_REN", read)):
                probability *= duties[pin] if level else 1 - duties[pin]
            weighted += probability * (rise + fall) / 2
        by_duties = weighted * 1e-12 * pins["A_CLK"][0]
        signoff = instances[macro][4]
        for column, value, kind in (("sign-off", mw(signoff), "mW"), ("clock pin by duties", mw(by_duties), "mW"),
                                    ("cycles", cycles, "cycles"), ("reads", reads, "accesses"),
                                    ("writes", writes, "accesses"), ("idle, write high", high, "cycles"),
                                    ("idle, write low", low, "cycles"), ("counted", mw(counted), "mW"),
                                    ("counted minus sign-off", mw(counted - signoff), "mW")):
            figure("sram", macro, column, value, kind)
        for key, value in (("signoff", signoff), ("duties", by_duties), ("counted", counted), ("reads", reads),
                           ("writes", writes), ("idle", high + low)):
            sums[key] += value
        rows.append((macro.replace(".u_macro", ""), "%.3f" % mw(signoff), "%.3f" % mw(by_duties), reads, writes,
                     high + low, "%.3f" % mw(counted), "%+.3f" % mw(counted - signoff)))
    rows.append(("all %d" % len(macros), "%.3f" % mw(sums["signoff"]), "%.3f" % mw(sums["duties"]),
                 int(sums["reads"]), int(sums["writes"]), int(sums["idle"]), "%.3f" % mw(sums["counted"]),
                 "%+.3f" % mw(sums["counted"] - sums["signoff"])))
    for key in ("signoff", "duties", "counted"):
        figure("sram", "all", key, mw(sums[key]))
    first_count = accesses[macros[0]]
    rst += [
        "The macro's clock-pin energy per rising edge depends on its state, from the Liberty",
        "(%s, ``A_CLK``):" % os.path.basename(SRAM_LIBERTY),
        "",
    ]
    rows_energy = []
    for (enable, write, read), (rise, fall) in sorted(energies.items(), reverse=True):
        state = " & ".join(("" if level else "!") + pin for pin, level in
                           (("A_MEN", enable), ("A_WEN", write), ("A_REN", read)))
        rows_energy.append((state, "%.4f" % rise))
        figure("sram_energy", state, "rising edge", rise, "pJ")
    rst += rst_table(("when", "energy (pJ)"), rows_energy)
    rst += [
        "The wrapper drives ``A_REN`` as the inverse of ``A_WEN``, so a cycle is a read (%.1f pJ), a" % read_energy,
        "write (%.1f pJ) or idle with write high (%.4f pJ) or low (%.4f pJ). The sign-off's" % (
            write_energy, idle_high, idle_low),
        "analysis takes each state's probability as the product of independent pin duties, and so gives",
        "weight to states that never occur (enabled with both or neither of read and write). The",
        "column \"clock pin by duties\" repeats that weighting from the workload's duties; the sign-off's",
        "figure adds the other pins' energies. The counted figure takes each macro's reads, writes and",
        "idle cycles, counted on the RTL with the same bench and workload, at their Liberty energies.",
        "It leaves out the address, data and control pins' own energies.",
        "",
        "The count's share of enabled and of write cycles agrees with the duty of ``A_MEN`` and",
        "``A_WEN`` in the sign-off's activity within %.5f for every macro, so both ran the same" % worst_share,
        "workload. Both windows are the whole workload run from time 0: the count saw %d rising edges from" % first_count[0],
        "%.3f ns to %.3f ns and ended at %.3f ns, the sign-off's activity run ended at %.1f ns" % (
            first_count[6], first_count[7], first_count[8], workload_ns),
        "and counted %d core cycles (half the clock's toggles, at a %.3f ns period)." % (
            signoff_cycles, signoff_period),
        "",
    ]
    rst += rst_table(("macro", "sign-off (mW)", "clock pin by duties (mW)", "reads", "writes", "idle", "counted (mW)",
                      "counted - sign-off (mW)"), rows, "SRAM power per macro")
    figure("sram_window", "count", "end", first_count[8], "ns")
    figure("sram_window", "count against duties", "largest share difference", worst_share, "ratio")
    figure("sram_window", "sign-off", "end", workload_ns, "ns")
    figure("sram_window", "count", "rising edges", first_count[0], "cycles")
    figure("sram_window", "sign-off", "core cycles", signoff_cycles, "cycles")

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "breakdown.rst"), "w") as handle:
        handle.write("\n".join(rst))
    with open(os.path.join(options.out, "breakdown.tsv"), "w") as handle:
        handle.write("section\trow\tcolumn\tvalue\tunit\n")
        for section, row, column, value, unit in tsv:
            text = "%d" % value if isinstance(value, int) else "%.6g" % value
            handle.write("%s\t%s\t%s\t%s\t%s\n" % (section, row, column, text, unit))
    print("power breakdown of %s: %.4f mW (sign-off %.4f mW), %d cells placed by connection; %s" % (
        run_name, mw(total), figures["power_mw"], by_connection, os.path.join(options.out, "breakdown.rst")))


if __name__ == "__main__":
    main()
