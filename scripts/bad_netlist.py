#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_netlist.py    Netlist copy with one gate of a register's cone changed
# ----------------------------------------------------------------------------
"""Writes a copy of a gate-level netlist in which the first two-input gate
found in the fan-in cone of one register's D pin, searched breadth first,
is replaced by a gate of another function with the same pins. The
equivalence job must then fail on the copy with a counterexample. Prints the
changed instance, and exits 1 when the register or a gate to change is not
found."""

import argparse
import re
import sys

SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
         "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register", help="instance name of the register, as in the netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins, match.start(1))
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    register = next((name for name in cells if name.lstrip("\\") == arguments.register), None)
    if register is None or "D" not in cells[register][1]:
        print(f"bad_netlist: FAIL, no register {arguments.register} with a D pin")
        sys.exit(1)

    queue = [cells[register][1]["D"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        driver = drivers.get(net)
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        master, pins, start = cells[driver]
        kind, _, flavor = master.partition("_ASAP7_75t_")
        if kind in SWAPS:
            new = f"{SWAPS[kind]}_ASAP7_75t_{flavor}"
            text = text[:start] + new + text[start + len(master):]
            open(arguments.output, "w").write(text)
            print(f"bad_netlist: {driver.lstrip(chr(92))} changed from {master} to {new}, "
                  f"in the cone of {arguments.register}")
            return
        if kind.startswith(("SDF", "DFF", "ICG")):
            continue
        queue.extend(value for pin, value in pins.items() if pin not in ("Y", "QN", "Q"))
    print(f"bad_netlist: FAIL, no two-input gate to change in the cone of {arguments.register}")
    sys.exit(1)


if __name__ == "__main__":
    main()
