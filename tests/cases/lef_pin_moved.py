#!/usr/bin/env python3
# Broken case of scripts/lef_pins.py: the reference abstract with core_clk moved by one site must
# be reported
# usage: python3 tests/cases/lef_pin_moved.py REFERENCE.lef OUT_DIR

import os
import re
import subprocess
import sys

reference, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
with open(reference) as handle:
    text = handle.read()
match = re.search(r"(^  PIN core_clk\n.*?RECT\s+)([\d.]+)( [\d.]+ )([\d.]+)", text, re.M | re.S)
if not match:
    sys.exit("case lef_pin_moved: no core_clk shape in the reference")
moved = text[:match.start(2)] + f"{float(match.group(2)) + 0.48:.2f}" + match.group(3) + \
    f"{float(match.group(4)) + 0.48:.2f}" + text[match.end(4):]
path = os.path.join(out, "moved.lef")
with open(path, "w") as handle:
    handle.write(moved)
result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "lef_pins.py"),
                         reference, path, os.path.join(out, "moved.rpt")], capture_output=True, text=True)
if result.returncode == 0 or "pin core_clk" not in result.stdout:
    sys.exit("case lef_pin_moved: the comparison passed or named another pin:\n" + result.stdout + result.stderr)
print("case lef_pin_moved: caught, " + result.stdout.splitlines()[1].strip()[:150])
