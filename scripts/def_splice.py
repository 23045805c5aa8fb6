#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py    Splice routed nets into a patched DEF
# ----------------------------------------------------------------------------
"""Copy the wiring of the listed nets from a routed DEF into a patched DEF.

flow/lib/held_route.tcl routes the listed nets with every other net held as
special wiring. This script takes only the listed nets' entries from its
result and puts them in place of the same entries of the patched DEF, so
that every other net keeps its wiring exactly. Each entry must connect the
same pins in both files.
"""

import argparse
import sys


def fail(message):
    raise SystemExit(f"def_splice: FAIL, {message}")


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    """Lines of the DEF, and each regular net's entry as a line range"""
    with open(path) as source:
        lines = source.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path}: no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}:{index + 1}: unparsed line in NETS: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: entry of {words[1]} does not end")
        entries[plain(words[1])] = (first, index + 1)
        index += 1
    return lines, entries


def pins(lines, span):
    """The connection part of an entry, ahead of its first option"""
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    return text.split(" + ", 1)[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF with the listed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True, help="DEF to write")
    options = parser.parse_args()

    with open(options.nets) as source:
        names = [plain(line.strip()) for line in source if line.strip()]
    if not names:
        fail(f"{options.nets}: no nets")
    patched_lines, patched_nets = read_nets(options.patched)
    routed_lines, routed_nets = read_nets(options.routed)

    replacement = {}
    for name in names:
        if name not in patched_nets:
            fail(f"net {name} is not in {options.patched}")
        if name not in routed_nets:
            fail(f"net {name} is not a regular net of {options.routed}")
        old = patched_nets[name]
        new = routed_nets[name]
        if pins(patched_lines, old) != pins(routed_lines, new):
            fail(f"net {name} connects other pins in the two files")
        if not any("ROUTED" in line for line in routed_lines[new[0]:new[1]]):
            fail(f"net {name} has no wiring in {options.routed}")
        replacement[old[0]] = (old[1], routed_lines[new[0]:new[1]])

    with open(options.out, "w") as out:
        index = 0
        while index < len(patched_lines):
            if index in replacement:
                end, text = replacement[index]
                out.writelines(text)
                index = end
            else:
                out.write(patched_lines[index])
                index += 1
    print(f"def_splice: {len(names)} nets spliced into {options.out}")


if __name__ == "__main__":
    sys.exit(main())
