#!/usr/bin/env python3
# Signal pins of a block's abstract against a reference abstract, on the block's own outline
# usage: python3 scripts/lef_pins.py REFERENCE.lef BUILT.lef REPORT

import re
import sys

# Distance (um) within which a shape's outer side counts as lying on an edge of the outline
TOLERANCE = 0.01

# Pins of the west and east edges are counted from the south, those of the south and north edges
# from the west
EDGE_START = {"south": "west", "east": "south", "north": "west", "west": "south"}

PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "END", "LAYER", "RECT"}


def fail(message):
    sys.exit("lef pins: " + message)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(re.findall(r"^\s*MACRO\s", text, re.M)) != 1:
        fail(f"{path} does not hold exactly one macro")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{path} has its origin at {origin.group(1)} {origin.group(2)}, not at the lower left corner")

    blocks = list(re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S))
    if len(blocks) != len(re.findall(r"^\s*PIN\s", text, re.M)):
        fail(f"{path}: some PIN blocks cannot be read")
    pins = {}
    for match in blocks:
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = None
        layer = None
        shapes = []
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("ANTENNA"):
                continue
            if words[0] not in PIN_KEYWORDS or (words[0] in ("DIRECTION", "LAYER") and len(words) < 2):
                fail(f"pin {name} of {path}: cannot read '{line.strip()}'")
            if words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"pin {name} of {path} has a shape before its layer")
                try:
                    x0, y0, x1, y1 = (round(float(value), 3) for value in words[1:])
                except ValueError:
                    fail(f"pin {name} of {path}: cannot read '{line.strip()}'")
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not shapes or not direction:
            fail(f"pin {name} of {path} has no direction or shape")
        pins[name] = {"direction": direction, "layers": sorted({shape[0] for shape in shapes}), "shapes": shapes}
    if not pins:
        fail(f"no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def place(pin, width, height):
    """Edge of a pin and its extent along it, or None and the fault"""
    edges = set()
    low = high = None
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        corners = f"({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})"
        if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
            return None, f"reaches outside the outline at {corners}"
        distances = (("south", y0), ("east", width - x1), ("north", height - y1), ("west", x0))
        touched = [edge for edge, distance in distances if abs(distance) <= TOLERANCE]
        if not touched:
            return None, f"is on no edge of the outline at {corners}"
        if len(touched) > 1:
            return None, f"touches the {' and '.join(touched)} edges at {corners}"
        edges.add(touched[0])
        start, end = (x0, x1) if touched[0] in ("south", "north") else (y0, y1)
        low = start if low is None else min(low, start)
        high = end if high is None else max(high, end)
    if len(edges) > 1:
        return None, f"has shapes on the {' and '.join(sorted(edges))} edges"
    return (edges.pop(), low, high), None


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_pins.py REFERENCE.lef BUILT.lef REPORT")
    reference_size, reference = read(sys.argv[1])
    built_size, built = read(sys.argv[2])
    misses = []

    # Reference pins by edge
    reference_places = {}
    for name, pin in reference.items():
        reference_places[name], fault = place(pin, *reference_size)
        if fault:
            fail(f"reference pin {name} {fault}")

    # Built pins on the built outline
    built_places = {}
    for name, pin in sorted(built.items()):
        built_places[name], fault = place(pin, *built_size)
        if fault:
            misses.append(f"pin {name} {fault}")

    # Names, directions, layers and edges
    for name in sorted(set(reference) | set(built)):
        if name not in built:
            misses.append(f"pin {name} missing")
            continue
        if name not in reference:
            misses.append(f"pin {name} not in the reference")
            continue
        if built[name]["direction"] != reference[name]["direction"]:
            misses.append(f"pin {name}: direction {built[name]['direction']}, reference {reference[name]['direction']}")
        if built[name]["layers"] != reference[name]["layers"]:
            misses.append(f"pin {name}: layer {', '.join(built[name]['layers'])}, "
                          f"reference {', '.join(reference[name]['layers'])}")
        edge = built_places[name][0] if built_places[name] else None
        if edge and edge != reference_places[name][0]:
            misses.append(f"pin {name}: on the {edge} edge, reference {reference_places[name][0]}")

    # Order along each edge, over the pins that both abstracts have on it
    # A pin on another edge is reported once above and left out here, so the pins after it do not
    # all count as out of order.
    counts = {}
    for edge, start in EDGE_START.items():
        on_edge = sorted((where[1], where[2], name) for name, where in built_places.items()
                         if where and where[0] == edge)
        counts[edge] = len(on_edge)
        on_reference_edge = sorted((where[1], where[2], name) for name, where in reference_places.items()
                                   if where[0] == edge)
        built_order = [name for _, _, name in on_edge
                       if name in reference_places and reference_places[name][0] == edge]
        reference_order = [name for _, _, name in on_reference_edge
                           if built_places.get(name) and built_places[name][0] == edge]
        for index, (name, reference_name) in enumerate(zip(built_order, reference_order)):
            if name != reference_name:
                misses.append(f"{edge} edge, pin {index + 1} from the {start}: {name}, reference {reference_name}")

        # Overlaps
        # Pins that touch along an edge count as overlapping whatever their layers, since their
        # order along it is then not defined.
        reach = None
        for low, high, name in on_edge:
            if reach and low <= reach[0]:
                misses.append(f"pin {name} overlaps pin {reach[1]} on the {edge} edge")
            if not reach or high > reach[0]:
                reach = (high, name)

    with open(sys.argv[3], "w") as report:
        report.write(f"reference {sys.argv[1]}\nbuilt {sys.argv[2]}\n")
        report.write(f"size {built_size[0]:.3f} x {built_size[1]:.3f} um, reference {reference_size[0]:.3f} x "
                     f"{reference_size[1]:.3f} um\n")
        report.write(f"{len(built)} signal pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
                     + "\n")
        for miss in misses:
            report.write("FAIL " + miss + "\n")
        report.write("lef pins: " + (f"{len(misses)} differences" if misses else "pass") + "\n")
    print(f"lef pins: {len(reference)} pins compared on a {built_size[0]:.3f} x {built_size[1]:.3f} um outline "
          f"(reference {reference_size[0]:.3f} x {reference_size[1]:.3f} um), {len(misses)} differences")
    for miss in misses[:10]:
        print("  " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
