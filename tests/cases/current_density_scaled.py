#!/usr/bin/env python3
"""Current-density case: every supply current scaled so that the worst piece is 1.5 times its limit.

Usage: current_density_scaled.py SIGNOFF_IR_DIR ROUTED.def OUT_DIR (the check must fail on the copy)
"""
import glob
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "current_density.py")
TARGET = 1.5


def run_check(ir_dir, def_path, report):
    result = subprocess.run([sys.executable, CHECK, ir_dir, def_path, report], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def fail(message):
    print(f"case current_density_scaled: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    ir_dir, def_path, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    # Worst piece on the real currents
    status, lines = run_check(ir_dir, def_path, os.path.join(out_dir, "unscaled.rpt"))
    if status != 0 or not lines or lines[-1] != "CURRENT DENSITY PASS":
        fail("the check does not pass on the real currents, so no factor can be derived")
    worst = [re.match(r"worst ratio (\S+) at (.+?): ", line) for line in lines]
    worst = [match for match in worst if match]
    if len(worst) != 1:
        fail("no worst ratio in the report")
    ratio, location = float(worst[0].group(1)), worst[0].group(2)
    if ratio <= 0.0:
        fail(f"worst ratio {ratio} gives no factor")
    factor = TARGET / ratio

    # Scaled copy of every current file, with the solver logs the check reads beside them
    scaled_dir = os.path.join(out_dir, "ir")
    os.makedirs(scaled_dir, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv")))
    if not sources:
        fail(f"no current files in {ir_dir}")
    for source in sources:
        stem = os.path.basename(source)[:-len(".current.csv")]
        with open(source) as handle, open(os.path.join(scaled_dir, os.path.basename(source)), "w") as output:
            output.write(handle.readline())
            for line in handle:
                fields = line.rstrip("\n").split(",")
                fields[-1] = f"{float(fields[-1]) * factor:.6e}"
                output.write(",".join(fields) + "\n")
        shutil.copy(os.path.join(ir_dir, f"{stem}.log"), scaled_dir)

    status, lines = run_check(scaled_dir, def_path, os.path.join(out_dir, "current_density.rpt"))
    if status == 0 or not lines or lines[-1] != "CURRENT DENSITY FAIL":
        fail(f"the check passed currents scaled by {factor:.3f}")
    named = [line for line in lines if line.startswith("FAIL  ") and f" at {location}: " in line]
    if not named:
        fail(f"the check failed but did not name {location}")
    named_ratio = float(re.search(r" ratio (\S+) at ", named[0]).group(1))
    if abs(named_ratio - TARGET) > 0.01:
        fail(f"{location} reported at ratio {named_ratio}, expected {TARGET}")
    print(f"case current_density_scaled: currents scaled by {factor:.3f}, caught, {named[0]}")


if __name__ == "__main__":
    main()
