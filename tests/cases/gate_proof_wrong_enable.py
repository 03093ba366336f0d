#!/usr/bin/env python3
"""Gate proof case: one clock gate of a unit loses an OR term of its enable, or gets it inverted."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

NAME = "case gate_proof_wrong_enable"


def fail(message):
    print(f"{NAME}: {message}")
    sys.exit(1)


def closing(text, start):
    """Index of the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def top_level_terms(expression, operator):
    """Split at OPERATOR outside brackets, where a '|' counts only as a binary OR of its own."""
    terms = []
    depth = 0
    start = 0
    index = 0
    while index < len(expression):
        char = expression[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and expression.startswith(operator, index):
            single = operator == "|"
            before = expression[start:index].strip()
            if single and (expression.startswith("||", index) or expression[index - 1:index] == "|"
                           or not before or before[-1] in "~!&|^(?:"):
                index += 1
                continue
            terms.append(expression[start:index])
            start = index + len(operator)
            index += len(operator)
            continue
        index += 1
    terms.append(expression[start:])
    return [term.strip() for term in terms]


def strip_parentheses(expression):
    expression = expression.strip()
    while expression.startswith("(") and closing(expression, 0) == len(expression) - 1:
        expression = expression[1:-1].strip()
    return expression


def wrong_enable(expression):
    """Drop the last OR term where the enable has one at its top level, else invert it.

    A constant enable will not do: the checker refuses such a gate instead of showing a difference.
    """
    expression = strip_parentheses(expression)
    if len(top_level_terms(expression, "?")) == 1:
        terms = top_level_terms(expression, "||")
        operator = "||"
        if len(terms) == 1 and len(top_level_terms(expression, "&&")) == 1:
            terms = top_level_terms(expression, "|")
            operator = "|"
        if len(terms) > 1:
            return f" {operator} ".join(terms[:-1]), f"dropped the term '{terms[-1]}'"
    return f"!({expression})", "inverted, since it has no OR term at its top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("rtl")
    parser.add_argument("folder")
    parser.add_argument("--units", required=True, help="every gated unit, which the proof runs on")
    parser.add_argument("--gate", default="", help="instance to break; the unit's first clock gate if empty")
    arguments = parser.parse_args()

    # Copy of the RTL
    folder = Path(arguments.folder).resolve()
    copy = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(arguments.rtl, copy)

    # The unit's first clock gate, or the named one
    source = None
    for path in sorted(copy.glob("*.sv")):
        text = path.read_text()
        found = re.search(rf"^\s*module\s+{re.escape(arguments.unit)}\b", text, re.M)
        if found:
            source = path
            break
    if source is None:
        fail(f"no module {arguments.unit} in {arguments.rtl}")
    end = text.find("endmodule", found.end())
    instance_name = re.escape(arguments.gate) if arguments.gate else r"\w+"
    instance = re.compile(rf"\bclock_gate\s+({instance_name})\s*\(").search(text, found.end(), end)
    if instance is None:
        fail(f"no clock_gate instance {arguments.gate} in {arguments.unit}")
    connections_end = closing(text, instance.end() - 1)
    enable = re.compile(r"\.enable\s*\(").search(text, instance.end(), connections_end)
    if enable is None:
        fail(f"{instance.group(1)} has no enable connection")
    expression_end = closing(text, enable.end() - 1)
    expression = text[enable.end():expression_end]

    # Wrong enable
    changed, how = wrong_enable(expression)
    line = text.count("\n", 0, enable.start()) + 1
    source.write_text(text[:enable.end()] + changed + text[expression_end:])
    print(f"{NAME}: {arguments.unit}, {instance.group(1)} at {source.name}:{line}, "
          f"enable '{' '.join(expression.split())}' {how}")

    # Proof of every unit on the copy
    command = ["make", "--no-print-directory", "gate-proof", f"GATE_PROOF_RTL={copy}",
               f"GATE_PROOF={folder / 'proof'}", f"GATED_UNITS={arguments.units}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    results = {}
    for index, text_line in enumerate(lines):
        match = re.match(r"gate proof: (\w+) (PASS|FAIL \(([^)]*)\))", text_line)
        if match:
            results[match.group(1)] = (match.group(3) or "pass", index)

    # Only the broken unit may fail, and only with a difference
    problems = []
    if result.returncode == 0:
        problems.append("the proof passed")
    for unit in arguments.units.split():
        verdict = results.get(unit, ("no result", None))[0]
        expected = "not equivalent" if unit == arguments.unit else "pass"
        if verdict != expected:
            problems.append(f"{unit}: {verdict}, expected {expected}")
    if problems:
        print("\n".join(lines[-30:]))
        fail("; ".join(problems))

    index = results[arguments.unit][1]
    print(f"{NAME}: caught, the proof fails on {arguments.unit} alone")
    for text_line in lines[index:]:
        if text_line != lines[index] and not text_line.startswith("  "):
            break
        print(text_line)


if __name__ == "__main__":
    main()
