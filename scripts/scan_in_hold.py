#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_in_hold.py    Scan inputs' hold margin over the rest at FF
# ----------------------------------------------------------------------------
"""Read the logs of scripts/scan_in_hold.tcl, one for each mode, and judge
the scan inputs' worst hold slack against the worst of every other endpoint
in both modes. The scan inputs are judged in shift, where they are used."""

import argparse
import re
import sys

MARGIN_PS = 10.0
MODES = ("func", "shift")
FIGURE = re.compile(r"^scan_in_hold figure (\w+) (inputs|rest) (-?\d+\.\d+) (\S+) -> (\S+)$")


def read_log(path, mode):
    """Return {kind: (slack, start, end)} of one mode's log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if f"scan_in_hold: timed {mode}" not in lines:
        raise ValueError(f"{path} does not end with a timed {mode} line")
    figures = {}
    for line in lines:
        if not line.startswith("scan_in_hold figure"):
            continue
        match = FIGURE.match(line)
        if not match or match.group(1) != mode:
            raise ValueError(f"unparsed line in {path}: {line}")
        kind = match.group(2)
        if kind in figures:
            raise ValueError(f"two {kind} figures in {path}")
        figures[kind] = (float(match.group(3)), match.group(4), match.group(5))
    for kind in ("inputs", "rest") if mode == "shift" else ("rest",):
        if kind not in figures:
            raise ValueError(f"no {kind} figure in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="log of the func session")
    parser.add_argument("--shift", required=True, help="log of the shift session")
    args = parser.parse_args()

    try:
        logs = {mode: read_log(getattr(args, mode), mode) for mode in MODES}
    except ValueError as error:
        print(f"scan_in_hold: FAIL, {error}")
        return 1

    inputs = logs["shift"]["inputs"]
    rest_mode = min(MODES, key=lambda mode: logs[mode]["rest"][0])
    rest = logs[rest_mode]["rest"]
    over = inputs[0] - rest[0]
    print(f"scan_in_hold: scan inputs {inputs[0]:+.1f} ps ({inputs[1]} -> {inputs[2]}, shift)")
    print(f"scan_in_hold: other endpoints {rest[0]:+.1f} ps ({rest[2]}, {rest_mode})")
    verdict = "PASS" if over >= MARGIN_PS else "MISS"
    print(f"scan_in_hold: {verdict}, {over:.1f} ps over the rest, {MARGIN_PS:.0f} ps asked")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
