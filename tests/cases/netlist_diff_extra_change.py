#!/usr/bin/env python3
"""Netlist comparison case: the changed netlist with one NAND2 of an unrelated unit turned into an AND2."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts', 'netlist_diff.py')
INSTANCE = re.compile(r'^  (\w+) (\\\S+ |\S+) \(\n(.*?)\n  \);$', re.M | re.S)
PIN = re.compile(r'^\s*\.(\w+)\((.*)\),?$', re.M)


def fail(message):
    print(f'case extra_change: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('release', help='netlist of the release')
    parser.add_argument('changed', help='netlist of the changed RTL')
    parser.add_argument('expectation')
    parser.add_argument('folder', help='scratch folder for the broken copy and its report')
    parser.add_argument('--unit', default='u_seg_fit.', help='instance prefix of the unit to break')
    arguments = parser.parse_args()
    text = open(arguments.changed).read()

    # Loads of every net
    loads = defaultdict(list)
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = PIN.findall(body)
        instances.append((match, cell, name, pins))
        for pin, expression in pins:
            for net in re.findall(r'\\\S+|[\w$]+(?:\[\d+\])?', expression):
                loads[net].append((cell, name, pin))

    # A NAND2 whose output is the data input of one register of the unit, and nothing else
    for match, cell, name, pins in instances:
        if cell != 'sg13g2_nand2_1':
            continue
        output = dict(pins)['Y'].strip()
        others = [load for load in loads[output] if load[1] != name]
        if len(others) != 1:
            continue
        load_cell, load_name, load_pin = others[0]
        register = load_name.lstrip('\\').strip().split('$_')[0]
        if load_cell.startswith('sg13g2_dfrbpq') and load_pin == 'D' and register.startswith(arguments.unit):
            break
    else:
        fail(f'no NAND2 drives only a register of {arguments.unit}')
    block = match.group(0)
    broken_block = block.replace('sg13g2_nand2_1 ', 'sg13g2_and2_1 ', 1).replace('.Y(', '.X(', 1)
    os.makedirs(arguments.folder, exist_ok=True)
    broken = os.path.join(arguments.folder, 'csl.v')
    with open(broken, 'w') as output_file:
        output_file.write(text[:match.start()] + broken_block + text[match.end():])

    # The comparison must fail and name that register alone
    report = os.path.join(arguments.folder, 'netlist_diff.rpt')
    result = subprocess.run([sys.executable, SCRIPT, arguments.release, broken, arguments.expectation, report],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    with open(os.path.join(arguments.folder, 'netlist_diff.log'), 'w') as log:
        log.write(result.stdout + result.stderr)
    if result.returncode == 0:
        fail(f'the comparison passed with {name.strip()} turned into an AND2')
    named = f'netlist_diff: differs, not expected: {register}'
    complaint = re.compile(r'netlist_diff: (\w+, not expected|expected, does not|undecided|error)')
    complaints = [line for line in lines if complaint.match(line)]
    if complaints != [named]:
        fail(f'expected only "{named}", got: ' + ('; '.join(complaints) or result.stderr.strip()[-300:]))
    print(f'case extra_change: caught, {register} differs with gate {name.strip()} turned from NAND2 into AND2')


if __name__ == '__main__':
    main()
