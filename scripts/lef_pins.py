#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py    Pins of a block abstract against a reference abstract
# ----------------------------------------------------------------------------
"""Compares the size and every pin (direction, use, layer and rectangles) of
the block in two LEF abstracts, whatever the order of the pins in the files.
Obstructions are not compared. With --resized the sizes may differ: each
signal pin must then lie on the same edge with the same shapes, at the same
offset from the centre of that edge or from its west or south end, within
half a track pitch (0.024 um on M4 and M5), since a pin is snapped to a
track, and the supply pins keep their names, use and layers. Prints PASS or FAIL and exits
1 on a difference or on a file that cannot be read."""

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


# Track pitch of the pin layers, M4 and M5
TRACK = 0.048


def edge_place(shapes, size):
    """Edge of a pin, its shapes moved to the origin, and its offsets from the
    edge's centre and from the edge's west or south end"""
    width, height = float(size[0]), float(size[1])
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    edges = [edge for edge, touches in (("west", x0 < 1e-3), ("east", abs(x1 - width) < 1e-3),
                                        ("south", y0 < 1e-3), ("north", abs(y1 - height) < 1e-3)) if touches]
    if len(edges) != 1:
        return None
    moved = tuple(sorted((layer, tuple(round(value - origin, 4) for value, origin in zip(box, (x0, y0, x0, y0))))
                         for layer, box in shapes))
    if edges[0] in ("west", "east"):
        middle = (y0 + y1) / 2
        return edges[0], moved, middle - height / 2, middle
    middle = (x0 + x1) / 2
    return edges[0], moved, middle - width / 2, middle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help="reference abstract")
    parser.add_argument("--resized", action="store_true",
                        help="the sizes may differ; pins keep their edges and offsets")
    arguments = parser.parse_args()

    name, size, pins = read_abstract(arguments.lef)
    reference_name, reference_size, reference_pins = read_abstract(arguments.reference)
    problems = []
    if name != reference_name:
        problems.append(f"block {name} against {reference_name}")
    if size != reference_size and not arguments.resized:
        problems.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    for pin in sorted(set(pins) | set(reference_pins)):
        if pin not in pins:
            problems.append(f"pin {pin} missing")
        elif pin not in reference_pins:
            problems.append(f"pin {pin} not in the reference")
        elif not arguments.resized:
            if pins[pin] != reference_pins[pin]:
                problems.append(f"pin {pin} differs")
        elif pins[pin][:2] != reference_pins[pin][:2]:
            problems.append(f"pin {pin} differs in direction or use")
        elif pins[pin][1] in ("POWER", "GROUND"):
            if {layer for layer, _ in pins[pin][2]} != {layer for layer, _ in reference_pins[pin][2]}:
                problems.append(f"pin {pin} has other layers")
        else:
            place = edge_place(pins[pin][2], size)
            reference_place = edge_place(reference_pins[pin][2], reference_size)
            if place is None or reference_place is None:
                problems.append(f"pin {pin} is not on one edge")
            elif place[0] != reference_place[0] or place[1] != reference_place[1]:
                problems.append(f"pin {pin} on the {place[0]} edge against the {reference_place[0]} edge, "
                                f"or with other shapes")
            elif abs(place[2] - reference_place[2]) > TRACK / 2 + 1e-4 and abs(place[3] - reference_place[3]) > TRACK / 2 + 1e-4:
                problems.append(f"pin {pin} at {place[2]:+.3f} um from its edge's centre and {place[3]:.3f} um "
                                f"from its end, against {reference_place[2]:+.3f} and {reference_place[3]:.3f}")
    for problem in problems[:20]:
        print(f"lef_pins: {problem}")
    if problems:
        fail(f"{len(problems)} differences between {arguments.lef} and {arguments.reference}")
    supplies = sum(1 for value in pins.values() if value[1] in ("POWER", "GROUND"))
    shapes = sum(len(value[2]) for value in pins.values())
    if arguments.resized:
        print(f"lef_pins: PASS, {len(pins)} pins ({supplies} supply) on the edges and at the offsets of "
              f"{arguments.reference}, size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    else:
        print(f"lef_pins: PASS, {len(pins)} pins ({supplies} supply), {shapes} shapes and the size "
              f"{size[0]} x {size[1]} equal to {arguments.reference}")


if __name__ == "__main__":
    main()
