# Broken inputs for the power breakdown: copies of a sign-off run, each with one fault
# usage: python3 tests/cases/power_inputs_broken.py RUN SRAM_ACCESSES.tsv OUT_DIR
#
# Every copy links the run's files but the one it breaks. The breakdown must stop on each with
# a non-zero exit and its own message, before it starts the timing session.

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BREAKDOWN = os.path.join(HERE, "..", "..", "scripts", "power_breakdown.py")
LINKED = ["report.json", "layout", "parasitics", "activity", "power/macro0.lib", "power/ports.sdc"]


def cut_line(lines):
    # A register's line in the middle of the table, cut after half its characters
    index = next(i for i in range(len(lines) // 2, len(lines)) if "sdfrbpq" in lines[i])
    lines[index] = lines[index][:len(lines[index]) // 2] + "\n"
    return lines


def unknown_instance(lines):
    index = next(i for i in range(len(lines) // 2, len(lines)) if lines[i].startswith("rebuffer"))
    lines[index] = "mystery" + lines[index][len("rebuffer"):]
    return lines


def power_doubled(lines):
    # Every SRAM at twice its power, parts and total alike, moves the sum about 40% off the report
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[1] == "RM_IHPSG13_1P_512x64_c2_bm_bist":
            lines[index] = "\t".join(fields[:2] + [repr(2 * float(value)) for value in fields[2:]]) + "\n"
    return lines


CASES = [
    ("instances_line_cut", cut_line, None, "unparsed line"),
    ("unknown_instance", unknown_instance, None, "instance name of no known kind: mystery"),
    ("total_off", power_doubled, None, "instances add up to"),
    ("extraction_missing", None, "parasitics", "missing file"),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_inputs_broken.py RUN SRAM_ACCESSES.tsv OUT_DIR")
    run, accesses, out = (os.path.abspath(argument) for argument in sys.argv[1:])
    with open(os.path.join(run, "power", "instances.tsv")) as handle:
        table = handle.readlines()

    missed = 0
    for name, change, left_out, expected in CASES:
        copy = os.path.join(out, name, "run")
        shutil.rmtree(os.path.join(out, name), ignore_errors=True)
        os.makedirs(os.path.join(copy, "power"))
        for entry in LINKED:
            if entry != left_out:
                os.symlink(os.path.join(run, entry), os.path.join(copy, entry))
        if left_out == "parasitics":
            os.makedirs(os.path.join(copy, "parasitics"))
        with open(os.path.join(copy, "power", "instances.tsv"), "w") as handle:
            handle.writelines(change(list(table)) if change else table)

        result = subprocess.run([sys.executable, BREAKDOWN, copy, "--accesses", accesses, "--out",
                                 os.path.join(out, name, "out")], capture_output=True, text=True, timeout=600)
        message = (result.stderr.strip().splitlines() or [""])[-1]
        started = os.path.exists(os.path.join(out, name, "out", "session", "session.log"))
        if result.returncode == 0 or expected not in message or started:
            print("case %s: not caught (exit %d, session %s): %s" % (
                name, result.returncode, "started" if started else "not started", message[:160]))
            missed += 1
        else:
            print("case %s: caught, %s" % (name, message[:160]))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
