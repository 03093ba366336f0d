# Broken input for the GDS layer comparison: the changed GDS with one rectangle added on Activ, a
# base layer, which the comparison must name and fail on
# usage: python3 tests/cases/gds_activ_added.py RELEASED.gds CHANGED.gds OUT_DIR --allowed L/D,...

import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "gds_layer_diff.py")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("out_dir")
    parser.add_argument("--allowed", required=True)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    layout = db.Layout()
    layout.read(args.changed)
    top = layout.top_cells()[0]
    activ = layout.layer(1, 0)
    # A 2 x 2 um rectangle in the middle of the die
    box = top.bbox()
    x, y = box.center().x, box.center().y
    size = int(round(2.0 / layout.dbu))
    top.shapes(activ).insert(db.Box(x, y, x + size, y + size))
    broken = os.path.join(args.out_dir, "activ_added.gds")
    layout.write(broken)
    report = os.path.join(args.out_dir, "activ_added.rpt")
    result = subprocess.run([sys.executable, CHECK, args.released, broken, report, "--allowed", args.allowed],
                            capture_output=True, text=True)
    os.remove(broken)
    if result.returncode == 0:
        sys.exit("case activ_added: the comparison passed")
    if result.returncode != 1 or "Activ" not in result.stdout:
        sys.exit("case activ_added: the comparison did not name Activ (exit %d): %s %s"
                 % (result.returncode, result.stdout.strip()[-200:], result.stderr.strip()[-200:]))
    print("case activ_added: caught, " + [l for l in result.stdout.splitlines() if "Activ" in l][0].strip())


if __name__ == "__main__":
    main()
