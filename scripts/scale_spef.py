#!/usr/bin/env python3
"""Writes a corner's SPEF from the nominal extraction by scaling every capacitance.

The kit's extraction rules are nominal only. The sign-off corners take max RC as the nominal
capacitance times 1.12 and min RC as times 0.88, with resistance unchanged, and the hand-off
SPEF files follow the same rule: each *D_NET total and each *CAP entry (ground and coupling)
is multiplied by FACTOR; everything else is copied.

Usage: scale_spef.py NOMINAL.spef FACTOR OUT.spef
"""
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    section = None
    nets = caps = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        raise SystemExit(f"scale_spef: unread *D_NET line: {line.strip()}")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    nets += 1
                    section = None
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*CONN", "*RES", "*END", "*INDUC"):
                    section = None
            elif section == "cap" and fields:
                # index node value, or index node node value
                if len(fields) not in (3, 4):
                    raise SystemExit(f"scale_spef: unread capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            writer.write(line)
    if nets == 0:
        raise SystemExit(f"scale_spef: no nets in {source}")
    print(f"scale_spef: {nets} nets, {caps} capacitances times {factor:g} in {target}")


if __name__ == "__main__":
    main()
