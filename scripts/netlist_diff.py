#!/usr/bin/env python3
"""Registers, SRAM pins and ports whose logic differs between two synthesized netlists of the block."""
import argparse
import heapq
import multiprocessing
import os
import random
import re
import sys
import time
from collections import defaultdict


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"]+|[(){};:,]|\n|[^\S\n]+')


def liberty_groups(path):
    """Returns the library group as (kind, arguments, attributes, groups), nested."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\\[ \t]*\n', ' ', text)
    tokens = LIBERTY_TOKEN.findall(text)
    if sum(map(len, tokens)) != len(text):
        raise Failure(f'{path}: unreadable characters')
    tokens = [t for t in tokens if t == '\n' or not t.isspace()]
    tokens.append('\n')

    # A simple attribute ends at its semicolon or, where that is left out, at the end of the line
    root = ('root', [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if name in ('\n', ';'):
            position += 1
        elif name == '}':
            if len(stack) == 1:
                raise Failure(f'{path}: unbalanced braces')
            stack.pop()
            position += 1
        elif following == ':':
            end = position + 2
            while tokens[end] not in (';', '\n'):
                end += 1
            stack[-1][2][name] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == '(':
            end = position + 2
            while tokens[end] != ')':
                if tokens[end] in ('{', '}', ';'):
                    raise Failure(f'{path}: unclosed parenthesis after {name}')
                end += 1
            arguments = ''.join(t if t != ',' else '\0' for t in tokens[position + 2:end] if t != '\n')
            arguments = [a.strip('"') for a in arguments.split('\0') if a]
            position = end + 1
            while tokens[position] == '\n':
                position += 1
            if tokens[position] == '{':
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
        else:
            raise Failure(f'{path}: cannot read the Liberty text near "{" ".join(tokens[position:position + 6])}"')
    if len(stack) != 1 or len(root[3]) != 1 or root[3][0][0] != 'library':
        raise Failure(f'{path}: not one complete library group')
    return root[3][0]


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.state = []
        self.opaque = False
        self.three_state = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(path)
        bus_types = {}
        for kind, arguments, attributes, _ in library[3]:
            if kind == 'type':
                bus_types[arguments[0]] = attributes
        for kind, arguments, attributes, groups in library[3]:
            if kind != 'cell':
                continue
            cell = CellType(arguments[0])
            for group_kind, group_arguments, group_attributes, _ in groups:
                if group_kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable', 'memory'):
                    cell.opaque = True
                    if group_kind in ('ff', 'latch'):
                        cell.state = group_arguments
                elif group_kind in ('pin', 'bus'):
                    direction = group_attributes.get('direction')
                    if group_kind == 'bus':
                        width = bus_types.get(group_attributes.get('bus_type'), {})
                        low = int(width.get('bit_to', 0))
                        high = int(width.get('bit_from', 0))
                        cell.buses[group_arguments[0]] = (min(low, high), max(low, high))
                    for pin in group_arguments:
                        if direction == 'input':
                            cell.inputs.add(pin)
                        elif direction in ('output', 'inout'):
                            function = group_attributes.get('function') or group_attributes.get('state_function')
                            cell.outputs[pin] = function
                            if 'three_state' in group_attributes:
                                cell.three_state = True
            if any(function is None for function in cell.outputs.values()):
                cell.opaque = True
            cells[cell.name] = cell
    return cells


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\()|(\))|([!'*&+|^]))")


def parse_function(text):
    """Returns a tree of ('var', name), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == '':
            break
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f'cannot read the cell function "{text}"')
        tokens.append(match.group().strip())
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def factor():
        token = take()
        if token == '!':
            node = ('not', factor())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                raise Failure(f'unbalanced cell function "{text}"')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise Failure(f'cannot read the cell function "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parity():
        node = factor()
        while peek() == '^':
            take()
            node = ('xor', node, factor())
        return node

    def conjunction():
        node = parity()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parity())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise Failure(f'cannot read the cell function "{text}"')
    return tree


def function_variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(function_variables(child) for child in tree[1:]))


# And-inverter graph

class Graph:
    """Structurally hashed and-inverter graph; a literal is twice the node plus the complement bit."""

    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.inputs = {}
        self.input_names = {}
        self.table = {}
        self.leaf_sets = {}
        self.widest = 24

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            literal = 2 * node
            self.inputs[name] = literal
            self.input_names[node] = name
        return literal

    def conjoin(self, a, b):
        # Trees of two-input ANDs are flattened and rebuilt as a chain over their sorted leaves, so
        # that netlists which group a wide AND differently still share one structure.
        if a > b:
            a, b = b, a
        if a == 0 or a ^ b == 1:
            return 0
        if a == 1 or a == b:
            return b
        leaves = sorted(set(self.leaves(a) + self.leaves(b)))
        if len(leaves) > self.widest:
            return self.node(a, b)
        for first, second in zip(leaves, leaves[1:]):
            if first ^ second == 1:
                return 0
        literal = leaves[0]
        for leaf in leaves[1:]:
            literal = self.node(literal, leaf)
        return literal

    def leaves(self, literal):
        if literal & 1:
            return (literal,)
        return self.leaf_sets.get(literal >> 1) or (literal,)

    def node(self, a, b):
        if a > b:
            a, b = b, a
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[key] = node
            leaves = self.leaves(a) + self.leaves(b)
            if len(leaves) <= self.widest:
                self.leaf_sets[node] = tuple(sorted(set(leaves)))
        return 2 * node

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        # Complements are moved to the output so that XOR and XNOR cells share one structure
        parity = (a ^ b) & 1
        a &= ~1
        b &= ~1
        if a > b:
            a, b = b, a
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b)) ^ parity

    def build(self, tree, pins):
        kind = tree[0]
        if kind == 'var':
            return pins[tree[1]]
        if kind == 'const':
            return tree[1]
        if kind == 'not':
            return self.build(tree[1], pins) ^ 1
        a = self.build(tree[1], pins)
        b = self.build(tree[2], pins)
        if kind == 'and':
            return self.conjoin(a, b)
        if kind == 'or':
            return self.disjoin(a, b)
        return self.exclusive(a, b)


