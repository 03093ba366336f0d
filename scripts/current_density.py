#!/usr/bin/env python3
"""Supply current of every grid segment and via array against the PDK's DC current-density limits.

Usage: current_density.py SIGNOFF_IR_DIR ROUTED.def REPORT.txt
"""
import csv
import math
import os
import re
import sys

SOURCE = ("SG13G2 Process Specification, Rev. 1.2, section 2.15 Maximum Current Densities "
          "(condition A.v of Attachment A)")
TEMPERATURE_NOTE = ("The figures are for under 0.01% failures in 11 years at 105 C. The specification gives no figure "
                    "or derating for 125 C, so they are applied unchanged.")

# Metal layers: (narrow-line current in mA, widest narrow line in um, density in mA/um above it).
# TopMetal1 has a density only.
METAL_LIMITS = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.6, 0.3, 2.0),
    "Metal3": (0.6, 0.3, 2.0),
    "Metal4": (0.6, 0.3, 2.0),
    "Metal5": (0.6, 0.3, 2.0),
    "TopMetal1": (None, 0.0, 15.0),
}
# Via layers: mA per cut
CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Coordinates in the current files are printed to 0.1 nm
TOLERANCE = 0.0005
# The solver merges nodes that lie closer than its node pitch, at most 10 um, so the
# end of a via resistor can sit that far from the array it stands for.
VIA_REACH = 10.0
BIN = 50.0
FAILURES_LISTED = 20


class CheckError(Exception):
    pass


def metal_limit(layer, width):
    narrow_current, narrow_width, density = METAL_LIMITS[layer]
    if narrow_current is not None and width <= narrow_width:
        return narrow_current
    return density * width


def read_def(path):
    """Supply wires and via arrays of the routed block, in um."""
    if not os.path.isfile(path):
        raise CheckError(f"missing layout {path}")
    units = None
    vias = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                units = float(match.group(1))
                continue
            match = re.match(r"(VIAS|SPECIALNETS) \d+ ;", text)
            if match:
                if units is None:
                    raise CheckError(f"{path}: {match.group(1)} before UNITS")
                section = match.group(1)
                continue
            if text == "END VIAS":
                section = None
                continue
            if text == "END SPECIALNETS":
                break

            if section == "VIAS" and text.startswith("- "):
                vias.update(parse_via(text, units, number))
                continue
            if section != "SPECIALNETS" or not text or text == ";":
                continue

            if text.startswith("- "):
                net = {"use": None, "wires": {}, "vias": {}}
                nets[text.split()[1]] = net
            match = re.search(r"\+ USE (\w+)", text)
            if match and net is not None:
                net["use"] = match.group(1)
            if re.match(r"(\+ (ROUTED|FIXED|COVER)|NEW) ", text):
                if net is None:
                    raise CheckError(f"layout line {number}: wire outside a net: {text}")
                parse_special_line(text, number, units, vias, net)
            elif not text.startswith("- ") and not re.fullmatch(r"\+ USE \w+( ;)?", text):
                raise CheckError(f"layout line {number}: special net line not understood: {text}")
    supplies = {name: net for name, net in nets.items() if net["use"] in ("POWER", "GROUND")}
    if not supplies:
        raise CheckError(f"{path}: no supply nets in SPECIALNETS")
    return supplies


def parse_via(text, units, number):
    match = re.match(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
                     r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?\s*;?\s*$", text)
    if not match:
        raise CheckError(f"layout line {number}: via definition not understood: {text}")
    name = match.group(1)
    cut_x, cut_y = int(match.group(2)), int(match.group(3))
    bottom, cut, top = match.group(4), match.group(5), match.group(6)
    space_x, space_y = int(match.group(7)), int(match.group(8))
    enclosure = [int(match.group(index)) for index in range(9, 13)]
    # A via of one cut has no ROWCOL in DEF
    rows, columns = int(match.group(13) or 1), int(match.group(14) or 1)
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    half_x = (array_x / 2 + max(enclosure[0], enclosure[2])) / units
    half_y = (array_y / 2 + max(enclosure[1], enclosure[3])) / units
    return {name: {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                   "half": (half_x, half_y)}}


def parse_special_line(text, number, units, vias, net):
    match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) (.*?)\s*;?$",
                     text)
    if not match:
        raise CheckError(f"layout line {number}: supply wire not understood: {text}")
    layer, width = match.group(1), int(match.group(2)) / units
    x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
    rest = match.group(5)

    end = re.fullmatch(r"\( (-?\d+|\*) (-?\d+|\*) \)", rest)
    if end:
        x1 = x0 if end.group(1) == "*" else int(end.group(1)) / units
        y1 = y0 if end.group(2) == "*" else int(end.group(2)) / units
        if x0 != x1 and y0 != y1:
            raise CheckError(f"layout line {number}: diagonal supply wire: {text}")
        # Path ends reach half the width past their points
        half = width / 2
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        net["wires"].setdefault(layer, []).append(box + (width,))
        return

    if rest in vias:
        via = vias[rest]
        if via["bottom"] != layer:
            raise CheckError(f"layout line {number}: via {rest} does not start on {layer}")
        half_x, half_y = via["half"]
        net["vias"].setdefault(via["cut"], []).append((x0, y0, half_x, half_y, via["cuts"]))
        return
    raise CheckError(f"layout line {number}: unknown via or path end: {text}")


