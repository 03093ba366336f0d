#!/usr/bin/env python3
# Outline and pins of a block's abstract against a reference abstract
# usage: python3 scripts/lef_pins.py REFERENCE.lef BUILT.lef REPORT
#
# The die size and every signal pin's direction, layer and shapes must be equal; antenna figures
# may differ, since they follow the block's own wires.

import re
import sys


def fail(message):
    sys.exit("lef pins: " + message)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER ") and "ANTENNA" not in line:
                layer = line.split()[1]
            elif line.startswith("RECT"):
                if layer is None:
                    fail(f"pin {name} of {path} has a shape before its layer")
                shapes.append((layer, tuple(round(float(v), 3) for v in line.replace(";", "").split()[1:5])))
        if not shapes or not direction:
            fail(f"pin {name} of {path} has no direction or shape")
        pins[name] = (direction.group(1), sorted(shapes))
    if not pins:
        fail(f"no pins in {path}")
    return (size.group(1), size.group(2)), pins


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_pins.py REFERENCE.lef BUILT.lef REPORT")
    reference_size, reference = read(sys.argv[1])
    built_size, built = read(sys.argv[2])
    misses = []
    if reference_size != built_size:
        misses.append(f"size {built_size[0]} x {built_size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) | set(built)):
        if name not in built:
            misses.append(f"pin {name} missing")
        elif name not in reference:
            misses.append(f"pin {name} not in the reference")
        elif reference[name] != built[name]:
            misses.append(f"pin {name}: {built[name]}, reference {reference[name]}")
    with open(sys.argv[3], "w") as report:
        report.write(f"reference {sys.argv[1]}\nbuilt {sys.argv[2]}\n")
        report.write(f"size {built_size[0]} x {built_size[1]} um, {len(built)} signal pins\n")
        for miss in misses:
            report.write("FAIL " + miss + "\n")
        report.write(("lef pins: " + ("pass" if not misses else f"{len(misses)} differences")) + "\n")
    print(f"lef pins: {len(reference)} pins and the size compared, {len(misses)} differences")
    for miss in misses[:10]:
        print("  " + miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
