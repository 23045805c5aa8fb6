#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_group_power.py    Flop power of the gated register groups
# ----------------------------------------------------------------------------
"""Flop power of each register group that revision D gates, at full and half
load, in the instance tables of make power-breakdown for one or more
layouts. A group is a set of register names; its flops are counted by the
name without the synthesis suffix, so that a flop that lost its hold
multiplexer is still found."""

import argparse
import csv
import os
import re
import sys

# Group, registers (a pattern on the register name), what revision D does
GROUPS = [
    ("Search entry words", r"u_search\.g_entry_gate\[\d\]\.g_entry\[\d\]\.words", "8 gates, registered"),
    ("Search collect samples", r"u_search\.g_collect\[\d\]\.collect", "20 gates, registered"),
    ("Search completed words, locations", r"u_search\.g_collect\[\d\]\.(word|location)", "collect gates, registered"),
    ("Search write locations", r"u_search\.g_stream\[\d\]\.write_location(\[\d\])?", "8 gates, registered"),
    ("Search group position, allocations", r"u_search\.g_stream\[\d\]\.(remaining|group_address|group_macro|allocs)",
     "4 gates, registered"),
    ("Search pop and write counts", r"u_search\.g_stream\[\d\]\.(pops|writes_asked)", "left"),
    ("Macro read data", r"u_(search|detail)\.u_bank_\d\.read_data", "multiplexer removed"),
    ("Detail feeder entries", r"u_detail\.g_feeder\[\d\]\.g_entry\[\d\]\.word", "9 gates, registered"),
    ("Detail collect slots", r"u_detail\.(fine|correction)_collect", "9 gates, same cycle"),
    ("Detail pending words", r"u_detail\.(fine|correction)_pending_(data|pair)", "2 gates, same cycle"),
    ("Detail written words, write pointers", r"u_detail\.(fine|correction)_(written|write_pointer)(\[\d\])?",
     "4 gates, registered"),
    ("Detail read registers", r"u_detail\.(fine_read|upper_read|upper_start|lower_read)(_pointer)?(\[\d\])?",
     "8 gates, registered"),
    ("Control counters", r"u_control\.(coarse_column|coarse_position|frame_rows|plane_rows|coarse_rows|ended|row|"
     r"row_top|row_engine|row_reduce|column|column_zero|out_column|out_last_column|out_right|out_row|out_lower|"
     r"coarse_row|coarse_pair|coarse_engine|coarse_replay|coarse_top|release_delay)", "9 gates, same cycle"),
    ("Control queue samples", r"u_control\.queue_sample", "8 gates, same cycle"),
    ("Input pixel registers", r"u_input\.(pix_data_q|recent_q|older_q|columns_left_q)", "1 gate, same cycle"),
    ("Input rows left", r"u_input\.rows_left_q", "1 gate, same cycle"),
    ("Window newest samples", r"u_window\.g_window\[\d\]\.samples", "4 gates, same cycle"),
    ("Window newest sums", r"u_window\.g_window\[\d\]\.sums", "the same gates"),
    ("Output word", r"u_output\.out_word_q", "left"),
    ("Reduce history column", r"u_reduce\.g_history\[\d\]\.column", "left"),
]

# Bits of a register that the group holds, where it holds only some: the
# newest column of each window stream, and the data bits of the two words
BITS = {
    "Window newest samples": set(range(156, 168)) | set(range(240, 252)) | set(range(324, 336)),
    "Window newest sums": set(range(84, 98)),
    "Output word": set(range(16)),
    "Reduce history column": set(range(16)),
}

FLOP = re.compile(r"^(DFF|SDF)")


def split(name):
    """Register name without the synthesis suffix, and the bit index"""
    name = re.sub(r"\$_.*$", "", name.replace("\\", ""))
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_table(folder, load):
    path = os.path.join(folder, f"{load}_instances.csv")
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        sys.exit(f"gate_group_power: FAIL, cannot read {path}: {error.strerror}")
    if not rows or "total_mw" not in rows[0]:
        sys.exit(f"gate_group_power: FAIL, {path} has no total_mw column")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a label and a power-breakdown folder")
    options = parser.parse_args()

    patterns = [re.compile(pattern + r"$") for _, pattern, _ in GROUPS]
    figures = []
    for label, folder in options.layout:
        layout = {}
        for load in ("workload", "half"):
            sums = [[0, 0.0] for _ in GROUPS]
            for row in read_table(folder, load):
                if not FLOP.match(row["master"]):
                    continue
                name, bit = split(row["instance"])
                for index, pattern in enumerate(patterns):
                    if pattern.match(name) and (GROUPS[index][0] not in BITS or bit in BITS[GROUPS[index][0]]):
                        sums[index][0] += 1
                        sums[index][1] += float(row["total_mw"])
                        break
            layout[load] = sums
        figures.append((label, layout))

    header = f"{'Group':<38}{'Bits':>6}"
    for label, _ in figures:
        header += f"  {label + ' full':>14}{'half':>7}"
    print(header + "  Revision D")
    totals = [[0.0, 0.0] for _ in figures]
    for index, (group, _, action) in enumerate(GROUPS):
        bits = figures[0][1]["workload"][index][0]
        line = f"{group:<38}{bits:>6}"
        for number, (_, layout) in enumerate(figures):
            full = layout["workload"][index][1]
            half = layout["half"][index][1]
            totals[number][0] += full
            totals[number][1] += half
            line += f"  {full:>14.3f}{half:>7.3f}"
        print(line + f"  {action}")
    line = f"{'Total':<38}{'':>6}"
    for full, half in totals:
        line += f"  {full:>14.3f}{half:>7.3f}"
    print(line)
    missing = [group for index, (group, _, _) in enumerate(GROUPS) if figures[0][1]["workload"][index][0] == 0]
    if missing:
        print(f"gate_group_power: FAIL, no flops of {', '.join(missing)} in {options.layout[0][1]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
