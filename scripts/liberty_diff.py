#!/usr/bin/env python3
"""Which cells' timing tables changed between two revisions of a Liberty library.

    liberty_diff.py OLD.lib NEW.lib REPORT [--def LAYOUT.def]

For every cell in both files it compares, table by table and entry by entry, the delay tables
(cell_rise, cell_fall), the output transition tables (rise_transition, fall_transition), the
timing checks (rise_constraint, fall_constraint, for setup, hold, recovery and removal) and the
input pin capacitances. The report gives each cell's mean ratio of new to old delay and
transition over all table entries, the largest change of a check in ns and the mean ratio of pin
capacitance; with --def, the count of the cell's instances in that layout, and the list is
sorted by the instance-weighted change of delay and late pin capacitance, so the cells that move a layout's paths come first.

Anything that the reader does not understand stops it: an unreadable line, a table whose
shape differs between the revisions, a cell in one file only, or a file without a revision.
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'''
    (?P<open>[A-Za-z_][\w.]*\s*\((?:[^()"]|"[^"]*")*\)\s*\{)
  | (?P<close>\})
  | (?P<complex>[A-Za-z_][\w.]*\s*\((?:[^()"]|"[^"]*")*\)\s*;?)
  | (?P<simple>[A-Za-z_][\w.]*\s*:\s*(?:"[^"]*"|[^;"]*?)\s*;)
  | (?P<space>\s+)
''', re.X | re.S)

TABLES = {'cell_rise': 'delay', 'cell_fall': 'delay', 'rise_transition': 'transition',
          'fall_transition': 'transition', 'rise_constraint': 'check', 'fall_constraint': 'check'}


def numbers(text):
    return [float(x) for x in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', text)]


def read_liberty(path):
    """Returns (revision, cells): cells[name] = {'cap': {pin: value}, 'tables': {key: [values]}}."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    m = re.search(r'revision\s*:\s*"\$Revision:\s*([\d.]+)\s*\$"', text)
    if not m:
        sys.exit(f'liberty_diff: no revision line in {path}')
    revision = m.group(1)
    cells = {}
    stack = []  # (kind, name, attributes)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            sys.exit(f'liberty_diff: {path}: cannot read line {line}: {text[position:position + 60]!r}')
        position = match.end()
        kind = match.lastgroup
        token = match.group(kind)
        if kind == 'space':
            continue
        if kind == 'open':
            name, argument = re.match(r'([\w.]+)\s*\((.*)\)\s*\{', token, re.S).groups()
            stack.append([name, argument.strip().strip('"'), {}])
            if name == 'cell' and len(stack) == 2:
                cells[stack[-1][1]] = {'cap': {}, 'tables': {}}
            continue
        if kind == 'close':
            if not stack:
                sys.exit(f'liberty_diff: {path}: unbalanced brace')
            group = stack.pop()
            cell = next((g[1] for g in stack if g[0] == 'cell'), None)
            if cell is None:
                continue
            if group[0] in TABLES:
                timing = stack[-1]
                pin = next((g[1] for g in reversed(stack) if g[0] in ('pin', 'bus')), '?')
                attributes = timing[2]
                key = (pin, attributes.get('related_pin', ''), attributes.get('timing_type', 'combinational'),
                       attributes.get('timing_sense', ''), attributes.get('when', ''), group[0])
                if 'values' not in group[2]:
                    sys.exit(f'liberty_diff: {path}: table {key} of {cell} has no values')
                tables = cells[cell]['tables']
                while key in tables:  # same arc listed twice (rare): keep both, in order
                    key = key + ('again',)
                tables[key] = numbers(group[2]['values'])
            elif group[0] == 'pin' and 'capacitance' in group[2] and group[2].get('direction') == 'input':
                # The timer takes a pin's load from the ends of its capacitance ranges where the
                # library gives them, the upper end on late paths and the lower on early ones.
                nominal = float(group[2]['capacitance'])
                low, high = nominal, nominal
                for edge in ('rise_capacitance_range', 'fall_capacitance_range'):
                    if edge in group[2]:
                        ends = numbers(group[2][edge])
                        if len(ends) != 2:
                            sys.exit(f'liberty_diff: {path}: {cell}/{group[1]}: {edge} ({group[2][edge]})')
                        low, high = min(low, ends[0]), max(high, ends[1])
                cells[cell]['cap'][group[1]] = (nominal, low, high)
            continue
        if kind == 'complex':
            name, argument = re.match(r'([\w.]+)\s*\((.*)\)\s*;?', token, re.S).groups()
        else:
            name, argument = re.match(r'([\w.]+)\s*:\s*(.*?)\s*;', token, re.S).groups()
        if stack:
            stack[-1][2][name] = argument.strip().strip('"')
    if stack:
        sys.exit(f'liberty_diff: {path}: {len(stack)} groups left open')
    return revision, cells