# Netlist

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
PIN_LINE = re.compile(r'\s*\.(\w+)\s*\((.*)\)\s*,?\s*$')
INSTANCE_LINE = re.compile(rf'\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\(\s*$')
WIRE_LINE = re.compile(rf'\s*wire\s+(?:\[(\d+):(\d+)\]\s*)?({IDENTIFIER})\s*;\s*$')
PORT_LINE = re.compile(rf'\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?({IDENTIFIER})\s*;\s*$')
ASSIGN_LINE = re.compile(r'\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$')
MODULE_HEADER = re.compile(rf'\s*module\s+({IDENTIFIER})\s*\((.*)\)\s*;\s*$', re.S)
END_LINE = re.compile(r'\s*\)\s*;\s*$')
EXPRESSION_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?"
                              r"|(\d+)'([bh])([0-9a-fA-F_]+)|([{},]))")


def plain(name):
    """An escaped identifier that needs no escape is the same net as the plain one."""
    if name.startswith('\\') and re.fullmatch(r'[A-Za-z_][\w$]*', name[1:]):
        return name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, text, line_number):
        """Net names of an expression, most significant first; '0' and '1' are constants."""
        nets = []
        position = 0
        depth = 0
        text = text.rstrip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise Failure(f'{self.path}:{line_number}: cannot read "{text[position:position + 40]}"')
            position = match.end()
            escaped, name, index, width, base, digits, punctuation = match.groups()
            if escaped:
                name = plain(escaped)
            if name and index is not None:
                nets.append(f'{name}[{index}]')
            elif name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                nets.extend(f'{name}[{i}]' for i in range(high, low + step, step))
            elif name:
                nets.append(name)
            elif width:
                value = int(digits.replace('_', ''), 2 if base == 'b' else 16)
                nets.extend(str((value >> i) & 1) for i in range(int(width) - 1, -1, -1))
            elif punctuation == '{':
                depth += 1
            elif punctuation == '}':
                depth -= 1
        if depth != 0:
            raise Failure(f'{self.path}:{line_number}: unbalanced braces')
        return nets


def read_netlist(path):
    """Reads one flat module as written by synthesis; any other statement stops it."""
    netlist = Netlist(path)
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    header = None
    instance = None
    ended = False
    in_comment = False
    for number, line in enumerate(lines, 1):
        if in_comment:
            if '*/' not in line:
                continue
            in_comment = False
            line = line[line.index('*/') + 2:]

        # Pins of an instance
        if instance is not None:
            match = PIN_LINE.match(line)
            if match:
                pin, expression = match.groups()
                if pin in instance[2]:
                    raise Failure(f'{path}:{number}: pin {pin} connected twice')
                instance[2][pin] = netlist.bits(expression, number)
            elif END_LINE.match(line):
                netlist.instances.append(instance)
                instance = None
            else:
                raise Failure(f'{path}:{number}: unparsed line "{line.strip()[:80]}"')
            continue

        # Module header, over one or more lines
        stripped = line.strip()
        if header is None and stripped.startswith('module'):
            if netlist.module is not None:
                raise Failure(f'{path}:{number}: a second module; only a flat netlist is read')
            header = ''
        if header is not None:
            header += line + ' '
            if ');' in line:
                match = MODULE_HEADER.match(header)
                if not match:
                    raise Failure(f'{path}:{number}: unparsed module header')
                netlist.module = match.group(1)
                header = None
            continue

        if not stripped or stripped.startswith('//'):
            continue
        if stripped.startswith('/*'):
            if '*/' not in stripped:
                in_comment = True
            elif not stripped.endswith('*/'):
                raise Failure(f'{path}:{number}: unparsed line "{stripped[:80]}"')
            continue
        if ended or netlist.module is None:
            raise Failure(f'{path}:{number}: unparsed line "{stripped[:80]}"')
        match = WIRE_LINE.match(line)
        if match:
            high, low, name = match.groups()
            if high is not None:
                netlist.vectors[plain(name)] = (int(high), int(low))
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ('input', 'output', 'wire', 'assign'):
            instance = (match.group(1), match.group(2), {}, number)
            continue
        match = PORT_LINE.match(line)
        if match:
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is not None:
                netlist.vectors[name] = (int(high), int(low))
            netlist.ports[name] = (direction, netlist.bits(name, number))
            continue
        match = ASSIGN_LINE.match(line)
        if match:
            target = netlist.bits(match.group(1), number)
            source = netlist.bits(match.group(2), number)
            if len(target) != len(source):
                raise Failure(f'{path}:{number}: assignment of unequal widths')
            netlist.assigns.extend(zip(target, source))
            continue
        if stripped == 'endmodule':
            ended = True
            continue
        raise Failure(f'{path}:{number}: unparsed line "{stripped[:80]}"')
    if instance is not None or header is not None or in_comment or not ended:
        raise Failure(f'{path}: ends inside a statement')
    return netlist


# Endpoints and cones

