#!/usr/bin/env python3
# Broken case of scripts/lef_pins.py: bad copies of an abstract on a smaller outline
# usage: python3 tests/cases/lef_pin_faults.py REFERENCE.lef OUT_DIR

import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "lef_pins.py")
# The good copy is the reference scaled onto an outline this much smaller each way, so the check
# must pass on a size and coordinates that differ from the reference's
SHRINK = 0.95


def stop(message):
    sys.exit("case lef_pin_faults: " + message)


def numbers(values):
    return " ".join(f"{value:.3f}" for value in values)


if len(sys.argv) != 3:
    stop("usage: lef_pin_faults.py REFERENCE.lef OUT_DIR")
reference, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
try:
    with open(reference) as handle:
        text = handle.read()
except OSError as error:
    stop(f"cannot read {reference}: {error}")

# Good copy
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    stop(f"no SIZE in {reference}")
width = round(float(size.group(1)) * SHRINK, 3)
height = round(float(size.group(2)) * SHRINK, 3)
good = re.sub(r"(RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)",
              lambda match: match.group(1) + numbers(float(value) * SHRINK for value in match.groups()[1:]), text)
good = good[:size.start()] + f"SIZE {width:.3f} BY {height:.3f} ;" + good[size.end():]

# Signal pins of the good copy by edge, in order along it
shapes = {}
by_edge = {"south": [], "east": [], "north": [], "west": []}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", good, re.M | re.S):
    name, body = match.group(1), match.group(2)
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    found = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if len(found) != 1:
        stop(f"pin {name} of {reference} has {len(found)} shapes, the case takes pins of one")
    layer, *corners = found[0]
    x0, y0, x1, y1 = (float(value) for value in corners)
    shapes[name] = (layer, (x0, y0, x1, y1))
    if y0 == 0:
        by_edge["south"].append(((x0 + x1) / 2, name))
    elif x1 == width:
        by_edge["east"].append(((y0 + y1) / 2, name))
    elif y1 == height:
        by_edge["north"].append(((x0 + x1) / 2, name))
    elif x0 == 0:
        by_edge["west"].append(((y0 + y1) / 2, name))
    else:
        stop(f"pin {name} of {reference} is on no edge")
for edge in by_edge:
    by_edge[edge] = [name for _, name in sorted(by_edge[edge])]
    if len(by_edge[edge]) < 3:
        stop(f"the {edge} edge of {reference} has fewer than three pins")


def edited(changes):
    """The good copy with some pins given another layer or shape"""
    copy = good
    for name, (layer, corners) in changes.items():
        match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\s*$", copy, re.M | re.S)
        block = re.sub(r"LAYER \S+ ;(\s+RECT\s+)\S+ \S+ \S+ \S+",
                       lambda found: f"LAYER {layer} ;{found.group(1)}{numbers(corners)}", match.group(0), count=1)
        copy = copy[:match.start()] + block + copy[match.end():]
    return copy


# Bad copies
# Each is a name, what it shows, the changed pins and a line that the report must hold.
first, second = by_edge["west"][0], by_edge["west"][1]
swapped = {first: (shapes[first][0], shapes[second][1]), second: (shapes[second][0], shapes[first][1])}

wanderer = by_edge["north"][0]
layer, (x0, y0, x1, y1) = shapes[wanderer]
east_low = (shapes[by_edge["east"][0]][1][3] + shapes[by_edge["east"][1]][1][1]) / 2 - (x1 - x0) / 2
moved = {wanderer: (layer, (width - (y1 - y0), east_low, width, east_low + x1 - x0))}

relayered = by_edge["west"][2]
other_layer = "Metal4" if shapes[relayered][0] != "Metal4" else "Metal3"

inside = by_edge["south"][0]
layer, (x0, y0, x1, y1) = shapes[inside]

lower, upper = by_edge["east"][0], by_edge["east"][1]
lower_y0, lower_y1 = shapes[lower][1][1], shapes[lower][1][3]
upper_x0, upper_y0, upper_x1, upper_y1 = shapes[upper][1]
overlap_y0 = (lower_y0 + lower_y1) / 2

faults = [
    ("swapped", f"{first} and {second} swapped on the west edge", swapped,
     f"west edge, pin 1 from the south: {second}, reference {first}"),
    ("other_edge", f"{wanderer} moved from the north edge to the east", moved,
     f"pin {wanderer}: on the east edge, reference north"),
    ("layer", f"{relayered} on {other_layer}", {relayered: (other_layer, shapes[relayered][1])},
     f"pin {relayered}: layer {other_layer}, reference {shapes[relayered][0]}"),
    ("off_edge", f"{inside} 0.05 um inside the south edge", {inside: (layer, (x0, y0 + 0.05, x1, y1 + 0.05))},
     f"pin {inside} is on no edge of the outline"),
    ("overlap", f"{upper} moved onto {lower}",
     {upper: (shapes[upper][0], (upper_x0, overlap_y0, upper_x1, overlap_y0 + upper_y1 - upper_y0))},
     f"pin {upper} overlaps pin {lower} on the east edge"),
]


def check(name, built):
    path = os.path.join(out, name + ".lef")
    report = os.path.join(out, name + ".rpt")
    with open(path, "w") as handle:
        handle.write(built)
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run([sys.executable, CHECK, reference, path, report], capture_output=True, text=True)
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    return result, lines


misses = []

# Good copies pass
for name, built in (("unchanged", text), ("smaller", good)):
    result, lines = check(name, built)
    if result.returncode != 0 or not lines or lines[-1] != "lef pins: pass":
        misses.append(f"{name}: the check failed on a good copy:\n{result.stdout}{result.stderr}")
    else:
        print(f"case lef_pin_faults: {name} passes, {lines[2]}")

# Bad copies fail on their own pins only
for name, shows, changes, expected in faults:
    result, lines = check(name, edited(changes))
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    strays = [line for line in failures if not set(changes) & {word.strip(",:") for word in line.split()}]
    if result.returncode != 1 or result.stderr or not lines or not lines[-1].endswith(" differences"):
        misses.append(f"{name} ({shows}): the check did not report it:\n{result.stdout}{result.stderr}")
    elif not any(expected in line for line in failures) or strays:
        misses.append(f"{name} ({shows}): expected '{expected}' and no other pin, the report has:\n  "
                      + "\n  ".join(failures))
    else:
        print(f"case lef_pin_faults: {name} caught, {expected}")

if misses:
    stop("\n".join(misses))
print(f"case lef_pin_faults: {len(faults)} bad copies caught, 2 good copies pass")
