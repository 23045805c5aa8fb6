#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_table.py    Worst paths of a sign-off run by group
# ----------------------------------------------------------------------------
"""Print the paths of sign-off's setup and hold reports as an RST table.

Usage: path_table.py RUN_FOLDER
"""
import re
import sys

GROUPS = [
    (r'/SI$', 'scan chain link'),
    (r'^(in_|out_|scan_|rst_n)', 'port'),
    (r'u_window\..*stage|u_window\.', 'window fan-out to the lanes'),
    (r'\.ram\b|u_bank_\d+\.(read_data|request)', 'macro access'),
    (r'u_merge\.|u_detail\.', 'detail store and merge'),
    (r'\.icg\b|_enable|gate_enable', 'gate enable'),
    (r'g_lane\[\d\]\.', 'lane arithmetic'),
    (r'u_blend\.', 'blend division'),
    (r'u_control\.|u_search\.|u_input\.|u_output\.|u_config\.|u_reduce\.', 'control and row stores'),
]


def group(start, end):
    for pattern, name in GROUPS:
        if re.search(pattern, end):
            return name
    for pattern, name in GROUPS:
        if re.search(pattern, start):
            return name
    raise SystemExit(f'path_table: FAIL, no group for {start} -> {end}')


def paths(report):
    text = open(report).read()
    found = re.findall(r'^Startpoint: (\S+).*?^\s+(?:-?[0-9.]+\s+)+[v^] (\S+) \(\S+\)\n\s+-?[0-9.]+\s+data arrival time'
                       r'.*?^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)', text, re.S | re.M)
    if len(found) != text.count('Startpoint:') or not found:
        raise SystemExit(f'path_table: FAIL, {len(found)} paths parsed of {text.count("Startpoint:")} in {report}')
    return [(start, end, float(slack) * 1000) for start, end, slack, _ in found]


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    run = sys.argv[1]
    rows = []
    for mode in ('func', 'shift'):
        for corner, check in (('SS', 'setup'), ('FF', 'hold')):
            for start, end, slack in paths(f'{run}/timing/{mode}/{corner}/{check}.rpt'):
                rows.append((mode, f'{check} {corner}', f'{slack:+.1f}', group(start, end), start, end))
    widths = [max(len(row[i]) for row in rows + [('Mode', 'Check', 'Slack ps', 'Group', 'Start', 'End')])
              for i in range(6)]
    rule = '  '.join('=' * w for w in widths)
    print(rule)
    print('  '.join(h.ljust(w) for h, w in zip(('Mode', 'Check', 'Slack ps', 'Group', 'Start', 'End'), widths)))
    print(rule)
    for row in rows:
        print('  '.join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


main()