class Design:
    """One netlist elaborated into the shared graph: endpoint literals by name, and the cell graph for cones."""

    def __init__(self, netlist, cells, graph, functions):
        self.netlist = netlist
        self.graph = graph
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        self.owners = {}
        self.registers = set()
        self.cells = []
        self.literals = {'0': 0, '1': 1}

        # Ports
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == 'input':
                    self.sources[bit] = graph.input(bit)
                else:
                    self.add_endpoint(bit, bit, bit)

        # Cells
        for cell_name, instance, pins, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f'{netlist.path}:{line}: unknown cell {cell_name}')
            if cell.three_state:
                raise Failure(f'{netlist.path}:{line}: three-state cell {cell_name} is not modelled')
            connections = {}
            for pin, nets in pins.items():
                if pin in cell.buses:
                    low, high = cell.buses[pin]
                    if len(nets) != high - low + 1:
                        raise Failure(f'{netlist.path}:{line}: {instance} pin {pin} has {len(nets)} bits, '
                                      f'not {high - low + 1}')
                    for offset, net in enumerate(nets):
                        connections[f'{pin}[{high - offset}]'] = (pin, net)
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(nets) != 1:
                        raise Failure(f'{netlist.path}:{line}: {instance} pin {pin} has {len(nets)} bits')
                    connections[pin] = (pin, nets[0])
                else:
                    raise Failure(f'{netlist.path}:{line}: {cell_name} has no pin {pin}')
            for pin in cell.inputs:
                if pin not in pins:
                    raise Failure(f'{netlist.path}:{line}: {instance} leaves input {pin} open')
            name = instance.lstrip('\\')
            is_register = cell.opaque and cell.state and all(f in cell.state for f in cell.outputs.values())
            if is_register:
                name = name.split('$_')[0]
                if name in self.registers:
                    raise Failure(f'{netlist.path}:{line}: register {name} appears twice')
                self.registers.add(name)
            index = len(self.cells)
            self.cells.append((cell_name, name, connections, line))
            for bit, (pin, net) in connections.items():
                if pin in cell.outputs:
                    if net in ('0', '1'):
                        raise Failure(f'{netlist.path}:{line}: output {bit} of {instance} drives a constant')
                    if net in self.driver or net in self.sources:
                        raise Failure(f'{netlist.path}:{line}: net {net} has a second driver')
                    if not cell.opaque:
                        self.driver[net] = (index, functions[cell_name][pin])
                    elif is_register:
                        complement = cell.state.index(cell.outputs[pin])
                        self.sources[net] = graph.input(name) ^ complement
                    else:
                        self.sources[net] = graph.input(f'{name}/{bit}')
                elif is_register:
                    self.add_endpoint(name, f'{name}/{bit}', net)
                elif cell.opaque:
                    self.add_endpoint(f'{name}/{bit}', f'{name}/{bit}', net)

        for target, source in netlist.assigns:
            if target in self.driver or target in self.sources:
                raise Failure(f'{netlist.path}: net {target} has a second driver')
            self.driver[target] = (None, source)

    def add_endpoint(self, owner, key, net):
        self.endpoints[key] = net
        self.owners[key] = owner

    def literal(self, net):
        """The graph literal of a net, built through its cone on first use."""
        literals = self.literals
        if net in literals:
            return literals[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            if current in self.sources:
                literals[current] = self.sources[current]
                stack.pop()
                continue
            driver = self.driver.get(current)
            name = current.lstrip('\\')
            if driver is None:
                raise Failure(f'{self.netlist.path}: net {name} has no driver')
            index, function = driver
            inputs = [function] if index is None else [self.cells[index][2][pin][1] for pin in function[1]]
            missing = [n for n in inputs if n not in literals]
            if missing:
                if current in expanded:
                    raise Failure(f'{self.netlist.path}: combinational loop through {name}')
                expanded.add(current)
                stack.extend(missing)
                continue
            if index is None:
                literals[current] = literals[function]
            else:
                connections = self.cells[index][2]
                pins = {pin: literals[connections[pin][1]] for pin in function[1]}
                literals[current] = self.graph.build(function[0], pins)
            stack.pop()
        return literals[net]

    def cone(self, net):
        """Cell count and source names of a net's combinational cone."""
        seen = set()
        cells = set()
        support = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.sources:
                node = self.sources[current] >> 1
                support.add(self.graph.input_names[node])
                continue
            driver = self.driver.get(current)
            if driver is None:
                continue
            index, function = driver
            if index is None:
                stack.append(function)
                continue
            cells.add(index)
            connections = self.cells[index][2]
            stack.extend(connections[pin][1] for pin in function[1])
        return len(cells), support


def cell_functions(cells):
    functions = {}
    for name, cell in cells.items():
        if cell.opaque:
            continue
        functions[name] = {}
        for pin, text in cell.outputs.items():
            tree = parse_function(text)
            used = sorted(function_variables(tree))
            for variable in used:
                if variable not in cell.inputs:
                    raise Failure(f'{name}: function of {pin} reads {variable}, which is not an input')
            functions[name][pin] = (tree, used)
    return functions


# Satisfiability

class Solver:
    """Conflict-driven clause learning; literal 2*v asserts variable v, 2*v+1 denies it."""

    def __init__(self, variables):
        size = 2 * variables + 2
        self.values = [0] * size
        self.level = [0] * (variables + 1)
        self.reason = [None] * (variables + 1)
        self.activity = [0.0] * (variables + 1)
        self.saved = [1] * (variables + 1)
        self.pairs = [[] for _ in range(size)]
        self.watches = [[] for _ in range(size)]
        self.trail = []
        self.limits = []
        self.head = 0
        self.increment = 1.0
        self.queue = [(0.0, v) for v in range(1, variables + 1)]
        self.units = []

    def add(self, clause):
        if len(clause) == 1:
            self.units.append(clause[0])
        elif len(clause) == 2:
            self.pairs[clause[0]].append(clause[1])
            self.pairs[clause[1]].append(clause[0])
        else:
            self.watches[clause[0]].append(clause)
            self.watches[clause[1]].append(clause)

    def assign(self, literal, reason):
        self.values[literal] = 1
        self.values[literal ^ 1] = -1
        self.level[literal >> 1] = len(self.limits)
        self.reason[literal >> 1] = reason
        self.trail.append(literal)

    def propagate(self):
        """Returns a conflicting clause or None. A binary reason is kept as the partner literal."""
        values = self.values
        pairs = self.pairs
        watches = self.watches
        trail = self.trail
        level = self.level
        reason = self.reason
        depth = len(self.limits)
        while self.head < len(trail):
            false = trail[self.head] ^ 1
            self.head += 1
            for other in pairs[false]:
                value = values[other]
                if value == 0:
                    values[other] = 1
                    values[other ^ 1] = -1
                    level[other >> 1] = depth
                    reason[other >> 1] = false
                    trail.append(other)
                elif value == -1:
                    return [other, false]
            watching = watches[false]
            index = 0
            end = len(watching)
            while index < end:
                clause = watching[index]
                if clause[0] == false:
                    clause[0] = clause[1]
                    clause[1] = false
                first = clause[0]
                if values[first] == 1:
                    index += 1
                    continue
                for k in range(2, len(clause)):
                    candidate = clause[k]
                    if values[candidate] != -1:
                        clause[1] = candidate
                        clause[k] = false
                        watches[candidate].append(clause)
                        end -= 1
                        watching[index] = watching[end]
                        watching.pop()
                        break
                else:
                    if values[first] == -1:
                        return clause
                    values[first] = 1
                    values[first ^ 1] = -1
                    level[first >> 1] = depth
                    reason[first >> 1] = clause
                    trail.append(first)
                    index += 1
        return None

    def analyze(self, conflict):
        level = self.level
        trail = self.trail
        current = len(self.limits)
        seen = set()
        learned = [0]
        pending = 0
        literal = -1
        index = len(trail) - 1
        clause = conflict
        while True:
            for other in clause:
                variable = other >> 1
                if other == literal or variable in seen or level[variable] == 0:
                    continue
                seen.add(variable)
                self.bump(variable)
                if level[variable] == current:
                    pending += 1
                else:
                    learned.append(other)
            while (trail[index] >> 1) not in seen:
                index -= 1
            literal = trail[index]
            index -= 1
            pending -= 1
            if pending == 0:
                break
            reason = self.reason[literal >> 1]
            clause = (literal, reason) if isinstance(reason, int) else reason
        learned[0] = literal ^ 1
        if len(learned) == 1:
            return learned, 0
        deepest = max(range(1, len(learned)), key=lambda i: level[learned[i] >> 1])
        learned[1], learned[deepest] = learned[deepest], learned[1]
        return learned, level[learned[1] >> 1]

    def bump(self, variable):
        self.activity[variable] += self.increment
        if self.activity[variable] > 1e100:
            self.activity = [a * 1e-100 for a in self.activity]
            self.increment *= 1e-100
            self.queue = [(-a, v) for v, a in enumerate(self.activity) if v and self.values[2 * v] == 0]
            heapq.heapify(self.queue)
        else:
            heapq.heappush(self.queue, (-self.activity[variable], variable))

    def backtrack(self, target):
        if len(self.limits) <= target:
            return
        values = self.values
        start = self.limits[target]
        for literal in self.trail[start:]:
            variable = literal >> 1
            values[literal] = 0
            values[literal ^ 1] = 0
            self.reason[variable] = None
            self.saved[variable] = literal & 1
            heapq.heappush(self.queue, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[target:]
        self.head = start

    def solve(self, budget):
        """True (a model is in values), False, or None once the conflict budget is spent."""
        for literal in self.units:
            if self.values[literal] == -1:
                return False
            if self.values[literal] == 0:
                self.assign(literal, None)
        conflicts = 0
        restart = 100
        since = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.limits:
                    return False
                conflicts += 1
                since += 1
                if conflicts > budget:
                    return None
                learned, target = self.analyze(conflict)
                self.backtrack(target)
                if len(learned) == 1:
                    self.assign(learned[0], None)
                elif len(learned) == 2:
                    self.pairs[learned[0]].append(learned[1])
                    self.pairs[learned[1]].append(learned[0])
                    self.assign(learned[0], learned[1])
                else:
                    self.watches[learned[0]].append(learned)
                    self.watches[learned[1]].append(learned)
                    self.assign(learned[0], learned)
                self.increment *= 1.05
                continue
            if since >= restart:
                since = 0
                restart = int(restart * 1.5)
                self.backtrack(0)
                continue
            variable = 0
            while self.queue:
                _, candidate = heapq.heappop(self.queue)
                if self.values[2 * candidate] == 0:
                    variable = candidate
                    break
            if not variable:
                return True
            self.limits.append(len(self.trail))
            self.assign(2 * variable + self.saved[variable], None)


def decide_pair(task):
    """Whether two literals of a cone are equal, with the inputs of a counterexample where not."""
    first, second, nodes, inputs, budget = task
    variable = {0: 1}
    for node in inputs:
        variable[node] = len(variable) + 1
    for k in range(0, len(nodes), 3):
        variable[nodes[k]] = len(variable) + 1
    solver = Solver(len(variable))

    # Variable 1 stands for the constant node and is held false
    solver.add([3])

    def literal(edge):
        return 2 * variable[edge >> 1] + (edge & 1)

    for k in range(0, len(nodes), 3):
        output = 2 * variable[nodes[k]]
        a = literal(nodes[k + 1])
        b = literal(nodes[k + 2])
        solver.add([output ^ 1, a])
        solver.add([output ^ 1, b])
        solver.add([output, a ^ 1, b ^ 1])
    a = literal(first)
    b = literal(second)
    solver.add([a, b])
    solver.add([a ^ 1, b ^ 1])
    result = solver.solve(budget)
    if result is None:
        return 'undecided', None
    if result is False:
        return 'equal', None
    return 'different', {node: 1 if solver.values[2 * variable[node]] == 1 else 0 for node in inputs}


# Simulation and local proofs

class Simulation:
    """Bit-parallel values of every graph node over random input patterns and counterexamples."""

    def __init__(self, graph, width, seed):
        self.graph = graph
        self.random = random.Random(seed)
        self.width = width
        self.mask = (1 << width) - 1
        self.values = [0]
        self.extend()

    def extend(self):
        left = self.graph.left
        right = self.graph.right
        values = self.values
        mask = self.mask
        for node in range(len(values), len(left)):
            a = left[node]
            if a < 0:
                values.append(self.random.getrandbits(self.width))
                continue
            b = right[node]
            values.append((values[a >> 1] ^ (mask if a & 1 else 0)) & (values[b >> 1] ^ (mask if b & 1 else 0)))

    def add_patterns(self, patterns):
        """Appends patterns, each a dict of input node to bit; other inputs get random bits."""
        if not patterns:
            return
        count = len(patterns)
        values = self.values
        left = self.graph.left
        right = self.graph.right
        for node in self.graph.input_names:
            extra = self.random.getrandbits(count)
            for position, pattern in enumerate(patterns):
                bit = pattern.get(node)
                if bit is not None:
                    extra = extra & ~(1 << position) | (bit << position)
            values[node] = values[node] << count | extra
        self.width += count
        self.mask = mask = (1 << self.width) - 1
        for node in range(1, len(values)):
            a = left[node]
            if a >= 0:
                b = right[node]
                values[node] = (values[a >> 1] ^ (mask if a & 1 else 0)) & (values[b >> 1] ^ (mask if b & 1 else 0))

    def literal(self, literal):
        value = self.values[literal >> 1]
        return value ^ self.mask if literal & 1 else value

    def normal(self, node):
        """The node's value with bit 0 clear, and the complement that gives it."""
        value = self.values[node]
        return (value ^ self.mask, 1) if value & 1 else (value, 0)


def truth_tables(graph, order, leaves):
    """Exhaustive values of the nodes in order (ascending) over free leaves."""
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    tables = {0: 0}
    for position, leaf in enumerate(leaves):
        block = 1 << position
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        while period < size:
            pattern |= pattern << period
            period *= 2
        tables[leaf] = pattern
    left = graph.left
    right = graph.right
    for node in order:
        a = left[node]
        b = right[node]
        tables[node] = (tables[a >> 1] ^ (mask if a & 1 else 0)) & (tables[b >> 1] ^ (mask if b & 1 else 0))
    return tables, mask


def edge_table(tables, mask, literal):
    return tables[literal >> 1] ^ (mask if literal & 1 else 0)


class Prover:
    """Decides whether two literals of the graph are equal."""

    WIDEST_TABLE = 14
    WINDOW_LIMIT = 400
    CONE_LIMIT = 400000

    def __init__(self, graph):
        self.graph = graph
        self.marks = bytearray()

    def window(self, x, y):
        """Nodes between x and y down to the nodes that both reach, which become free leaves."""
        left = self.graph.left
        right = self.graph.right
        heap = [-max(x, y), -min(x, y)]
        tags = {x: 1, y: 2}
        order = []
        leaves = []
        while heap:
            node = -heapq.heappop(heap)
            tag = tags[node]
            if tag == 3 or left[node] < 0:
                leaves.append(node)
                continue
            order.append(node)
            if len(order) > self.WINDOW_LIMIT:
                return None
            for fanin in (left[node] >> 1, right[node] >> 1):
                if fanin == 0:
                    continue
                if fanin in tags:
                    tags[fanin] |= tag
                else:
                    tags[fanin] = tag
                    heapq.heappush(heap, -fanin)
        return order, leaves

    def cone(self, roots, most_nodes=None, most_inputs=None):
        most_nodes = most_nodes or self.CONE_LIMIT
        most_inputs = most_inputs or self.CONE_LIMIT
        left = self.graph.left
        right = self.graph.right
        if len(self.marks) < len(left):
            self.marks.extend(bytes(len(left) - len(self.marks) + 65536))
        marks = self.marks
        marks[0] = 1
        stack = list(roots)
        nodes = []
        inputs = []
        try:
            while stack:
                node = stack.pop()
                if marks[node]:
                    continue
                marks[node] = 1
                a = left[node]
                if a < 0:
                    inputs.append(node)
                    if len(inputs) > most_inputs:
                        return None
                    continue
                nodes.append(node)
                if len(nodes) > most_nodes:
                    return None
                stack.append(a >> 1)
                stack.append(right[node] >> 1)
        finally:
            for node in nodes:
                marks[node] = 0
            for node in inputs:
                marks[node] = 0
            for node in stack:
                marks[node] = 0
            marks[0] = 1
        nodes.sort()
        return nodes, inputs

    def quick(self, a, b):
        """True when proved equal, a counterexample dict when proved different, None when open."""
        x = a >> 1
        y = b >> 1
        left = self.graph.left
        right = self.graph.right

        # Window between the two, widened leaf by leaf where free leaves hide a correlation
        if x and y:
            found = self.window(x, y)
            if found:
                order, leaves = found
                inside = set(order)
                for _ in range(24):
                    if len(leaves) > self.WIDEST_TABLE:
                        break
                    order.sort()
                    tables, mask = truth_tables(self.graph, order, leaves)
                    if edge_table(tables, mask, a) == edge_table(tables, mask, b):
                        return True
                    inner = [leaf for leaf in leaves if left[leaf] >= 0]
                    if not inner:
                        break
                    top = max(inner)
                    leaves.remove(top)
                    order.append(top)
                    inside.add(top)
                    for fanin in (left[top] >> 1, right[top] >> 1):
                        if fanin and fanin not in inside and fanin not in leaves:
                            leaves.append(fanin)

        # Whole cone over few inputs
        found = self.cone([x, y], 20 * self.WINDOW_LIMIT, self.WIDEST_TABLE)
        if found:
            nodes, inputs = found
            tables, mask = truth_tables(self.graph, nodes, inputs)
            difference = edge_table(tables, mask, a) ^ edge_table(tables, mask, b)
            if not difference:
                return True
            row = (difference & -difference).bit_length() - 1
            return {leaf: row >> position & 1 for position, leaf in enumerate(inputs)}
        return None

    def task(self, a, b, budget):
        found = self.cone([a >> 1, b >> 1])
        if found is None:
            return None
        nodes, inputs = found
        left = self.graph.left
        right = self.graph.right
        flat = []
        for node in nodes:
            flat.extend((node, left[node], right[node]))
        return a, b, flat, inputs, budget


# Sweep of the changed netlist onto the release netlist

class Sweep:
    """Merges each cell output of the changed netlist into an equal node of the release netlist.

    Nodes go level by level, so that the SAT proofs of a level run side by side in the workers.
    """

    NEIGHBOURS = 200

    def __init__(self, graph, simulation, prover, first, outputs, targets, run, budget):
        self.graph = graph
        self.simulation = simulation
        self.prover = prover
        self.first = first
        self.last = len(graph.left)
        self.outputs = outputs
        self.run = run
        self.budget = budget
        self.alias = {}
        self.image = list(range(2 * first, 2 * self.last, 2))
        self.patterns = []
        self.counts = defaultdict(int)
        self.fanouts = [[] for _ in range(len(graph.left))]
        for node in range(1, len(graph.left)):
            if graph.left[node] >= 0:
                self.fanouts[graph.left[node] >> 1].append(node)
                self.fanouts[graph.right[node] >> 1].append(node)
        self.classes = {}
        self.normals = {}
        for node in sorted(targets):
            self.add_target(node)

    def add_target(self, node):
        value, _ = self.simulation.normal(node)
        self.normals[node] = value
        self.classes.setdefault(value, node)

    def resolve(self, literal):
        while literal >> 1 in self.alias:
            literal = self.alias[literal >> 1] ^ (literal & 1)
        return literal

    def edge(self, literal):
        node = literal >> 1
        if self.first <= node < self.last:
            literal = self.image[node - self.first] ^ (literal & 1)
        return self.resolve(literal)

    def grow(self):
        self.simulation.extend()
        left = self.graph.left
        right = self.graph.right
        fanouts = self.fanouts
        while len(fanouts) < len(left):
            node = len(fanouts)
            fanouts.append([])
            fanouts[left[node] >> 1].append(node)
            fanouts[right[node] >> 1].append(node)

    def levels(self):
        left = self.graph.left
        right = self.graph.right
        first = self.first
        depth = [0] * (self.last - first)
        for node in range(first, self.last):
            if left[node] >= 0:
                a = left[node] >> 1
                b = right[node] >> 1
                depth[node - first] = 1 + max(depth[a - first] if a >= first else 0,
                                              depth[b - first] if b >= first else 0)
        levels = defaultdict(list)
        for node in range(first, self.last):
            if left[node] >= 0:
                levels[depth[node - first]].append(node)
        return [levels[k] for k in sorted(levels)]

    def candidate(self, literal, inputs):
        node = literal >> 1
        value, phase = self.simulation.normal(node)
        found = None
        for fanin in inputs:
            for other in self.fanouts[fanin][:self.NEIGHBOURS]:
                if other != node and self.normals.get(other) == value:
                    found = other
                    break
            if found:
                break
        near = bin(value).count('1') * 64 < self.simulation.width
        if found is None and not near:
            found = self.classes.get(value)
        if found is None or found == node:
            return None, near
        return 2 * found ^ phase ^ self.simulation.normal(found)[1] ^ (literal & 1), near

    def merge(self, original, literal, target):
        self.alias[literal >> 1] = target ^ (literal & 1)
        self.image[original - self.first] = target

    def sweep(self):
        left = self.graph.left
        right = self.graph.right
        settled = set()
        for level in self.levels():
            hard = []
            for original in level:
                a = self.edge(left[original])
                b = self.edge(right[original])
                literal = self.resolve(self.graph.conjoin(a, b))
                self.grow()
                self.image[original - self.first] = literal
                node = literal >> 1
                if node < self.first or node in settled:
                    self.counts['shared in structure'] += 1
                    continue
                settled.add(node)

                # Only cell outputs are worth a proof; the nodes inside a cell's function seldom
                # have a counterpart in the other netlist.
                if original not in self.outputs:
                    continue
                target, near = self.candidate(literal, (a >> 1, b >> 1))
                if target is None:
                    self.counts['without a candidate'] += 1
                    self.add_target(node)
                    continue
                proof = self.prover.quick(literal, target)
                if proof is True:
                    self.counts['equal by local proof'] += 1
                    self.merge(original, literal, target)
                elif proof:
                    self.counts['different by local proof'] += 1
                    self.patterns.append(proof)
                    self.add_target(node)
                elif near:
                    # Random patterns hardly ever set such a node, so its candidate is a guess that
                    # SAT would mostly refute at the price of a call.
                    self.counts['near-constant, left open'] += 1
                    self.add_target(node)
                else:
                    hard.append((original, literal, target))

            tasks = [self.prover.task(literal, target, self.budget) for _, literal, target in hard]
            results = self.run([task for task in tasks if task is not None])
            results.reverse()
            for (original, literal, target), task in zip(hard, tasks):
                verdict, pattern = results.pop() if task is not None else ('undecided', None)
                if verdict == 'equal':
                    self.counts['equal by SAT'] += 1
                    self.merge(original, literal, target)
                    continue
                self.counts['different by SAT' if verdict == 'different' else 'SAT undecided, left open'] += 1
                if pattern:
                    self.patterns.append(pattern)
                self.add_target(literal >> 1)


# Expectation

def read_expectation(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    patterns = []
    for number, line in enumerate(lines, 1):
        text = line.split('#', 1)[0].strip()
        if not text:
            continue
        if re.search(r'\s', text):
            raise Failure(f'{path}:{number}: one name pattern per line')
        expression = '.*'.join(re.escape(part) for part in text.split('*'))
        patterns.append((text, re.compile(expression + r'\Z')))
    return patterns


# Report

def compact(names):
    """Bus bits as ranges: a[3], a[2], a[1] become a[3:1]."""
    buses = defaultdict(list)
    items = []
    for name in names:
        match = re.match(r'(.*)\[(\d+)\]$', name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            items.append(name)
    for bus, indices in buses.items():
        indices.sort(reverse=True)
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            items.append(f'{bus}[{start}]' if start == previous else f'{bus}[{start}:{previous}]')
            if index is not None:
                start = previous = index
    return sorted(items)


def wrap(items, prefix, width=100):
    indent = ' ' * len(prefix)
    lines = []
    line = prefix
    for item in items:
        if len(line) + len(item) > width and line.strip() != prefix.strip():
            lines.append(line.rstrip())
            line = indent
        line += item + ' '
    lines.append(line.rstrip())
    return lines


def describe_cone(label, release, changed, key, lines):
    release_cells, release_support = release.cone(release.endpoints[key]) if release else (0, set())
    changed_cells, changed_support = changed.cone(changed.endpoints[key]) if changed else (0, set())
    if release and changed:
        lines.append(f'    {label}: cells {release_cells} -> {changed_cells}, '
                     f'inputs {len(release_support)} -> {len(changed_support)}')
    else:
        lines.append(f'    {label}: cells {release_cells or changed_cells}, '
                     f'inputs {len(release_support or changed_support)}')
    added = changed_support - release_support
    removed = release_support - changed_support
    if release and changed and added:
        lines.extend(wrap(compact(added), '      new: '))
    if release and changed and removed:
        lines.extend(wrap(compact(removed), '      gone: '))
    support = changed_support if changed else release_support
    lines.extend(wrap(compact(support) or ['none, a constant'], '      inputs: '))


# Comparison

def default_liberty(netlists):
    kit = os.environ.get('PDK_ROOT')
    if not kit:
        raise Failure('PDK_ROOT is not set and no --liberty was given')
    libraries = os.path.join(kit, 'ihp-sg13g2', 'libs.ref')
    paths = [os.path.join(libraries, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')]
    macros = sorted({instance[0] for netlist in netlists for instance in netlist.instances
                     if not instance[0].startswith('sg13g2_')})
    for macro in macros:
        path = os.path.join(libraries, 'sg13g2_sram', 'lib', f'{macro}_typ_1p20V_25C.lib')
        if os.path.exists(path):
            paths.append(path)
    return paths


def compare(arguments, run, log):
    netlists = [read_netlist(path) for path in (arguments.release, arguments.changed)]
    log(f'read {len(netlists[0].instances)} and {len(netlists[1].instances)} cells')
    cells = read_liberty(arguments.liberty or default_liberty(netlists))
    functions = cell_functions(cells)
    patterns = read_expectation(arguments.expectation)

    # Both netlists in one graph
    graph = Graph()
    release = Design(netlists[0], cells, graph, functions)
    for net in release.endpoints.values():
        release.literal(net)
    first = len(graph.left)
    changed = Design(netlists[1], cells, graph, functions)
    for net in changed.endpoints.values():
        changed.literal(net)
    release_outputs = {literal >> 1 for literal in release.literals.values() if graph.left[literal >> 1] >= 0}
    changed_outputs = {literal >> 1 for literal in changed.literals.values() if literal >> 1 >= first}
    log(f'graph of {len(graph.left)} nodes, {first} from the release netlist')

    # Sweep and endpoints
    simulation = Simulation(graph, 2048, 1)
    prover = Prover(graph)
    sweep = Sweep(graph, simulation, prover, first, changed_outputs, release_outputs, run, arguments.sweep_budget)
    sweep.sweep()
    simulation.add_patterns(sweep.patterns)
    log('sweep: ' + ', '.join(f'{count} {name}' for name, count in sorted(sweep.counts.items())))

    common = sorted(set(release.endpoints) & set(changed.endpoints))
    verdicts = {}
    hard = []
    for key in common:
        a = release.literal(release.endpoints[key])
        original = changed.literal(changed.endpoints[key])
        b = sweep.edge(original)
        if a == original:
            verdicts[key] = 'equal in structure'
        elif a == b:
            verdicts[key] = 'equal by proof'
        elif simulation.literal(a) != simulation.literal(b):
            verdicts[key] = 'different'
        else:
            proof = prover.quick(a, b)
            if proof is True:
                verdicts[key] = 'equal by proof'
            elif proof:
                verdicts[key] = 'different'
            else:
                hard.append((key, prover.task(a, b, arguments.budget)))
    results = run([task for _, task in hard if task is not None])
    results.reverse()
    for key, task in hard:
        verdict = results.pop()[0] if task is not None else 'undecided'
        verdicts[key] = {'equal': 'equal by proof', 'different': 'different', 'undecided': 'undecided'}[verdict]
    log(f'{len(common)} endpoints compared, {len(hard)} by SAT at the end')
    return netlists, release, changed, verdicts, patterns, sweep.counts


def write_report(arguments, netlists, release, changed, verdicts, patterns, proofs, elapsed):
    lines = ['Netlist comparison', '']
    for label, netlist, design in (('release', netlists[0], release), ('changed', netlists[1], changed)):
        lines.append(f'{label:8} {netlist.path}: {len(netlist.instances)} cells, {len(design.registers)} registers, '
                     f'{len(design.endpoints)} endpoints')
    lines.append(f'expectation {arguments.expectation}: {len(patterns)} patterns')
    lines.append('')

    # Owners of differing, added and removed endpoints
    differing = defaultdict(list)
    undecided = defaultdict(list)
    for key, verdict in verdicts.items():
        owner = release.owners[key]
        if verdict == 'different':
            differing[owner].append(key)
        elif verdict == 'undecided':
            undecided[owner].append(key)
    added = defaultdict(list)
    removed = defaultdict(list)
    for key in set(changed.endpoints) - set(release.endpoints):
        added[changed.owners[key]].append(key)
    for key in set(release.endpoints) - set(changed.endpoints):
        removed[release.owners[key]].append(key)

    counts = defaultdict(int)
    for verdict in verdicts.values():
        counts[verdict] += 1
    registers = release.registers & changed.registers
    lines.append(f'registers compared       {len(registers):7}')
    lines.append(f'endpoints compared       {len(verdicts):7}')
    for verdict in ('equal in structure', 'equal by proof', 'different', 'undecided'):
        lines.append(f'  {verdict:22} {counts[verdict]:7}')
    lines.append(f'registers added          {len(changed.registers - release.registers):7}')
    lines.append(f'registers removed        {len(release.registers - changed.registers):7}')
    lines.append(f'run time                 {elapsed:7.1f} s')
    lines.append('')
    lines.append('Sweep of the changed netlist into the release netlist (graph nodes)')
    for name in ('shared in structure', 'equal by local proof', 'equal by SAT', 'different by local proof',
                 'different by SAT', 'without a candidate', 'near-constant, left open', 'SAT undecided, left open'):
        lines.append(f'  {name:28} {proofs[name]:7}')
    lines.append('')

    # Cones
    sections = (('Differing endpoints', differing, release, changed),
                ('Undecided endpoints', undecided, release, changed),
                ('Added endpoints', added, None, changed),
                ('Removed endpoints', removed, release, None))
    for title, owners, first, second in sections:
        if not owners:
            continue
        lines.append(title)
        for owner in sorted(owners):
            lines.append(f'  {owner}')
            for key in sorted(owners[owner]):
                label = key[len(owner) + 1:] if key != owner else 'output'
                describe_cone(label, first, second, key, lines)
        lines.append('')

    # Expectation
    kinds = {name: 'differs' for name in differing}
    kinds.update((name, 'added') for name in added)
    kinds.update((name, 'removed') for name in removed)
    problems = [f'{kind}, not expected: {name}' for name, kind in sorted(kinds.items())
                if not any(pattern.match(name) for _, pattern in patterns)]
    problems += [f'expected, does not differ: {text}' for text, pattern in patterns
                 if not any(pattern.match(name) for name in kinds)]
    problems += [f'undecided: {name}' for name in sorted(undecided)]
    passed = not problems
    lines.append('Expectation')
    lines.extend(f'  {problem}' for problem in problems)
    if passed:
        lines.append(f'  all {len(kinds)} differing names expected, all {len(patterns)} patterns found')
    lines.append('')
    lines.append(f'netlist_diff: {"PASS" if passed else "FAIL"}')

    summary = [f'netlist_diff: {len(registers)} registers, {len(verdicts)} endpoints compared; '
               f'{len(differing)} differ, {len(added)} added, {len(removed)} removed, {len(undecided)} undecided']
    summary.extend(f'netlist_diff: {problem}' for problem in problems[:20])
    if len(problems) > 20:
        summary.append(f'netlist_diff: {len(problems) - 20} more in the report')
    summary.append(f'netlist_diff: {"PASS" if passed else "FAIL"} (report {arguments.report})')
    return lines, summary, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('release', help='netlist of the release')
    parser.add_argument('changed', help='netlist of the changed RTL')
    parser.add_argument('expectation', help='name patterns that must differ, one a line')
    parser.add_argument('report')
    parser.add_argument('--liberty', action='append',
                        help='Liberty file, repeatable; by default the kit\'s typical corner')
    parser.add_argument('--jobs', type=int, default=min(len(os.sched_getaffinity(0)), 16), help='SAT workers')
    parser.add_argument('--budget', type=int, default=200000, help='SAT conflicts for an endpoint')
    parser.add_argument('--sweep-budget', type=int, default=3000, help='SAT conflicts for an inner node')
    parser.add_argument('--verbose', action='store_true')
    arguments = parser.parse_args()
    start = time.time()

    def log(message):
        if arguments.verbose:
            print(f'netlist_diff: [{time.time() - start:6.1f} s] {message}', flush=True)

    # Workers start before the netlists are read, so that each holds only its own tasks
    pool = None
    if arguments.jobs > 1:
        pool = multiprocessing.get_context('fork').Pool(arguments.jobs)

    def run(tasks):
        if pool is None:
            return [decide_pair(task) for task in tasks]

        # Largest cones first, so that no long proof starts last
        order = sorted(range(len(tasks)), key=lambda k: -len(tasks[k][2]))
        results = [None] * len(tasks)
        for k, result in zip(order, pool.imap(decide_pair, [tasks[k] for k in order])):
            results[k] = result
        return results

    try:
        netlists, release, changed, verdicts, patterns, proofs = compare(arguments, run, log)
        lines, summary, passed = write_report(arguments, netlists, release, changed, verdicts, patterns, proofs,
                                              time.time() - start)
    except Failure as error:
        lines = ['Netlist comparison', '', f'error: {error}', '', 'netlist_diff: FAIL']
        summary = [f'netlist_diff: error: {error}', f'netlist_diff: FAIL (report {arguments.report})']
        passed = False
    finally:
        if pool is not None:
            pool.terminate()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print('\n'.join(summary))
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
