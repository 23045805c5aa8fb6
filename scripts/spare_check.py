#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py    Count, mix, spread and tie-off of spare cells
# ----------------------------------------------------------------------------
"""Check the spare cells of a placed or routed block against their plan.

Spare cells are named spare_GG_kind_n, where GG is the number of their group,
and a group's centre is the mean of its cells' centres. A spare is used once
its output drives a net with another pin, and its inputs are then free.
"""

import argparse
import contextlib
import copy
import io
import math
import os
import re
import sys
import tempfile
import time
from collections import Counter, defaultdict, namedtuple

CHECKS = ("count", "mix", "spread", "density", "tieoff")
REGIONS = [("configuration", ("u_config.",)), ("control", ("u_control.",)), ("output", ("u_output.",))]
DETAIL_LINES = 10


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

FILL = re.compile(r"^(FILLER|DECAP|TAP)")
MACRO_CLASSES = {"BLOCK", "PAD", "RING", "COVER"}
REGISTER = re.compile(r"^(SDFH|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
FLAVOR = re.compile(r"_ASAP7_75t_[A-Z]+$")

Master = namedtuple("Master", "width height role signals inputs outputs")


def read_lef(paths):
    """Size, role and signal pins of every macro, and the size of every site"""
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.readlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = site = pin = None
        skipping = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            try:
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[:2] == ["END", site]:
                        site = None
                elif macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif key == "SITE":
                        site = words[1]
                    elif key == "MACRO":
                        macro = words[1]
                        size = None
                        role = "fill" if FILL.match(macro) else "standard"
                        pins = {}
                elif pin is not None:
                    if key == "DIRECTION":
                        pins[pin][0] = words[1]
                    elif key == "USE":
                        pins[pin][1] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                elif key == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif key == "CLASS" and words[1] in MACRO_CLASSES:
                    role = "macro"
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = [None, "SIGNAL"]
                elif words[:2] == ["END", macro]:
                    if size is None:
                        raise InputError(f"{path}: macro {macro} has no SIZE")
                    signal = {name: direction for name, (direction, use) in pins.items()
                              if use not in ("POWER", "GROUND")}
                    inputs = {name for name, direction in signal.items() if direction == "INPUT"}
                    outputs = {name for name, direction in signal.items() if direction == "OUTPUT"}
                    masters[macro] = Master(size[0], size[1], role, set(signal), inputs, outputs)
                    macro = None
            except (IndexError, ValueError):
                raise InputError(f"{path}, line {number}: unparsed: {line.strip()[:80]}")
        if macro is not None or site is not None or skipping:
            raise InputError(f"{path}: ends inside a MACRO, SITE or PROPERTYDEFINITIONS block")
    if not masters:
        raise InputError("no macros in the LEF files")
    return masters, sites


def flavor_free(master):
    return FLAVOR.sub("", master)


# ----------------------------------------------------------------------------
# Plan file
# ----------------------------------------------------------------------------

BARE_WORD = re.compile(r"[A-Za-z0-9_.+-]+")
NUMBER = re.compile(r"-?\d+(\.\d*)?")
PLAN_NAMES = ("spare_groups", "spare_kinds", "spare_gate", "spare_gate_every")

Plan = namedtuple("Plan", "groups kinds gate gate_every")


def tcl_words(text, position, stop, where):
    """Words from position up to a stop character, braced words as lists"""
    words = []
    while position < len(text):
        character = text[position]
        if character in stop:
            break
        if character in " \t\r\n":
            position += 1
            continue
        if character == "{":
            depth = 1
            end = position + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise InputError(f"{where}: unbalanced braces")
            body = text[position + 1:end - 1]
            words.append(tcl_words(body, 0, "", where)[0])
            position = end
        else:
            found = BARE_WORD.match(text, position)
            if not found:
                raise InputError(f"{where}: unparsed text: {text[position:position + 40]!r}")
            words.append(found.group())
            position = found.end()
        if position < len(text) and text[position] not in " \t\r\n" + stop:
            raise InputError(f"{where}: no space after a word: {text[position:position + 40]!r}")
    return words, position


def plan_row(item, fields, where):
    if not isinstance(item, list) or len(item) != len(fields):
        raise InputError(f"{where}: expected {{{' '.join(fields)}}}, got {item!r}")
    if any(isinstance(word, list) for word in item):
        raise InputError(f"{where}: nested list in {item!r}")
    return item


def read_plan(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    # Commands, each a set of one name
    settings = {}
    position = 0
    while position < len(text):
        if text[position] in " \t\r\n;":
            position += 1
            continue
        if text[position] == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        line = text.count("\n", 0, position) + 1
        words, position = tcl_words(text, position, "\n;", f"{path}, line {line}")
        if len(words) != 3 or words[0] != "set" or words[1] not in PLAN_NAMES:
            raise InputError(f"{path}, line {line}: not a set of {', '.join(PLAN_NAMES)}")
        if words[1] in settings:
            raise InputError(f"{path}, line {line}: {words[1]} is set twice")
        settings[words[1]] = words[2]
    missing = [name for name in PLAN_NAMES if name not in settings]
    if missing:
        raise InputError(f"{path}: {', '.join(missing)} not set")

    # Groups
    groups = {}
    for item in settings["spare_groups"]:
        number, x, y, label = plan_row(item, ("number", "x", "y", "type"), path)
        if not re.fullmatch(r"\d\d", number) or number in groups:
            raise InputError(f"{path}: bad or repeated group number {number}")
        if not (NUMBER.fullmatch(x) and NUMBER.fullmatch(y)):
            raise InputError(f"{path}: group {number} has no numeric centre")
        groups[number] = (float(x), float(y), label)

    # Kinds and the clock gate
    kinds = []
    rows = [plan_row(item, ("kind", "master", "count"), path) for item in settings["spare_kinds"]]
    rows.append(plan_row(settings["spare_gate"], ("kind", "master", "count"), path))
    for word, master, count in rows:
        if not re.fullmatch(r"[a-z][a-z0-9]*", word) or not count.isdigit() or int(count) < 1:
            raise InputError(f"{path}: bad kind {word} {master} {count}")
        kinds.append((word, master, int(count)))
    if len({word for word, _, _ in kinds}) != len(kinds):
        raise InputError(f"{path}: a kind is listed twice")
    every = settings["spare_gate_every"]
    if isinstance(every, list) or not every.isdigit() or int(every) < 1:
        raise InputError(f"{path}: spare_gate_every is not a positive number")
    if not groups or len(kinds) < 2:
        raise InputError(f"{path}: no groups or no kinds")
    return Plan(groups, kinds[:-1], kinds[-1], int(every))


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ESCAPE = re.compile(r"\\(.)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "LOCKED"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY",
                     "EEQMASTER", "MASKSHIFT", "GENERATE", "FOREIGN"}
ROW = re.compile(r"^[ \t]*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", re.M)
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(.?)", re.S)
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

Cell = namedtuple("Cell", "master x y width height")


def plain(name):
    if "\\" not in name:
        return name
    if "\\\\" not in name:
        return name.replace("\\", "")
    return ESCAPE.sub(r"\1", name)


def def_section(text, keyword, path):
    start = re.search(rf"\n[ \t]*{keyword}\s+(\d+)\s*;", text)
    if not start:
        raise InputError(f"{path}: no {keyword} section")
    end = re.compile(rf"\n[ \t]*END\s+{keyword}\b").search(text, start.end())
    if not end:
        raise InputError(f"{path}: {keyword} section has no end")
    statements = text[start.end():end.start()].split(";")
    if statements[-1].strip():
        raise InputError(f"{path}: unterminated {keyword} statement: {statements[-1].strip()[:80]}")
    statements.pop()
    if len(statements) != int(start.group(1)):
        raise InputError(f"{path}: {keyword} declares {start.group(1)} and holds {len(statements)}")
    return statements


class Layout:
    def __init__(self, path, masters, sites):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        cut = text.find("\nCOMPONENTS")
        header = text if cut < 0 else text[:cut]

        # Units, die and core
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", header, re.M)
        if not die:
            raise InputError(f"{path}: no DIEAREA")
        corners = [(int(x) / self.units, int(y) / self.units)
                   for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1))]
        self.die = (min(x for x, _ in corners), min(y for _, y in corners),
                    max(x for x, _ in corners), max(y for _, y in corners))
        self.core = self.read_rows(header, path, sites)

        # Components
        self.cells = {}
        garbled = []
        unknown = set()
        outside = []
        for statement in def_section(text, "COMPONENTS", path):
            parsed = self.read_component(statement)
            if parsed is None:
                garbled.append(" ".join(statement.split())[:100])
                continue
            name, master, x, y, orientation = parsed
            if master not in masters:
                unknown.add(master)
                continue
            width, height = masters[master].width, masters[master].height
            if orientation in TURNED:
                width, height = height, width
            cell = Cell(master, x / self.units + width / 2, y / self.units + height / 2, width, height)
            if not (self.die[0] <= cell.x <= self.die[2] and self.die[1] <= cell.y <= self.die[3]):
                outside.append(name)
            self.cells[name] = cell
        if garbled:
            raise InputError(f"{path}: {len(garbled)} unparsed or unplaced components, first: {garbled[0]}")
        if unknown:
            raise InputError(f"{path}: masters not in the LEF files: {', '.join(sorted(unknown)[:5])}")
        if outside:
            raise InputError(f"{path}: {len(outside)} components outside the die, first {outside[0]}")

        # Nets, with ports as pins of no cell
        self.nets = []
        for statement in def_section(text, "NETS", path):
            head = NET_HEAD.match(statement)
            if not head or head.group(3) not in ("", "+"):
                raise InputError(f"{path}: unparsed net: {' '.join(statement.split())[:100]}")
            pins = []
            for instance, pin in PIN_PAIR.findall(head.group(2)):
                if instance == "PIN":
                    pins.append((None, pin))
                    continue
                instance = plain(instance)
                if instance not in self.cells:
                    raise InputError(f"{path}: net {head.group(1)} names no component {instance}")
                if pin not in masters[self.cells[instance].master].signals:
                    raise InputError(f"{path}: net {head.group(1)} names no pin {instance}/{pin}")
                pins.append((instance, pin))
            self.nets.append((plain(head.group(1)), pins))

    def read_rows(self, text, path, sites):
        rows = ROW.findall(text)
        if len(rows) != len(re.findall(r"^[ \t]*ROW\s", text, re.M)):
            raise InputError(f"{path}: unparsed ROW statement")
        if not rows:
            return None
        boxes = []
        for name, site, x, y, _, columns, lines, step_x, step_y in rows:
            if site not in sites:
                raise InputError(f"{path}: row {name} uses site {site}, which is not in the LEF files")
            width, height = sites[site]
            columns, lines = int(columns or 1), int(lines or 1)
            left, bottom = int(x) / self.units, int(y) / self.units
            right = left + (columns - 1) * int(step_x or 0) / self.units + width
            top = bottom + (lines - 1) * int(step_y or 0) / self.units + height
            boxes.append((left, bottom, right, top))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    @staticmethod
    def read_component(statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or "+" in words[1:3]:
            return None
        place = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                return None
            keyword = words[index + 1]
            if keyword in PLACEMENTS:
                field = words[index + 2:index + 7]
                if len(field) != 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS:
                    return None
                try:
                    place = (int(field[1]), int(field[2]), field[4])
                except ValueError:
                    return None
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in COMPONENT_OPTIONS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                return None
        if place is None:
            return None
        return (plain(words[1]), words[2]) + place


# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z][a-z0-9]*)_(\d+)$")


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.spares = {}
        self.groups = defaultdict(list)
        for name, cell in layout.cells.items():
            if not name.startswith("spare_"):
                continue
            found = SPARE_NAME.match(name)
            if not found:
                raise InputError(f"spare cell {name} is not named spare_GG_kind_n")
            if masters[cell.master].role != "standard":
                raise InputError(f"spare cell {name} is a {masters[cell.master].role} cell")
            self.spares[name] = (found.group(1), found.group(2))
            self.groups[found.group(1)].append(name)
        self.centres = {}
        for group, names in self.groups.items():
            self.centres[group] = (sum(layout.cells[name].x for name in names) / len(names),
                                   sum(layout.cells[name].y for name in names) / len(names))
        self.others = [name for name, cell in layout.cells.items()
                       if name not in self.spares and masters[cell.master].role == "standard"]

        # Pins and nets
        self.net_of = {}
        for index, (_, pins) in enumerate(layout.nets):
            for pin in pins:
                self.net_of[pin] = index

    def area(self, names):
        return sum(self.layout.cells[name].width * self.layout.cells[name].height for name in names)

    def macro_area_in(self, box):
        total = 0.0
        for cell in self.layout.cells.values():
            if self.masters[cell.master].role != "macro":
                continue
            width = min(box[2], cell.x + cell.width / 2) - max(box[0], cell.x - cell.width / 2)
            height = min(box[3], cell.y + cell.height / 2) - max(box[1], cell.y - cell.height / 2)
            total += max(width, 0.0) * max(height, 0.0)
        return total

    def is_tie(self, name):
        return bool(TIE.match(self.layout.cells[name].master))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_count(design, plan, options):
    details = []
    spare_area = design.area(design.spares)
    other_area = design.area(design.others)
    share = 100.0 * spare_area / other_area if other_area else 0.0
    present = set(design.groups)
    planned = set(plan.groups)
    if not design.spares:
        details.append("no spare cells")
    else:
        details += [f"group {group} has no cells" for group in sorted(planned - present)]
        details += [f"group {group} is not in the plan" for group in sorted(present - planned)]
    if share < options.min_share:
        details.append(f"spare area {share:.2f}% is below {options.min_share:.2f}%")
    figures = (f"{len(present)} groups of {len(planned)} planned, {len(design.spares)} spare cells, "
               f"{spare_area:.1f} um2 against {other_area:.1f} um2 of other cells "
               f"({share:.2f}%, floor {options.min_share:.2f}%)")
    offsets = [(math.dist(design.centres[group], plan.groups[group][:2]), group)
               for group in present & planned]
    if offsets:
        offset, group = max(offsets)
        figures += f", centres at most {offset:.1f} um from the plan (group {group})"
    return not details, figures, details


def check_mix(design, plan, options):
    if not design.spares:
        return False, "no spare cells", []
    details = []
    cells = design.layout.cells

    # Names against masters
    named = {word: master for word, master, _ in plan.kinds + [plan.gate]}
    for name, (group, word) in sorted(design.spares.items()):
        if word not in named:
            details.append(f"{name}: kind {word} is not in the plan")
        elif cells[name].master != named[word]:
            details.append(f"{name}: named {word} but is a {cells[name].master}")

    # Kinds and counts per group
    holding = {group: Counter(cells[name].master for name in design.groups.get(group, []))
               for group in plan.groups}
    complete = 0
    for group in sorted(plan.groups):
        short = []
        for word, master, count in plan.kinds:
            if holding[group][master] < count:
                similar = sorted(other for other in holding[group]
                                 if other != master and flavor_free(other) == flavor_free(master))
                note = f" (has {', '.join(similar)})" if similar else ""
                short.append(f"{holding[group][master]} of {count} {master}{note}")
        if short:
            details.append(f"group {group}: " + ", ".join(short))
        else:
            complete += 1

    # Clock gates
    word, gate, count = plan.gate
    every = options.gate_every or plan.gate_every
    numbers = sorted(plan.groups)
    gated = {group for group in numbers if holding[group][gate] >= count}
    needed = math.ceil(len(numbers) / every)
    if len(gated) < needed:
        details.append(f"{len(gated)} groups hold {gate}, {needed} needed")
    for start in range(len(numbers) - every + 1):
        window = numbers[start:start + every]
        if not gated.intersection(window):
            details.append(f"groups {window[0]} to {window[-1]} hold no {gate}")
    per_group = sum(count for _, _, count in plan.kinds)
    figures = (f"{complete} of {len(numbers)} groups hold the plan's {per_group} cells, "
               f"{len(gated)} hold {gate} (at least {needed}, one in every {every})")
    return not details, figures, details


def check_spread(design, plan, options):
    centres = list(design.centres.items())
    if not centres:
        return False, "no spare groups", []
    if not design.others:
        return False, "no other standard cells", []
    worst = (-1.0, None, None)
    for name in design.others:
        cell = design.layout.cells[name]
        nearest = min(((cell.x - x) ** 2 + (cell.y - y) ** 2, group) for group, (x, y) in centres)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance = math.sqrt(worst[0])
    cell = design.layout.cells[worst[1]]
    figures = (f"worst {worst[1]} ({cell.master} at {cell.x:.1f}, {cell.y:.1f}) {distance:.2f} um "
               f"from group {worst[2]}, limit {options.max_distance:.1f} um, {len(design.others)} cells")
    return distance <= options.max_distance, figures, []


def percentile(values, fraction):
    return values[round(fraction * (len(values) - 1))]


def check_density(design, plan, options):
    core = design.layout.core
    if core is None:
        return False, "no ROW statements, so no core", []
    free = (core[2] - core[0]) * (core[3] - core[1]) - design.macro_area_in(core)
    whole = 1000.0 * len(design.centres) / free
    figures = [f"whole core {whole:.2f} groups per 1000 um2"]
    details = []
    if not design.centres:
        details.append("no spare groups")
    cells = design.layout.cells
    for region, prefixes in options.regions or REGIONS:
        registers = [cells[name] for name in design.others
                     if name.startswith(prefixes) and REGISTER.match(cells[name].master)]
        if len(registers) < 2:
            details.append(f"{region}: {len(registers)} registers under {', '.join(prefixes)}")
            continue
        xs = sorted(cell.x for cell in registers)
        ys = sorted(cell.y for cell in registers)
        box = (percentile(xs, 0.1), percentile(ys, 0.1), percentile(xs, 0.9), percentile(ys, 0.9))
        area = (box[2] - box[0]) * (box[3] - box[1])
        if area <= 0:
            details.append(f"{region}: the registers' box has no area")
            continue
        inside = [group for group, (x, y) in design.centres.items()
                  if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        density = 1000.0 * len(inside) / area
        figures.append(f"{region} {density:.2f} ({len(inside)} in x {box[0]:.0f}-{box[2]:.0f}, "
                       f"y {box[1]:.0f}-{box[3]:.0f})")
        if density <= whole:
            details.append(f"{region}: {density:.2f} groups per 1000 um2, not above {whole:.2f}")
    return not details, ", ".join(figures), details


def check_tieoff(design, plan, options):
    details = []
    used = []
    cells = design.layout.cells
    nets = design.layout.nets
    masters = design.masters
    tied = 0

    def pin_names(name):
        master = masters[cells[name].master]
        return sorted(master.inputs | master.outputs)

    def net_name(name, pin):
        index = design.net_of.get((name, pin))
        return "-" if index is None else nets[index][0]

    # Tie cells drive spare inputs only
    fanout = (0, None)
    for name in sorted(design.spares):
        if not design.is_tie(name):
            continue
        for pin in masters[cells[name].master].outputs:
            index = design.net_of.get((name, pin))
            if index is None:
                continue
            loads = [other for other in nets[index][1] if other != (name, pin)]
            for cell, load in loads:
                if cell not in design.spares or load not in masters[cells[cell].master].inputs:
                    what = f"port {load}" if cell is None else f"{cell}/{load}"
                    details.append(f"{name} drives {what}, which is not a spare input")
            fanout = max(fanout, (len(loads), name))

    # Unused spares tied in their own group
    for name, (group, _) in sorted(design.spares.items()):
        if design.is_tie(name):
            continue
        master = masters[cells[name].master]
        driving = [pin for pin in master.outputs
                   if (name, pin) in design.net_of and len(nets[design.net_of[(name, pin)]][1]) > 1]
        if driving:
            used.append(f"{name} {cells[name].master} "
                        + " ".join(f"{pin}={net_name(name, pin)}" for pin in pin_names(name)))
            continue
        for pin in sorted(master.inputs):
            index = design.net_of.get((name, pin))
            if index is None:
                details.append(f"{name}/{pin} is not connected")
                continue
            drivers = [(cell, other) for cell, other in nets[index][1]
                       if cell is None or other not in masters[cells[cell].master].inputs]
            ties = [cell for cell, _ in drivers
                    if cell in design.spares and design.is_tie(cell) and design.spares[cell][0] == group]
            if len(drivers) != 1 or len(ties) != 1:
                named = ", ".join("port " + pin if cell is None else f"{cell}/{other}" for cell, other in drivers)
                details.append(f"{name}/{pin} on net {nets[index][0]} driven by {named or 'nothing'}")
                continue
            tied += 1

    if not design.spares:
        details.append("no spare cells")
    if options.expect_unused and used:
        details.append(f"{len(used)} spares used, none expected")
    unused = len(design.spares) - len(used) - sum(design.is_tie(name) for name in design.spares)
    figures = (f"{tied} inputs of {unused} unused spares tied in their own group, {len(used)} used, "
               f"largest tie fan-out {fanout[0]}" + (f" ({fanout[1]})" if fanout[1] else ""))
    return not details, figures, details + [f"used {line}" for line in used]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(check, passed, figures, details=()):
    print(f"spare_check: {check} {'PASS' if passed else 'FAIL'} {figures}")
    for line in details[:DETAIL_LINES]:
        print(f"    {line}")
    if len(details) > DETAIL_LINES:
        print(f"    and {len(details) - DETAIL_LINES} more")


def run(options):
    started = time.time()
    try:
        plan = read_plan(options.plan)
        masters, sites = read_lef(options.lef)
        layout = Layout(options.def_file, masters, sites)
        design = Design(layout, masters)
    except InputError as error:
        report("read", False, str(error))
        for check in CHECKS:
            report(check, False, "not run")
        print("spare_check: FAIL")
        return False
    report("read", True, f"{len(layout.cells)} components, {len(layout.nets)} nets, "
                         f"{len(design.spares)} spare cells in {time.time() - started:.1f} s")

    passed = True
    for check, function in zip(CHECKS, (check_count, check_mix, check_spread, check_density, check_tieoff)):
        result, figures, details = function(design, plan, options)
        report(check, result, figures, details)
        passed = passed and result
    print(f"spare_check: {'PASS' if passed else 'FAIL'}")
    return passed


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

TEST_MASTERS = {
    "INVx2_ASAP7_75t_R":   (0.216, 0.27, "CORE", ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R":   (0.270, 0.27, "CORE", ["A"], ["Y"]),
    "NAND2xp5_ASAP7_75t_R": (0.216, 0.27, "CORE", ["A", "B"], ["Y"]),
    "SDFHx1_ASAP7_75t_R":  (1.350, 0.27, "CORE", ["CLK", "D", "SE", "SI"], ["QN"]),
    "ICGx2_ASAP7_75t_L":   (1.026, 0.27, "CORE", ["CLK", "ENA", "SE"], ["GCLK"]),
    "TIELOx1_ASAP7_75t_R": (0.162, 0.27, "CORE TIELOW", [], ["L"]),
    "DECAPx4_ASAP7_75t_R": (0.540, 0.27, "CORE SPACER", [], []),
    "TAPCELL_ASAP7_75t_R": (0.108, 0.27, "CORE WELLTAP", [], []),
    "ram_30x30":           (30.0, 30.0, "BLOCK", ["addr"], ["data"]),
}

TEST_GROUPS = [("01", 15, 15), ("02", 15, 45), ("03", 45, 15), ("04", 45, 45), ("05", 75, 15),
               ("06", 75, 45), ("07", 105, 15), ("08", 30, 30), ("09", 60, 30), ("10", 100, 22)]

TEST_KINDS = [("inv", "INVx2_ASAP7_75t_R", 2), ("nand2", "NAND2xp5_ASAP7_75t_R", 2),
              ("sdfh", "SDFHx1_ASAP7_75t_R", 1), ("tielo", "TIELOx1_ASAP7_75t_R", 2)]


def test_lef():
    lines = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  MACRO width INTEGER ;", "END PROPERTYDEFINITIONS",
             "SITE coresite", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END coresite"]
    for name, (width, height, role, inputs, outputs) in TEST_MASTERS.items():
        lines += [f"MACRO {name}", f"  CLASS {role} ;", f"  SIZE {width} BY {height} ;", "  SITE coresite ;"]
        pins = [(pin, "INPUT", "SIGNAL") for pin in inputs] + [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
        pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
        for pin, direction, use in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M1 ;", "        RECT 0 0 0.018 0.1 ;", "    END", f"  END {pin}"]
        lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 0.01 0.01 ;", "  END", f"END {name}"]
    return "\n".join(lines + ["END LIBRARY", ""])


def test_plan():
    lines = ["# Groups and kinds of the self-test", "set spare_groups {"]
    lines += [f"    {{{number} {x}.0 {y}.0 regular}}" for number, x, y in TEST_GROUPS]
    lines += ["}", "set spare_kinds {"]
    lines += [f"    {{{word} {master} {count}}}" for word, master, count in TEST_KINDS]
    lines += ["}", "set spare_gate       {icg ICGx2_ASAP7_75t_L 1}", "set spare_gate_every 2", ""]
    return "\n".join(lines)


def test_design():
    """Components (name: master, lower-left x and y in um, orientation) and nets"""
    components = {}
    nets = {}

    # Spare groups, gates in odd groups
    for number, x, y in TEST_GROUPS:
        names = []
        for word, master, count in TEST_KINDS + [("icg", "ICGx2_ASAP7_75t_L", 1)]:
            if word == "icg" and int(number) % 2 == 0:
                continue
            names += [(f"spare_{number}_{word}_{index}", master) for index in range(1, count + 1)]
        for index, (name, master) in enumerate(names):
            components[name] = [master, x - 3 + 1.62 * (index % 4), y - 0.54 + 0.27 * (index // 4), "N"]
        tie_gates = [(f"spare_{number}_tielo_1", "L")]
        tie_flops = [(f"spare_{number}_tielo_2", "L")]
        for name, master in names:
            inputs = TEST_MASTERS[master][3]
            if master.startswith(("SDFH", "ICG")):
                tie_flops += [(name, pin) for pin in inputs]
            elif not master.startswith("TIE"):
                tie_gates += [(name, pin) for pin in inputs]
        nets[f"tie_{number}_gates"] = tie_gates
        nets[f"tie_{number}_flops"] = tie_flops
        nets[f"open_{number}"] = [(f"spare_{number}_inv_2", "Y")]

    # Logic on a grid around the macro, chained buffer to inverter
    components["u_ram"] = ["ram_30x30", 90, 30, "N"]
    chain = []
    for column in range(30):
        for row in range(15):
            x, y = 2 + 4 * column, 2 + 4 * row
            if x >= 88 and y >= 28:
                continue
            master = "BUFx2_ASAP7_75t_R" if (column + row) % 2 else "INVx2_ASAP7_75t_R"
            name = f"u_core.g\\[{len(chain)}\\]"
            components[name] = [master, x, y, "W" if column == 7 else ("FS" if row % 2 else "N")]
            chain.append(name)
    nets["in_data\\[0\\]"] = [("PIN", "in_data[0]"), (chain[0], "A")]
    for index in range(len(chain) - 1):
        nets[f"n{index}"] = [(chain[index], "Y"), (chain[index + 1], "A")]

    # Registers of three regions, each around a dense group
    for prefix, cx, cy in (("u_config.value_q", 30, 30), ("u_control.count_q", 60, 30),
                           ("u_output.data_q", 100, 22)):
        for index in range(16):
            name = f"{prefix}\\[{index}\\]"
            components[name] = ["SDFHx1_ASAP7_75t_R", cx - 5 + 3.3 * (index % 4), cy - 5 + 3.3 * (index // 4), "N"]
            if index:
                nets[f"{prefix}_{index}"] = [(f"{prefix}\\[{index - 1}\\]", "QN"), (name, "D")]

    # Fill and taps, one far from every group
    components["FILLER_0_1"] = ["DECAPx4_ASAP7_75t_R", 115, 58, "N"]
    components["TAP_0_1"] = ["TAPCELL_ASAP7_75t_R", 1, 58, "FS"]
    return components, nets


def write_test_def(path, components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_test ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 120000 60000 ) ;"]
    for row in range(222):
        lines.append(f"ROW ROW_{row} coresite 0 {270 * row} {'FS' if row % 2 == 0 else 'N'} DO 2222 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, (master, x, y, orientation) in components.items():
        status = "FIXED" if master.startswith("ram") else "PLACED"
        source = " + SOURCE DIST" if master.startswith(("DECAP", "TAP")) else ""
        lines.append(f"    - {name} {master}{source} + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets.items():
        pairs = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.append(f"    - {name} {pairs} + USE SIGNAL\n      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def move_pin(nets, pin, destination):
    for pins in nets.values():
        if pin in pins:
            pins.remove(pin)
    nets.setdefault(destination, []).append(pin)


def remove_cell(components, nets, name):
    del components[name]
    for net in list(nets):
        nets[net] = [pin for pin in nets[net] if pin[0] != name]


def self_test(parser):
    components, nets = test_design()
    chain = [name for name in components if name.startswith("u_core.g")]
    cases = []

    def case(label, expected, edit=None, arguments=(), text=None, garble=None, plan=None):
        design = copy.deepcopy((components, nets))
        if edit:
            edit(*design)
        cases.append((label, expected, design, list(arguments), text, garble, plan))

    # Good layout and one fault each
    case("good", None)
    case("missing kind", "mix", lambda c, n: remove_cell(c, n, "spare_02_nand2_2"))
    case("missing clock gate", "mix", lambda c, n: remove_cell(c, n, "spare_03_icg_1"))
    case("input driven by logic", "tieoff", lambda c, n: move_pin(n, ("spare_03_inv_1", "A"), "n40"))
    case("tie drives logic", "tieoff", lambda c, n: move_pin(n, (chain[41], "A"), "tie_05_gates"))

    def use_spare(c, n):
        move_pin(n, ("spare_04_nand2_1", "A"), "n60")
        move_pin(n, (chain[61], "A"), "eco_fix")
        n["eco_fix"].insert(0, ("spare_04_nand2_1", "Y"))

    case("used spare", None, use_spare, text="1 used")
    case("used spare, none expected", "tieoff", use_spare, ["--expect-unused"])
    case("cell 30 um from every group", "spread",
         lambda c, n: c.__setitem__("u_core.far", ["BUFx2_ASAP7_75t_R", 115, 55, "N"]))

    def scatter_control(c, n):
        for name in c:
            if name.startswith("u_control."):
                c[name][1:3] = [c[name][1] - 55, c[name][2] + 22]

    case("control logic without groups", "density", scatter_control)
    case("spare area below the floor", "count", arguments=["--min-share", "40"])

    def no_spares(c, n):
        for name in [name for name in c if name.startswith("spare_")]:
            remove_cell(c, n, name)
        for net in [net for net in n if not n[net]]:
            del n[net]

    case("no spare cells", "count", no_spares)
    case("spare master not in the LEF",
         "read", lambda c, n: c["spare_01_inv_1"].__setitem__(0, "INVx9_ASAP7_75t_R"))
    case("garbled component", "read", garble=(r"\( 2000 22000 \)", "( 2000 )"))
    case("no NETS section", "read", garble=(r"(?s)\nNETS .*END NETS", ""))
    case("unparsed plan line", "read", plan=("set spare_gate_every 2", "set spare_gate_every [expr 2]"))

    passed = True
    with tempfile.TemporaryDirectory(prefix="spare_check.") as folder:
        lef = os.path.join(folder, "cells.lef")
        with open(lef, "w") as output:
            output.write(test_lef())
        for number, (label, expected, design, arguments, text, garble, plan) in enumerate(cases):
            def_file = os.path.join(folder, f"case{number}.def")
            write_test_def(def_file, *design)
            if garble:
                with open(def_file) as source:
                    content = source.read()
                content, count = re.subn(garble[0], garble[1], content, count=1)
                if not count:
                    raise SystemExit(f"spare_check: self-test FAIL, {label}: no line to garble")
                with open(def_file, "w") as output:
                    output.write(content)
            plan_file = os.path.join(folder, f"case{number}.tcl")
            with open(plan_file, "w") as output:
                output.write(test_plan().replace(*plan) if plan else test_plan())
            options = parser.parse_args(["--def", def_file, "--lef", lef, "--plan", plan_file] + arguments)
            captured = io.StringIO()
            with contextlib.redirect_stdout(captured):
                result = run(options)
            output = captured.getvalue()
            if expected is None:
                good = result and (text is None or text in output)
            else:
                good = not result and f"spare_check: {expected} FAIL" in output
            failed = re.findall(r"^spare_check: (\w+) FAIL (?!not run)", output, re.M)
            outcome = f"FAIL in {', '.join(failed)}" if failed else "PASS"
            print(f"spare_check: self-test {label}: {outcome}, {'as expected' if good else 'NOT AS EXPECTED'}")
            for line in output.splitlines():
                if not good or label == "good" or line.startswith("    ") or re.search(r" FAIL (?!not run)", line):
                    print(f"    {line}")
            passed = passed and good
    print(f"spare_check: self-test {'PASS' if passed else 'FAIL'}")
    return passed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def region(text):
    name, _, prefixes = text.partition("=")
    if not name or not prefixes:
        raise argparse.ArgumentTypeError(f"expected NAME=PREFIX[,PREFIX], got {text}")
    return name, tuple(prefixes.split(","))


def build_parser():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of the block")
    parser.add_argument("--lef", nargs="+", help="LEF files of the cells and macros")
    parser.add_argument("--plan", help="Tcl plan file of the spare groups and kinds")
    parser.add_argument("--min-share", type=float, default=1.0,
                        help="spare area floor in percent of the other standard cells")
    parser.add_argument("--max-distance", type=float, default=25.0,
                        help="largest distance in um from a cell to a group centre")
    parser.add_argument("--gate-every", type=int, help="groups per clock gate, else the plan's")
    parser.add_argument("--region", dest="regions", type=region, action="append",
                        help="NAME=PREFIX[,PREFIX] of register names; "
                             "configuration, control and output by default")
    parser.add_argument("--expect-unused", action="store_true", help="fail on any used spare")
    parser.add_argument("--self-test", action="store_true", help="run on synthetic layouts")
    return parser


def main():
    parser = build_parser()
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test(build_parser()) else 1
    if not (options.def_file and options.lef and options.plan):
        parser.error("--def, --lef and --plan are needed")
    if options.gate_every is not None and options.gate_every < 1:
        parser.error("--gate-every must be positive")
    return 0 if run(options) else 1


if __name__ == "__main__":
    sys.exit(main())