def read_currents(path):
    """Rows of one current file as (layer0, x0, y0, layer1, x1, y1, amperes)."""
    if not os.path.isfile(path):
        raise CheckError(f"missing current file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != 7:
                    raise ValueError
                row = (fields[0], float(fields[1]), float(fields[2]),
                       fields[3], float(fields[4]), float(fields[5]), float(fields[6]))
            except ValueError:
                raise CheckError(f"{path} line {number}: not understood: {','.join(fields)}")
            if not all(math.isfinite(value) for value in row[1:3] + row[4:]):
                raise CheckError(f"{path} line {number}: value not finite: {','.join(fields)}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def resistor_count(log_path):
    if not os.path.isfile(log_path):
        raise CheckError(f"missing solver log {log_path}")
    with open(log_path) as handle:
        counts = re.findall(r"Number of resistors\s*:\s*(\d+)", handle.read())
    if len(counts) != 1:
        raise CheckError(f"{log_path}: no single resistor count")
    return int(counts[0])


def bin_index(boxes, reach=0.0):
    """Boxes by BIN x BIN um tile, for lookup by point."""
    index = {}
    for number, box in enumerate(boxes):
        for tile_x in range(int(math.floor((box[0] - reach) / BIN)), int(math.floor((box[2] + reach) / BIN)) + 1):
            for tile_y in range(int(math.floor((box[1] - reach) / BIN)), int(math.floor((box[3] + reach) / BIN)) + 1):
                index.setdefault((tile_x, tile_y), []).append(number)
    return index


def tile(x, y):
    return (int(math.floor(x / BIN)), int(math.floor(y / BIN)))


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def box_distance(box, x, y):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)


class Group:
    """Worst ratio of one layer and kind."""

    def __init__(self, name, limit_text):
        self.name = name
        self.limit_text = limit_text
        self.count = 0
        self.worst = None
        self.failures = []

    def add(self, ratio, location, detail):
        self.count += 1
        if self.worst is None or ratio > self.worst[0]:
            self.worst = (ratio, location, detail)
        if ratio > 1.0:
            self.failures.append((ratio, location, detail))


def check_net(net_name, rows, grid, groups):
    wires = grid["wires"]
    wire_index = {layer: bin_index(boxes) for layer, boxes in wires.items()}
    arrays = {}
    for cut, entries in grid["vias"].items():
        if cut not in CUT_LIMITS:
            raise CheckError(f"{net_name}: no limit for via layer {cut}")
        boxes = [(x - half_x, y - half_y, x + half_x, y + half_y) for x, y, half_x, half_y, _ in entries]
        arrays[cut] = (entries, boxes, bin_index(boxes, VIA_REACH), [0.0] * len(entries))

    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 not in METAL_LIMITS or layer1 not in METAL_LIMITS:
            raise CheckError(f"{net_name}: unknown layer in {layer0} - {layer1}")
        milliamperes = abs(amperes) * 1000.0
        where = f"{net_name} {layer0} ({x0:.4f}, {y0:.4f})-({x1:.4f}, {y1:.4f})"

        if layer0 == layer1:
            width = None
            boxes = wires.get(layer0, [])
            for number in wire_index.get(layer0, {}).get(tile(x0, y0), []):
                box = boxes[number]
                if inside(box, x0, y0) and inside(box, x1, y1):
                    width = box[4] if width is None else max(width, box[4])
            if width is not None:
                limit = metal_limit(layer0, width)
                group = groups.setdefault((layer0, "grid"), Group(f"{layer0} grid", limit_text(layer0)))
                group.add(milliamperes / limit, where, f"{milliamperes:.4g} mA in {width:.2f} um")
                continue
            # Off the grid's own shapes the piece lies in a cell or macro supply pin of
            # unknown width. The narrow-line current is the least that any legal width may carry.
            narrow_current = METAL_LIMITS[layer0][0]
            if narrow_current is None:
                raise CheckError(f"{where}: off every grid shape of {layer0}, and the layer has no narrow-line limit")
            group = groups.setdefault((layer0, "pin"), Group(f"{layer0} pins", f"{narrow_current} mA"))
            group.add(milliamperes / narrow_current, where, f"{milliamperes:.4g} mA, width not known")
            continue

        low, high = sorted((STACK.index(layer0), STACK.index(layer1)))
        if high - low != 2:
            raise CheckError(f"{where}: {layer0} to {layer1} is not one via layer")
        cut = STACK[low + 1]
        if cut not in arrays:
            raise CheckError(f"{where}: no {cut} array of {net_name} in the layout")
        entries, boxes, index, totals = arrays[cut]
        best = None
        for x, y in ((x0, y0), (x1, y1)):
            for number in index.get(tile(x, y), []):
                distance = box_distance(boxes[number], x, y)
                if distance <= VIA_REACH and (best is None or distance < best[0]):
                    best = (distance, number)
        if best is None:
            raise CheckError(f"{where}: no {cut} array of {net_name} within {VIA_REACH} um")
        totals[best[1]] += milliamperes

    for cut, (entries, boxes, index, totals) in arrays.items():
        group = groups.setdefault((cut, "array"), Group(f"{cut} arrays", f"{CUT_LIMITS[cut]} mA per cut"))
        for (x, y, _, _, cuts), total in zip(entries, totals):
            ratio = total / (cuts * CUT_LIMITS[cut])
            group.add(ratio, f"{net_name} {cut} array ({x:.3f}, {y:.3f})", f"{total:.4g} mA in {cuts} cuts")


def limit_text(layer):
    narrow_current, narrow_width, density = METAL_LIMITS[layer]
    if narrow_current is None:
        return f"{density} mA/um"
    return f"{density} mA/um, {narrow_current} mA up to {narrow_width} um"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    ir_dir, def_path, report_path = sys.argv[1:]
    lines = ["Supply current density of the routed block",
             f"limits: {SOURCE}", TEMPERATURE_NOTE,
             f"currents: {os.path.abspath(ir_dir)}", f"layout: {os.path.abspath(def_path)}", ""]
    passed = False
    try:
        grids = read_def(def_path)
        groups = {}
        for net_name in sorted(grids):
            rows = read_currents(os.path.join(ir_dir, f"{net_name}.current.csv"))
            resistors = resistor_count(os.path.join(ir_dir, f"{net_name}.log"))
            if resistors != len(rows):
                raise CheckError(f"{net_name}: {len(rows)} rows but the solver reports {resistors} resistors")
            check_net(net_name, rows, grids[net_name], groups)
            lines.append(f"{net_name}: {len(rows)} resistors read")
        lines.append("")

        ordered = sorted(groups.values(), key=lambda group: (STACK.index(group.name.split()[0]), group.name))
        lines.append(f"{'layer':<16} {'limit':<33} {'count':>7} {'over':>6} {'worst':>7}  where")
        for group in ordered:
            ratio, location, detail = group.worst
            lines.append(f"{group.name:<16} {group.limit_text:<33} {group.count:>7} {len(group.failures):>6} "
                         f"{ratio:>7.4f}  {location}: {detail}")
        ratio, location, detail = max((group.worst for group in ordered), key=lambda item: item[0])
        lines.append("")
        lines.append(f"worst ratio {ratio:.4f} at {location}: {detail}")

        failures = [(ratio, group.name, location, detail)
                    for group in ordered for ratio, location, detail in group.failures]
        failures.sort(reverse=True)
        for ratio, name, location, detail in failures[:FAILURES_LISTED]:
            lines.append(f"FAIL  {name} ratio {ratio:.3f} at {location}: {detail}")
        if len(failures) > FAILURES_LISTED:
            lines.append(f"FAIL  {len(failures) - FAILURES_LISTED} more over their limit")
        passed = not failures
    except CheckError as error:
        lines.append(f"FAIL  check not made: {error}")
    except Exception as error:
        lines.append(f"FAIL  check not made: {type(error).__name__}: {error}")

    lines.append("CURRENT DENSITY PASS" if passed else "CURRENT DENSITY FAIL")
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