def instance_counts(def_path):
    counts = defaultdict(int)
    in_components = False
    for line in open(def_path):
        if line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            m = re.match(r'\s*-\s+\S+\s+(\S+)', line)
            if m:
                counts[m.group(1)] += 1
    if not counts:
        sys.exit(f'liberty_diff: no components in {def_path}')
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('report')
    parser.add_argument('--def', dest='layout')
    args = parser.parse_args()
    old_revision, old = read_liberty(args.old)
    new_revision, new = read_liberty(args.new)
    if set(old) != set(new):
        sys.exit(f'liberty_diff: cells in one revision only: {sorted(set(old) ^ set(new))}')
    counts = instance_counts(args.layout) if args.layout else None

    rows = []
    for cell in sorted(old):
        a, b = old[cell]['tables'], new[cell]['tables']
        if set(a) != set(b):
            sys.exit(f'liberty_diff: {cell}: arcs differ: {sorted(set(a) ^ set(b))[:4]}')
        ratios = {'delay': [], 'transition': []}
        check_change = 0.0
        changed = 0
        for key in a:
            if len(a[key]) != len(b[key]):
                sys.exit(f'liberty_diff: {cell} {key}: table sizes {len(a[key])} and {len(b[key])}')
            if a[key] != b[key]:
                changed += 1
            kind = TABLES[key[5]]
            for x, y in zip(a[key], b[key]):
                if kind == 'check':
                    if abs(y - x) > abs(check_change):
                        check_change = y - x
                elif x > 0:
                    ratios[kind].append(y / x)
        pins = [p for p in old[cell]['cap'] if p in new[cell]['cap'] and old[cell]['cap'][p][0] > 0]
        if set(pins) != set(old[cell]['cap']) or set(pins) != set(new[cell]['cap']):
            sys.exit(f'liberty_diff: {cell}: input pins differ or have no capacitance')
        caps = [new[cell]['cap'][p][0] / old[cell]['cap'][p][0] for p in pins]
        caps_high = [new[cell]['cap'][p][2] / old[cell]['cap'][p][2] for p in pins]
        caps_low = [new[cell]['cap'][p][1] / old[cell]['cap'][p][1] for p in pins]
        mean = lambda values: sum(values) / len(values) if values else 1.0
        row = dict(cell=cell, tables=len(a), changed=changed, delay=mean(ratios['delay']),
                   delay_max=max(ratios['delay'], default=1.0), transition=mean(ratios['transition']),
                   check=check_change, cap=mean(caps), cap_high=mean(caps_high),
                   cap_low=mean(caps_low), pins=len(pins), count=counts.get(cell, 0) if counts else None)
        rows.append(row)

    if counts is not None:
        rows.sort(key=lambda r: -(r['count'] * (abs(r['delay'] - 1.0) + abs(r['cap_high'] - 1.0))))
    else:
        rows.sort(key=lambda r: -(abs(r['delay'] - 1.0) + abs(r['cap_high'] - 1.0)))
    with open(args.report, 'w') as out:
        out.write(f'{args.old}: revision {old_revision}\n{args.new}: revision {new_revision}\n')
        out.write(f'{len(rows)} cells, {sum(r["changed"] for r in rows)} of {sum(r["tables"] for r in rows)} '
                  f'tables changed\n')
        all_delay = [r['delay'] for r in rows if r['tables']]
        out.write(f'mean delay ratio new/old over the cells: {sum(all_delay) / len(all_delay):.3f}\n')
        out.write(f'mean ratio of the late (upper) pin capacitance over the cells: {sum(r["cap_high"] for r in rows) / len(rows):.3f}, '
                  f'of the early (lower): {sum(r["cap_low"] for r in rows) / len(rows):.3f}\n')
        if counts is not None:
            used = [r for r in rows if r['count'] and r['pins']]
            weight = sum(r['count'] for r in used)
            out.write(f'instance-weighted mean delay ratio over the {weight} instances with input pins in {args.layout}: '
                      f'{sum(r["delay"] * r["count"] for r in used) / weight:.3f}\n')
            out.write(f'instance-weighted mean late pin capacitance ratio: '
                      f'{sum(r["cap_high"] * r["count"] for r in used) / weight:.3f}, early: '
                      f'{sum(r["cap_low"] * r["count"] for r in used) / weight:.3f}\n')
        out.write('\ndelay and transition: mean ratio new/old over every table entry; check: largest change of a '
                  'setup, hold, recovery or removal entry (ns); cap: mean ratio of input pin capacitance; late and '
                  'early: the same for the upper and lower ends of the pins\' capacitance ranges, which the timer '
                  'takes on late and early paths\n\n')
        head = f'{"cell":24s} {"tables":>6s} {"changed":>7s} {"delay":>7s} {"max":>7s} {"trans":>7s} {"check":>8s} {"cap":>6s} {"late":>6s} {"early":>6s}'
        if counts is not None:
            head += f' {"instances":>9s}'
        out.write(head + '\n')
        for r in rows:
            line = (f'{r["cell"]:24s} {r["tables"]:6d} {r["changed"]:7d} {r["delay"]:7.3f} {r["delay_max"]:7.3f} '
                    f'{r["transition"]:7.3f} {r["check"]:+8.3f} {r["cap"]:6.3f} {r["cap_high"]:6.3f} {r["cap_low"]:6.3f}')
            if counts is not None:
                line += f' {r["count"]:9d}'
            out.write(line + '\n')
    print(f'liberty_diff: {len(rows)} cells, revisions {old_revision} -> {new_revision}, report {args.report}')


if __name__ == '__main__':
    main()
