#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py    Changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Write the edits that give a routed netlist the function of a new one.

The patched netlist is synthesized with the frozen design's settings, so
registers, clock gates and macros keep their names, while gate and net names
do not. Both the patched and the routed netlist are simulated on the same
random states of those registers and of the ports, and every net gets its
value in each state. A register input whose value differs, or whose cone
reads a new register, has a changed fan-in cone. That cone is copied from
the patched netlist down to nets whose values a routed net already carries,
so the logic that did not change is shared and not copied. Values that
agree by chance are caught by the equivalence proof of the result.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FLOP = re.compile(r"^DFFHQNx(\d+)(_ASAP7_75t_[A-Z]+)$")
CLOCK_GATE = re.compile(r"^ICG")
DRIVE = re.compile(r"x(p?\d+)(p\d+)?[A-Za-z]*_ASAP7_75t_[A-Z]+$")


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files"""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def function_of(master):
    """The master without its drive strength and threshold flavor"""
    return DRIVE.sub("", master)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\{[^}]*\})?\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def plain(name):
    """A Verilog name as the database spells it"""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                self.declare(declared)
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: FAIL, {path}: assignments are not handled: {statement[:80]}")
            found = INSTANCE.match(statement)
            if not found:
                raise SystemExit(f"eco_cones: FAIL, {path}: unparsed statement: {statement[:80]}")
            master, name, connections = found.groups()
            name = plain(name)
            if master not in directions:
                raise SystemExit(f"eco_cones: FAIL, {path}: no LEF for {master}")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                if net.startswith("{"):
                    # A bus, most significant bit first
                    bits = [word.strip() for word in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if re.match(r"^\d+'", bit):
                            raise SystemExit(f"eco_cones: FAIL, {path}: constant on {name}/{pin}")
                        pins[f"{pin}[{index}]"] = plain(bit)
                    continue
                if re.match(r"^\d+'", net):
                    raise SystemExit(f"eco_cones: FAIL, {path}: constant on {name}/{pin}")
                pins[pin] = plain(net)
            if connections.count(".") != len(CONNECTION.findall(connections)):
                raise SystemExit(f"eco_cones: FAIL, {path}: unparsed connection of {name}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: FAIL, {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: FAIL, {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)

    def declare(self, declared):
        kind, high, low, names = declared.groups()
        for name in (plain(word.strip()) for word in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def read_liberty_functions(paths):
    """Boolean function of every combinational output, as Python bit operations"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            if not re.fullmatch(r"[\w\s!*+()]+", text):
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            compiled[cell][pin] = eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})
    return compiled


def boundary_value(key):
    """The same random word for a boundary of the same name in every netlist.

    A quarter of the states has each boundary mostly low and a quarter
    mostly high, so that narrow conditions such as a compare with a small
    threshold are met in some states.
    """
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    draw = random.Random(seed)
    quarter = WIDTH // 4
    even = draw.getrandbits(2 * quarter)
    low = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter)
    high = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter)
    return even | (low << (2 * quarter)) | (high << (3 * quarter))


