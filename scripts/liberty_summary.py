#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_summary.py
# Per-clock figures of the block's timing models, for the integration notes
# ----------------------------------------------------------------------------
#
# usage: liberty_summary.py VIEW.lib [VIEW.lib ...]
#
# For each model (one corner each, as `make views` writes them) and each
# clock it prints the clock tree's insertion (min_clock_tree_path and
# max_clock_tree_path), the range of clock-to-output delays at the table's
# smallest load (rising_edge arcs) and the largest setup and hold
# constraint of the inputs timed to that clock. A model with no arcs of a
# kind, a pin group it cannot read, or a value that is not a number stops
# the script with an error: no figure is left out silently.

import re
import sys


def fail(message):
    sys.exit(f"liberty_summary: {message}")


def groups(text, keyword):
    """Yield (name, body) of each 'keyword (name) { ... }' group in text."""
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                fail(f"unclosed {keyword} group {match.group(1)}")
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def numbers(body, table):
    """First value of each values() row in every 'table' group of body."""
    found = []
    for _, table_body in groups(body, table):
        rows = re.findall(r'values\s*\(([^;]*)\)\s*;', table_body)
        if not rows:
            fail(f"{table} without values")
        for row in rows:
            cells = [c for c in re.split(r'[",\s\\]+', row) if c]
            try:
                found.append(float(cells[0]))
            except (IndexError, ValueError):
                fail(f"unparsed values row: {row.strip()}")
    return found


def summary(path):
    text = open(path).read()
    libraries = list(groups(text, 'library'))
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    cells = list(groups(libraries[0][1], 'cell'))
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cell groups")
    clocks = {}
    for pin, body in groups(cells[0][1], 'pin'):
        for _, arc in groups(body, 'timing'):
            kind = re.search(r'timing_type\s*:\s*(\w+)', arc)
            if kind is None:
                fail(f"{path}: pin {pin}: timing group without timing_type")
            kind = kind.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]*)"?\s*;', arc)
            clock = related.group(1) if related else pin
            entry = clocks.setdefault(clock, {})
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                entry.setdefault(kind, []).extend(numbers(arc, 'cell_rise') + numbers(arc, 'cell_fall'))
            elif kind == 'rising_edge':
                entry.setdefault('output', []).extend(
                    (value, pin) for value in numbers(arc, 'cell_rise') + numbers(arc, 'cell_fall'))
            elif kind in ('setup_rising', 'hold_rising'):
                entry.setdefault(kind, []).extend(
                    (value, pin) for value in numbers(arc, 'rise_constraint') + numbers(arc, 'fall_constraint'))
            else:
                fail(f"{path}: pin {pin}: timing_type {kind} not expected")
    lines = [f"{path}: library {libraries[0][0]}"]
    for clock in sorted(clocks):
        entry = clocks[clock]
        for kind in ('min_clock_tree_path', 'max_clock_tree_path', 'output', 'setup_rising', 'hold_rising'):
            if not entry.get(kind):
                fail(f"{path}: clock {clock}: no {kind} arcs")
        output = sorted(entry['output'])
        setup = max(entry['setup_rising'])
        hold = max(entry['hold_rising'])
        lines.append(
            f"  {clock}: insertion {min(entry['min_clock_tree_path']):.3f} to "
            f"{max(entry['max_clock_tree_path']):.3f} ns; clock to output "
            f"{output[0][0]:.3f} ({output[0][1]}) to {output[-1][0]:.3f} ({output[-1][1]}) ns; "
            f"largest setup {setup[0]:.3f} ({setup[1]}), largest hold {hold[0]:.3f} ({hold[1]}) ns")
    return lines


if len(sys.argv) < 2:
    fail("no model given")
for model in sys.argv[1:]:
    print("\n".join(summary(model)))
