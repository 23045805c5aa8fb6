#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py    Pins of a block abstract against a reference abstract
# ----------------------------------------------------------------------------
"""Compares the size and every pin (direction, use, layer and rectangles) of
the block in two LEF abstracts, whatever the order of the pins in the files.
Obstructions are not compared. Prints PASS or FAIL and exits 1 on a
difference or on a file that cannot be read."""

import argparse
import re
import sys


def fail(message):
    print(f"lef_pins: FAIL, {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.split("\n"):
            line = line.strip()
            if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE")):
                continue
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                if layer is None:
                    fail(f"{path}: pin {name} has a rectangle before its layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in line.split()[1:5])))
            else:
                fail(f"{path}: pin {name}: unparsed line '{line}'")
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                      sorted(shapes))
    if not pins:
        fail(f"no PIN in {path}")
    return macro.group(1), (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help="reference abstract")
    arguments = parser.parse_args()

    name, size, pins = read_abstract(arguments.lef)
    reference_name, reference_size, reference_pins = read_abstract(arguments.reference)
    problems = []
    if name != reference_name:
        problems.append(f"block {name} against {reference_name}")
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    for pin in sorted(set(pins) | set(reference_pins)):
        if pin not in pins:
            problems.append(f"pin {pin} missing")
        elif pin not in reference_pins:
            problems.append(f"pin {pin} not in the reference")
        elif pins[pin] != reference_pins[pin]:
            problems.append(f"pin {pin} differs")
    for problem in problems[:20]:
        print(f"lef_pins: {problem}")
    if problems:
        fail(f"{len(problems)} differences between {arguments.lef} and {arguments.reference}")
    supplies = sum(1 for value in pins.values() if value[1] in ("POWER", "GROUND"))
    shapes = sum(len(value[2]) for value in pins.values())
    print(f"lef_pins: PASS, {len(pins)} pins ({supplies} supply), {shapes} shapes and the size "
          f"{size[0]} x {size[1]} equal to {arguments.reference}")


if __name__ == "__main__":
    main()
