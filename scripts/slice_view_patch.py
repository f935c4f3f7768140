#!/usr/bin/env python3
"""Patch a block's Liberty model with its inputs' limits and constraints.

Usage: slice_view_patch.py BUDGET.sdc CONSTRAINTS.tsv LIB

BUDGET.sdc (constraints/rae_slice_input_slew.sdc) holds, besides comments
and blank lines, 'set_input_transition VALUE [all_inputs -no_clocks]' for
every input, or 'set_input_transition VALUE [get_ports {NAME}]' for one, which
takes precedence; each input gets 'max_transition : VALUE;'.

CONSTRAINTS.tsv (flow/scripts/slice_view_constraints.tcl) gives, for each
input, its setup and hold constraints for a rising and a falling data edge,
or 'none' where no constrained path starts. They replace the values of the
scalar rise_constraint and fall_constraint of the pin's setup_rising and
hold_rising groups where they are larger: OpenSTA's write_timing_model
computes those against the block's latest and earliest clock arrival instead
of the registers that the paths reach, and leaves path exceptions out.

LIB (in ps, as write_timing_model writes it) is rewritten in place. The
script stops, leaving it as it was, on a line of either input that it does
not read, on a library whose time unit is not 1ps, on an input of the
library (the clock and supplies aside) without a budget or a row, on a
budget or row without such an input, on a pin that has a max_transition
already, and where the model and the rows disagree on whether a constraint
exists.
"""
import re
import sys

BUDGET_LINE = re.compile(r'^set_input_transition ([0-9]+(?:\.[0-9]+)?) \[get_ports \{([^{}\s]+)\}\]$')
BUDGET_ALL = re.compile(r'^set_input_transition ([0-9]+(?:\.[0-9]+)?) \[all_inputs -no_clocks\]$')
EVERY_INPUT = '*'
NUMBER = re.compile(r'^-?[0-9]+(?:\.[0-9]+)?$')
PIN_OPEN = re.compile(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*(\w+)\s*;\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CONSTRAINT_OPEN = re.compile(r'^\s*(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*)values\s*\(\s*"(-?[0-9.]+)"\s*\)\s*;\s*$')
# The clock and the supplies, which write_timing_model lists as inputs too.
FREE_PINS = {'clk', 'VDD', 'VSS'}
# Quasi-static inputs under a multicycle path in the slice's constraints
# (setup 9, hold 8). write_timing_model leaves path exceptions out, and the
# top applies its own, so their constraints stay as the model gives them
# (test_mode has none there).
MODEL_PINS = {'scan_en', 'test_mode'}
KINDS = {'setup_rising': 'setup', 'hold_rising': 'hold'}


def fail(message):
    print(f'slice_view_patch: {message}', file=sys.stderr)
    sys.exit(1)


def read_budget(path):
    budget = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            match = BUDGET_LINE.match(text)
            every = BUDGET_ALL.match(text)
            if every:
                name, value = EVERY_INPUT, every.group(1)
            elif match:
                name, value = match.group(2), match.group(1)
            else:
                fail(f'{path}:{number}: unread line: {text}')
            if name in budget:
                fail(f'{path}:{number}: {name} given twice')
            budget[name] = value
    if not budget:
        fail(f'{path}: no pins')
    return budget


def read_constraints(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['pin', 'setup_rise', 'setup_fall', 'hold_rise', 'hold_fall']:
            fail(f'{path}: unread header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5 or any(v != 'none' and not NUMBER.match(v) for v in fields[1:]):
                fail(f'{path}:{number}: unread line: {line.rstrip()}')
            if fields[0] in rows:
                fail(f'{path}:{number}: {fields[0]} given twice')
            rows[fields[0]] = {('setup', 'rise'): fields[1], ('setup', 'fall'): fields[2],
                               ('hold', 'rise'): fields[3], ('hold', 'fall'): fields[4]}
    if not rows:
        fail(f'{path}: no rows')
    return rows


def patch(path, budget, rows):
    with open(path) as handle:
        lines = handle.read().split('\n')
    if not any(re.match(r'^\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        fail(f'{path}: time unit is not 1ps')
    out = []
    pin = None
    is_input = False
    depth = 0
    kind = None
    edge = None
    limited = set()
    replaced = {}
    seen_inputs = set()
    changes = []
    kept = []
    for line in lines:
        if pin is None:
            match = PIN_OPEN.match(line)
            if match:
                pin, depth, is_input, kind, edge = match.group(2), 0, False, None, None
        if pin is None:
            out.append(line)
            continue
        if is_input and re.match(r'^\s*max_transition\s*:', line):
            fail(f'{path}: pin {pin} has a max_transition already')
        match = DIRECTION.match(line)
        if match and depth == 1:
            out.append(line)
            if match.group(2) == 'input' and pin not in FREE_PINS:
                is_input = True
                seen_inputs.add(pin)
                if pin not in budget and EVERY_INPUT not in budget:
                    fail(f'{path}: input {pin} has no budget')
                if pin not in rows:
                    fail(f'{path}: input {pin} has no row of constraints')
                out.append(f'{match.group(1)}max_transition : {budget.get(pin, budget.get(EVERY_INPUT))};')
                limited.add(pin)
            continue
        match = TIMING_TYPE.match(line)
        if match and is_input:
            kind = KINDS.get(match.group(1))
        match = CONSTRAINT_OPEN.match(line)
        if match and is_input and kind:
            edge = match.group(1)
        match = VALUES.match(line)
        if match and is_input and kind and edge and pin not in MODEL_PINS:
            value = rows[pin][(kind, edge)]
            if value == 'none':
                fail(f'{path}: {pin} has a {kind} constraint for a {edge} edge in the model but no path')
            replaced[(pin, kind, edge)] = True
            # The model's value stands where the paths read less: an
            # exception in the slice's constraints, which the model leaves out.
            if float(value) > float(match.group(2)):
                changes.append(float(value) - float(match.group(2)))
                line = f'{match.group(1)}values("{value}");'
            else:
                kept.append(f'{pin} {kind} {edge}')
            edge = None
        depth += line.count('{') - line.count('}')
        if depth == 1 and line.strip() == '}':
            kind = None
        out.append(line)
        if depth == 0:
            pin = None
    for name in sorted(set(budget) - seen_inputs - {EVERY_INPUT}):
        fail(f'{path}: budget pin {name} is no input of the library')
    for name in sorted(set(rows) - seen_inputs):
        fail(f'{path}: row {name} is no input of the library')
    for name in sorted(seen_inputs - MODEL_PINS):
        for key, value in rows[name].items():
            if value != 'none' and (name, key[0], key[1]) not in replaced:
                fail(f'{path}: {name} has a {key[0]} path for a {key[1]} edge but no such constraint in the model')
    with open(path, 'w') as handle:
        handle.write('\n'.join(out))
    low = min(changes) if changes else 0.0
    high = max(changes) if changes else 0.0
    print(f'{path}: max_transition on {len(limited)} inputs; {len(changes)} constraints raised to their '
          f'paths\' values, by {low:+.1f} to {high:+.1f} ps; {len(kept)} kept at the model\'s'
          + (f', first {kept[0]}' if kept else '') + f'; {", ".join(sorted(MODEL_PINS))} as the model gives them')


def main():
    if len(sys.argv) != 4:
        fail('usage: slice_view_patch.py BUDGET.sdc CONSTRAINTS.tsv LIB')
    patch(sys.argv[3], read_budget(sys.argv[1]), read_constraints(sys.argv[2]))


if __name__ == '__main__':
    main()
