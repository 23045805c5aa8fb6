#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_arcs.py    Port arcs of two timing models compared by group
# ----------------------------------------------------------------------------
"""Compare the port arcs of two Liberty timing models of the block.

Each arc is read at the first entry of its table (the smallest slew and
load), and the larger of a pin's arcs of one kind counts. The change from
the old model to the new one is printed by port group and kind.

Usage: lib_arcs.py OLD.lib NEW.lib
"""
import re
import sys

GROUPS = [
    ('stream inputs', r'^in_(valid|data|sof|eol|pkt)'),
    ('in_ready', r'^in_ready$'),
    ('stream outputs', r'^out_(valid|data|sof|eol|pkt)'),
    ('out_ready', r'^out_ready$'),
    ('rst_n', r'^rst_n$'),
    ('scan_en', r'^scan_en$'),
    ('scan_in', r'^scan_in'),
    ('scan_out', r'^scan_out'),
]

KINDS = {
    ('rising_edge', 'cell_rise'): 'clock to output, rise',
    ('rising_edge', 'cell_fall'): 'clock to output, fall',
    ('setup_rising', 'rise_constraint'): 'setup, rise',
    ('setup_rising', 'fall_constraint'): 'setup, fall',
    ('hold_rising', 'rise_constraint'): 'hold, rise',
    ('hold_rising', 'fall_constraint'): 'hold, fall',
}


def fail(message):
    raise SystemExit(f'lib_arcs: FAIL, {message}')


def arcs(path):
    """{(pin, kind): value} from the first entry of each table"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    found = {}
    pending = None
    pin = None
    timing_type = None
    related = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            timing_type = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(', line)
        if match and pin and timing_type and related == 'clk':
            # The table's values begin on a later line
            pending = (pin, timing_type, match.group(1))
            found.setdefault(pending, [])
            continue
        match = re.match(r'\s*values\("\s*(-?[0-9.]+)', line)
        if match and pending:
            found[pending].append(float(match.group(1)))
            pending = None
    result = {}
    for (pin, timing_type, table), values in found.items():
        kind = KINDS.get((timing_type, table))
        if kind and values:
            result[(pin, kind)] = max(values)
    if not result:
        fail(f'no port arc read from {path}')
    return result


def group_of(pin):
    for name, pattern in GROUPS:
        if re.search(pattern, pin):
            return name
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
    if set(old) != set(new):
        missing = sorted(set(old) ^ set(new))[:5]
        fail(f'the models hold different arcs, first {missing}')
    changes = {}
    for key in old:
        pin, kind = key
        group = group_of(pin)
        if group is None:
            fail(f'pin {pin} is in no port group')
        changes.setdefault((group, kind), []).append((new[key] - old[key], old[key], new[key]))
    print(f'Port arcs, {sys.argv[1]} -> {sys.argv[2]} (ps, first table entry)')
    print(f'{"Group":<16} {"Arc":<22} {"Pins":>4} {"Old":>16} {"New":>16} {"Change":>16}')
    for name, pattern in GROUPS:
        for kind in KINDS.values():
            entries = changes.get((name, kind))
            if not entries:
                continue
            deltas = [entry[0] for entry in entries]
            olds = [entry[1] for entry in entries]
            news = [entry[2] for entry in entries]
            print(f'{name:<16} {kind:<22} {len(entries):>4} {min(olds):7.1f} {max(olds):8.1f} '
                  f'{min(news):7.1f} {max(news):8.1f} {min(deltas):+7.1f} {max(deltas):+8.1f}')
    print(f'lib_arcs: PASS, {len(old)} arcs compared')


if __name__ == '__main__':
    main()