def signatures(netlist, directions, functions):
    """The value of every net for WIDTH random states of the registers and ports"""
    values = {}
    for net in list(netlist.driver) + list(netlist.loads):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = boundary_value("open:" + current)
                stack.pop()
                continue
            cell, pin = source
            if cell is None:
                values[current] = boundary_value("port:" + pin)
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            if netlist.is_sequential(cell):
                values[current] = boundary_value(f"cell:{cell}:{pin}")
                stack.pop()
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: FAIL, no Liberty function for {master}/{pin}")
            inputs = {p: n for p, n in pins.items() if directions[master][p] != "OUTPUT"}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 4 * len(netlist.driver) + 16:
                    raise SystemExit(f"eco_cones: FAIL, {netlist.path}: combinational loop at {cell}")
                continue
            values[current] = function({p: values[n] for p, n in inputs.items()})
            stack.pop()
    return values


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout rewires")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    options = parser.parse_args()

    directions = read_lef_pins(options.lef)
    functions = read_liberty_functions(options.liberty)
    frozen = Netlist(options.frozen, directions)
    patched = Netlist(options.patched, directions)
    routed = Netlist(options.routed, directions)
    patched_values = signatures(patched, directions, functions)
    routed_values = signatures(routed, directions, functions)

    # Routed nets by value, for sharing the logic that did not change. The
    # clock tree's nets are left out, since only registers read them.
    routed_by_value = {}
    for net, value in routed_values.items():
        source = routed.driver.get(net)
        if source is None or net.startswith("clknet"):
            continue
        routed_by_value.setdefault(value, net)

    def inserted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in options.inserted)

    missing = sorted(name for name in frozen.cells if frozen.is_sequential(name) and name not in routed.cells)
    if missing:
        raise SystemExit(f"eco_cones: FAIL, frozen registers missing from the routed netlist: {missing[:5]}")

    # Nets of the patched design that depend on a new register, which the
    # routed netlist cannot hold
    new_outputs = [net for name, (master, pins) in patched.cells.items()
                   if patched.is_sequential(name) and name not in routed.cells
                   for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
    tainted = set()
    front = list(new_outputs)
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, _ in patched.loads.get(net, []):
            if patched.is_sequential(cell):
                continue
            master, pins = patched.cells[cell]
            front.extend(n for p, n in pins.items() if directions[master][p] == "OUTPUT")

    # Sequential inputs of the patched design whose function changed
    changed_pins = []
    new_cells = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched.is_sequential(name):
            continue
        if name not in routed.cells:
            new_cells.append(name)
            continue
        routed_master, routed_pins = routed.cells[name]
        if function_of(routed_master).replace("SDFH", "DFFHQN") != function_of(master):
            raise SystemExit(f"eco_cones: FAIL, {name} is {routed_master} routed and {master} patched")
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                continue
            before = routed_pins.get(pin)
            if before is None or net in tainted or routed_values[before] != patched_values[net]:
                changed_pins.append((name, pin, net))
    removed = sorted(name for name in routed.cells if routed.is_sequential(name) and name not in patched.cells)
    if removed:
        raise SystemExit(f"eco_cones: FAIL, registers removed by the patch are not handled: {removed[:5]}")
    for port in sorted(patched.outputs):
        if not inserted(port) and routed_values.get(port) != patched_values.get(port):
            raise SystemExit(f"eco_cones: FAIL, output port {port} changed, which is not handled")

    # The new cones, copied from the patched netlist down to shared nets
    copied = {}
    resolved = {}
    reused = set()

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            source = patched.driver.get(current)
            if source is None:
                raise SystemExit(f"eco_cones: FAIL, patched net {current} has no driver")
            cell, pin = source
            if cell is None:
                resolved[current] = "port " + tcl_word(pin)
                stack.pop()
                continue
            if patched.is_sequential(cell):
                if cell in routed.cells:
                    resolved[current] = "pin " + tcl_word(cell) + " " + pin
                else:
                    resolved[current] = "new " + tcl_word(options.prefix + current)
                stack.pop()
                continue
            shared = None if current in tainted else routed_by_value.get(patched_values[current])
            if shared is not None:
                resolved[current] = "net " + tcl_word(shared)
                reused.add(shared)
                stack.pop()
                continue
            master, pins = patched.cells[cell]
            inputs = [n for p, n in pins.items() if directions[master][p] != "OUTPUT"]
            waiting = [n for n in inputs if n not in resolved]
            if waiting:
                stack.extend(waiting)
                continue
            copied[cell] = master
            for p, n in pins.items():
                if directions[master][p] == "OUTPUT" and n not in resolved:
                    resolved[n] = "new " + tcl_word(options.prefix + n)
            stack.pop()

    for _, _, net in changed_pins:
        resolve(net)
    for name in new_cells:
        master, pins = patched.cells[name]
        if not FLOP.match(master):
            raise SystemExit(f"eco_cones: FAIL, new sequential cell {name} ({master}) is not a plain flop")
        resolve(pins["D"])

    # Clock of each new flop: the frozen net that drives its clock pin
    clocks = {}
    for name in new_cells:
        net = patched.cells[name][1]["CLK"]
        source = patched.driver[net]
        if source[0] is None:
            clocks[name] = "port " + tcl_word(source[1])
        elif CLOCK_GATE.match(patched.cells[source[0]][0]) and source[0] in routed.cells:
            clocks[name] = "gate " + tcl_word(source[0])
        else:
            raise SystemExit(f"eco_cones: FAIL, new flop {name} is clocked by {source}, which is not handled")

    # ------------------------------------------------------------------------
    # Edit file and summary
    # ------------------------------------------------------------------------

    with open(options.edits, "w") as edits:
        edits.write("# Generated by scripts/eco_cones.py from\n")
        edits.write(f"#   {options.frozen}\n#   {options.patched}\n#   {options.routed}\n")
        edits.write("# Each net is: net NAME (routed net), pin INST PIN (net on a routed pin),\n")
        edits.write("# port NAME (input port) or new NAME (net made by the edits).\n\n")
        edits.write("set eco_gates {\n")
        for cell in sorted(copied):
            master, pins = patched.cells[cell]
            pairs = " ".join(f"{p} {{{resolved[n]}}}" for p, n in sorted(pins.items()))
            edits.write(f"    {{{options.prefix}{cell} {master} {{{pairs}}}}}\n")
        edits.write("}\n\nset eco_flops {\n")
        for name in new_cells:
            match = FLOP.match(patched.cells[name][0])
            pins = patched.cells[name][1]
            scan_master = f"SDFHx{match.group(1)}{match.group(2)}"
            edits.write(f"    {{{{{name}}} {scan_master} {{{resolved[pins['D']]}}} "
                        f"{{{clocks[name]}}} {{new {{{options.prefix}{pins['QN']}}}}}}}\n")
        edits.write("}\n\nset eco_pins {\n")
        for name, pin, net in changed_pins:
            edits.write(f"    {{{{{name}}} {pin} {{{resolved[net]}}}}}\n")
        edits.write("}\n")

    masters = Counter(function_of(master) for master in copied.values())
    registers = sorted({name for name, _, _ in changed_pins})
    with open(options.summary, "w") as summary:
        summary.write(f"frozen netlist     {len(frozen.cells):8d} cells\n")
        summary.write(f"patched netlist    {len(patched.cells):8d} cells\n")
        summary.write(f"changed registers  {len(registers):8d}\n")
        summary.write(f"changed pins       {len(changed_pins):8d}\n")
        summary.write(f"new registers      {len(new_cells):8d}\n")
        summary.write(f"copied gates       {len(copied):8d}\n")
        summary.write(f"shared nets        {len(reused):8d}\n\n")
        summary.write("copied gates by function\n")
        for function, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            summary.write(f"  {function:20s} {count:6d}\n")
        summary.write("\nchanged registers\n")
        for name in registers:
            summary.write(f"  {name}\n")
        summary.write("\nnew registers\n")
        for name in new_cells:
            summary.write(f"  {name}  clock {clocks[name]}\n")
    print(f"eco_cones: {len(registers)} changed registers, {len(new_cells)} new, "
          f"{len(copied)} gates copied, {len(reused)} nets shared")


if __name__ == "__main__":
    sys.exit(main())
