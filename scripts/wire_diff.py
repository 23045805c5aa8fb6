#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_diff.py    Nets whose wiring differs between two DEFs
# ----------------------------------------------------------------------------
"""List the regular nets whose wiring or pins differ between two DEFs.

Nets named in --named (one a line) are counted apart from the rest, so
that wires which a change did not name, and which the router moved all the
same, stand out. With --nets, the given nets are printed with their state.
"""

import argparse
import re
import sys


def fail(message):
    raise SystemExit(f"wire_diff: FAIL, {message}")


def read_nets(path):
    with open(path) as source:
        text = source.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no NETS section")
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", section.group(1).strip()):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: unparsed entry {entry[:60]}")
        head, _, wiring = entry.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+", 1)[0])))
        nets[words[1].replace("\\", "")] = (pins, " ".join(wiring.split()))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--named", help="nets that the change names, one a line")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to print")
    parser.add_argument("--list", action="store_true", help="print every unnamed net that differs")
    options = parser.parse_args()

    before = read_nets(options.before)
    after = read_nets(options.after)
    named = set()
    if options.named:
        with open(options.named) as source:
            named = {line.strip().replace("\\", "") for line in source if line.strip()}

    common = set(before) & set(after)
    wiring = sorted(n for n in common if before[n][1] != after[n][1])
    pins = sorted(n for n in common if before[n][0] != after[n][0])
    unnamed = [n for n in wiring if n not in named]
    print(f"wire_diff: {len(before)} nets before, {len(after)} after, {len(set(after) - set(before))} new, "
          f"{len(set(before) - set(after))} gone")
    print(f"wire_diff: {len(wiring)} common nets rewired, {len(pins)} with other pins, "
          f"{len(wiring) - len(unnamed)} of them named, {len(unnamed)} not named")
    for name in options.nets:
        key = name.replace("\\", "")
        state = ("new" if key not in before else "gone" if key not in after
                 else "rewired" if key in wiring else "unchanged")
        print(f"  {name:50s} {state}{' (named)' if key in named else ''}")
    if options.list:
        for name in unnamed:
            print(f"  unnamed {name}")


if __name__ == "__main__":
    sys.exit(main())
