#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py    Standard-cell power by cell group and unit
# ----------------------------------------------------------------------------
"""Sum the per-instance power of each load by cell group and unit.

Reads the netlist and the tables of power_breakdown.tcl (masters.csv,
totals.csv, LOAD_instances.csv and LOAD_gates.csv in one folder).
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    raise SystemExit(f"power_groups: FAIL, {message}")


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

LOAD_NAMES = {"workload": "full load", "idle": "idle", "half": "half load", "quarter": "2 of 5"}

# Units of the top module in data-flow order, as the first level of a
# register's name
UNIT_ORDER = ["u_reset", "u_input", "u_config", "u_control", "u_search", "u_reduce", "u_window"] \
    + [f"g_lane[{lane}]" for lane in range(16)] \
    + ["u_blend", "u_detail", "u_merge", "u_output"]
SHARED = "shared"
NO_UNIT = "none"

GROUPS = [
    ("tree", "Tree buf", "clock buffers above the gates, driven from clk in every cycle"),
    ("gated_tree", "Gated buf", "clock buffers below a clock gate"),
    ("gate", "Gates", "integrated clock gates"),
    ("free_flop", "Free flops", "flops on the free clock, no gate between clk and their clock pin"),
    ("gated_flop", "Gated flops", "flops behind a clock gate"),
    ("hold", "Hold", "hold buffers (hold*)"),
    ("spare", "Spare", "spare cells (spare_*)"),
    ("logic", "Logic", "datapath and control logic, the rest"),
]

KIND_NAMES = {"gate": "gates", "register": "flops", "macro": "macros"}

HOLD = re.compile(r"(^|_)hold\d+$")
SPARE = re.compile(r"^spare_")


# The branch gates of the datapath units and their enable registers stand in
# the top module, named after their unit
BRANCH = re.compile(r"^(reduce|window|blend|merge)_branch_|^u_(reduce|window|blend|merge)_branch_gate\.")


def unit_of_name(name):
    """The unit that a hierarchical name belongs to, or None"""
    branch = BRANCH.match(name)
    if branch:
        return "u_" + (branch.group(1) or branch.group(2))
    if "." not in name:
        return None
    return name.split(".", 1)[0]


def unit_key(unit):
    if unit in UNIT_ORDER:
        return (0, UNIT_ORDER.index(unit), unit)
    return (1 if unit not in (SHARED, NO_UNIT) else 2, 0, unit)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\{[^}]*\}|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def plain(name):
    """A Verilog name as the layout database spells it"""
    return name[1:] if name.startswith("\\") else name


def read_masters(path):
    masters = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            masters[row["master"]] = {
                "class": row["class"],
                "inputs": set(row["inputs"].split()),
                "outputs": set(row["outputs"].split()),
                "clocks": set(row["clocks"].split()),
            }
    if not masters:
        fail(f"{path}: no masters")
    return masters


class Netlist:
    def __init__(self, path, masters):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.physical = 0
        self.outputs = set()
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if "endmodule" not in text or text.count("endmodule") != 1:
            fail(f"{path}: expected one flat module")
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                if declared.group(1) == "output":
                    self.outputs.update(self.bits(declared))
                continue
            if statement.startswith("assign"):
                fail(f"{path}: assignments are not handled: {statement[:80]}")
            found = INSTANCE.match(statement)
            if not found:
                fail(f"{path}: unparsed statement: {statement[:80]}")
            master, name, connections = found.groups()
            name = plain(name)
            if connections.count(".") != len(CONNECTION.findall(connections)):
                fail(f"{path}: unparsed connection of {name}")
            pins = []
            for pin, net in CONNECTION.findall(connections):
                if not net or re.match(r"^\d+'", net):
                    continue
                if net.startswith("{"):
                    for bit in net[1:-1].split(","):
                        bit = bit.strip()
                        if bit and not re.match(r"^\d+'", bit):
                            pins.append((pin, plain(bit)))
                else:
                    pins.append((pin, plain(net)))
            if master not in masters:
                # Fill, decap and tap cells have no model and no signal pin
                if pins:
                    fail(f"{path}: {name} of {master}, which has no model, is connected")
                self.physical += 1
                continue
            model = masters[master]
            self.cells[name] = (master, model["class"])
            for pin, net in pins:
                if pin in model["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in model["inputs"]:
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{path}: {master} has no signal pin {pin}")
        self.masters = masters

    @staticmethod
    def bits(declared):
        _, high, low, names = declared.groups()
        bits = []
        for name in (plain(word.strip()) for word in names.split(",")):
            if high is None:
                bits.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                bits.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
        return bits

    def kind(self, name):
        return self.cells[name][1]

    def outputs_of(self, name):
        return self.output_nets.get(name, [])

    def index_outputs(self):
        self.output_nets = defaultdict(list)
        for net, (driver, _) in self.driver.items():
            self.output_nets[driver].append(net)
        self.input_nets = defaultdict(list)
        for net, loads in self.loads.items():
            for load, pin in loads:
                self.input_nets[load].append((net, pin))


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def trace_clock(netlist, clock):
    """Gate above every clock cell, flop and gate (None on the free clock),
    and the cells driven by each clock cell or gate"""
    above = {}
    children = defaultdict(list)
    stray = []
    stack = [(clock, None, None)]
    while stack:
        net, gate, parent = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            if load in above:
                fail(f"clock net {net} reaches {load} a second time")
            kind = netlist.kind(load)
            clock_pins = netlist.masters[netlist.cells[load][0]]["clocks"]
            if kind in ("gate", "register", "macro"):
                if pin not in clock_pins:
                    stray.append(f"{load}/{pin}")
                    continue
                above[load] = gate
                children[parent].append(load)
                if kind == "gate":
                    for output in netlist.outputs_of(load):
                        stack.append((output, load, load))
            else:
                above[load] = gate
                children[parent].append(load)
                for output in netlist.outputs_of(load):
                    stack.append((output, gate, load))
    return above, children, stray


# ----------------------------------------------------------------------------
# Units of unnamed cells
# ----------------------------------------------------------------------------

def nearest_units(netlist, anchors, candidates, forward):
    """For each candidate cell, the units of the nearest anchor cells, found
    through candidate cells alone. Forward follows a cell's outputs to the
    registers that they reach, and otherwise its inputs back to drivers."""

    def neighbours(cell):
        if forward:
            return [netlist.driver[net][0] for net, pin in netlist.input_nets.get(cell, [])
                    if net in netlist.driver and pin not in netlist.masters[netlist.cells[cell][0]]["clocks"]]
        return [load for net in netlist.outputs_of(cell) for load, _ in netlist.loads.get(net, [])]

    counts = {}
    frontier = []
    for anchor, unit in anchors.items():
        for cell in neighbours(anchor):
            if cell in candidates:
                if cell not in counts:
                    counts[cell] = Counter()
                    frontier.append(cell)
                counts[cell][unit] += 1
    while frontier:
        following = {}
        for cell in frontier:
            for other in neighbours(cell):
                if other not in candidates:
                    continue
                if other not in counts:
                    counts[other] = Counter()
                    following[other] = True
                elif other not in following:
                    continue
                counts[other].update(counts[cell])
        frontier = list(following)
    return counts


def majority(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], unit_key(item[0])))[0][0]


# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------

def read_instances(path):
    power = {}
    try:
        with open(path) as source:
            reader = csv.DictReader(source)
            for row in reader:
                power[row["instance"]] = (row["master"], float(row["internal_mw"]), float(row["switching_mw"]),
                                          float(row["leakage_mw"]), float(row["total_mw"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    if not power:
        fail(f"{path}: no instances")
    return power


def read_totals(path):
    totals = {}
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                totals[row["load"]] = [float(row[key]) for key in
                                       ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    return totals


def read_gates(path):
    high = {}
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                high[row["gate"]] = float(row["high"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    return high


def columns(widths, values):
    """One table row, a negative width aligning its column to the left"""
    return "  ".join(f"{value:<{-width}}" if width < 0 else f"{value:>{width}}"
                     for width, value in zip(widths, values)).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dir", required=True, help="folder of the breakdown tables")
    parser.add_argument("--loads", nargs="+", default=["workload", "idle", "half", "quarter"])
    parser.add_argument("--output", help="text file of the tables, by default DIR/groups.txt")
    parser.add_argument("--top", type=int, default=25, help="clock gates printed per load")
    options = parser.parse_args()
    output = options.output or f"{options.dir}/groups.txt"

    masters = read_masters(f"{options.dir}/masters.csv")
    netlist = Netlist(options.netlist, masters)
    netlist.index_outputs()
    totals = read_totals(f"{options.dir}/totals.csv")

    # Clock tree
    above, children, stray = trace_clock(netlist, "clk")
    if stray:
        fail(f"the clock reaches data pins: {', '.join(stray[:5])}")
    clock_cells = {name for name in above if netlist.kind(name) not in ("gate", "register", "macro")}

    # Units of registers, gates and macros by name
    unit = {}
    for name, (master, kind) in netlist.cells.items():
        if kind not in ("gate", "register", "macro"):
            continue
        if SPARE.match(name):
            unit[name] = NO_UNIT
        else:
            named = unit_of_name(name)
            if named is None:
                fail(f"{kind} {name} has no hierarchical name")
            unit[name] = named

    # Clock cells take the units of the sinks under them
    def sink_units(cell):
        found = set()
        for child in children.get(cell, []):
            if child in clock_cells:
                found |= sink_units(child)
            else:
                found.add(unit.get(child, NO_UNIT))
        return found

    sys.setrecursionlimit(100000)
    for cell in clock_cells:
        found = sink_units(cell)
        unit[cell] = found.pop() if len(found) == 1 else SHARED if found else NO_UNIT

    # Other cells take the units of the registers that their outputs reach
    # first, and failing that of those that drive them
    anchors = {name: unit[name] for name, (_, kind) in netlist.cells.items()
               if kind in ("gate", "register", "macro") and unit[name] != NO_UNIT}
    others = {name for name, (_, kind) in netlist.cells.items()
              if kind not in ("gate", "register", "macro") and name not in clock_cells}
    named_others = 0
    for name in others:
        named = unit_of_name(name)
        if named is not None:
            unit[name] = named
            named_others += 1
    reached = {name: counter for name, counter in nearest_units(netlist, anchors, others, forward=True).items()
               if name not in unit}
    for name, counter in reached.items():
        unit[name] = majority(counter)
    driven = {name: counter for name, counter in nearest_units(netlist, anchors, others, forward=False).items()
              if name not in unit}
    for name, counter in driven.items():
        unit[name] = majority(counter)
    unplaced = others - set(unit)
    for name in unplaced:
        unit[name] = NO_UNIT

    # Cell groups
    group = {}
    for name, (master, kind) in netlist.cells.items():
        if kind == "macro":
            continue
        if SPARE.match(name):
            group[name] = "spare"
        elif HOLD.search(name):
            group[name] = "hold"
        elif name in clock_cells:
            group[name] = "tree" if above[name] is None else "gated_tree"
        elif kind == "gate":
            group[name] = "gate"
        elif kind == "register":
            if name not in above:
                fail(f"flop {name} has no clock from clk")
            group[name] = "free_flop" if above[name] is None else "gated_flop"
        else:
            group[name] = "logic"

    # Cells under each gate, down to the next gate
    under = {}
    nested = 0
    for gate in (name for name, (_, kind) in netlist.cells.items() if kind == "gate" and name in above):
        cells = []
        stack = list(children.get(gate, []))
        while stack:
            cell = stack.pop()
            cells.append(cell)
            if netlist.kind(cell) == "gate":
                nested += 1
            elif cell in clock_cells:
                stack.extend(children.get(cell, []))
        under[gate] = cells

    units = sorted({unit[name] for name in group}, key=unit_key)
    lines = []
    screen = []

    def emit(text="", both=True):
        lines.append(text)
        if both:
            screen.append(text)

    emit("Hazelton-NR standard-cell power by cell group and unit at TT")
    emit()
    emit(f"Netlist      {options.netlist}")
    emit(f"Tables       {options.dir}")
    count = Counter(group.values())
    emit(f"Cells        {len(group)} with a model and no macro, {netlist.physical} fill, decap and tap cells")
    emit(f"Clock        {len(clock_cells)} clock buffers and inverters, "
         f"{count['tree']} above the gates and {count['gated_tree']} below, {len(under)} gates, "
         f"{nested} of them under another gate")
    emit(f"Units        of unnamed logic by the registers that its outputs reach first: "
         f"{len(reached)} cells, by the registers that drive it: {len(driven)}, "
         f"none: {len(unplaced)}, named: {named_others}")
    emit()
    emit("Groups:")
    for key, title, text in GROUPS:
        emit(f"  {title:<12} {text}")
    emit("A clock buffer whose sinks are of several units is 'shared'. Values in mW.")

    # ------------------------------------------------------------------------
    # Each load
    # ------------------------------------------------------------------------

    for load in options.loads:
        if load not in totals:
            fail(f"{options.dir}/totals.csv has no load {load}")
        power = read_instances(f"{options.dir}/{load}_instances.csv")
        high = read_gates(f"{options.dir}/{load}_gates.csv")

        missing = [name for name in group if name not in power]
        extra = [name for name in power if name not in group]
        if missing or extra:
            fail(f"{load}: {len(missing)} cells of the netlist are not in the table "
                 f"({', '.join(missing[:3])}), {len(extra)} in the table are not in the netlist "
                 f"({', '.join(extra[:3])})")
        for name, values in power.items():
            if values[0] != netlist.cells[name][0]:
                fail(f"{load}: {name} is {values[0]} in the table and {netlist.cells[name][0]} in the netlist")
        sums = [sum(values[index] for values in power.values()) for index in range(1, 5)]
        reference = totals[load]
        for part, value, expected in zip(("internal", "switching", "leakage", "total"), sums, reference):
            if abs(value - expected) > 1e-3 * reference[3]:
                fail(f"{load}: the instances' {part} power of {value:.4f} mW misses the report's "
                     f"{expected:.4f} mW by more than 0.1 % of its total")
        total = sums[3]

        table = defaultdict(float)
        parts = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        cells = Counter()
        for name, key in group.items():
            values = power[name][1:]
            table[(unit[name], key)] += values[3]
            parts[key] = [a + b for a, b in zip(parts[key], values)]
            cells[key] += 1

        emit()
        emit("=" * 78)
        emit(f"{LOAD_NAMES.get(load, load).capitalize()} ({load}): {total:.3f} mW of standard cells")
        emit("=" * 78)
        emit()
        emit("Power of each unit by cell group, in mW:")
        emit()
        widths = [-12] + [10] * len(GROUPS) + [9, 6]
        emit(columns(widths, ["Unit"] + [title for _, title, _ in GROUPS] + ["Total", "Share"]))
        for name in units:
            row = [table[(name, key)] for key, _, _ in GROUPS]
            emit(columns(widths, [name] + [f"{value:.3f}" for value in row]
                         + [f"{sum(row):.3f}", f"{100 * sum(row) / total:.1f}%"]))
        row = [parts[key][3] for key, _, _ in GROUPS]
        emit(columns(widths, ["Total"] + [f"{value:.3f}" for value in row] + [f"{sum(row):.3f}", "100%"]))
        emit(columns(widths, ["Share"] + [f"{100 * value / total:.1f}%" for value in row]))
        emit(columns(widths, ["Leakage"] + [f"{parts[key][2]:.3f}" for key, _, _ in GROUPS]
                     + [f"{sum(parts[key][2] for key, _, _ in GROUPS):.3f}"]))
        emit(columns(widths, ["Cells"] + [str(cells[key]) for key, _, _ in GROUPS] + [str(sum(cells.values()))]))
        emit()
        emit("Each cell group by kind of power, in mW:")
        emit()
        widths = [-12, 9, 9, 9, 9, 7, 10]
        emit(columns(widths, ["Group", "Internal", "Switching", "Leakage", "Total", "Cells", "uW a cell"]))
        for key, title, _ in GROUPS:
            internal, switching, leakage, value = parts[key]
            each = 1e3 * value / cells[key] if cells[key] else 0.0
            emit(columns(widths, [title, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}",
                                  f"{value:.3f}", str(cells[key]), f"{each:.3f}"]))
        emit(columns(widths, ["Total"] + [f"{value:.3f}" for value in sums[:2]] + [f"{sums[2]:.4f}",
                                          f"{sums[3]:.3f}", str(sum(cells.values()))]))

        # Flops by unit
        emit()
        emit("Flops of each unit on the free clock and behind gates:")
        emit()
        widths = [-12, 7, 9, 7, 9, 10]
        emit(columns(widths, ["Unit", "Free", "Free mW", "Gated", "Gated mW", "uW a free"]))
        flop_units = sorted({unit[name] for name, key in group.items() if key in ("free_flop", "gated_flop")},
                            key=unit_key)
        for name in flop_units:
            free = [cell for cell, key in group.items() if key == "free_flop" and unit[cell] == name]
            gated = [cell for cell, key in group.items() if key == "gated_flop" and unit[cell] == name]
            free_mw = sum(power[cell][4] for cell in free)
            gated_mw = sum(power[cell][4] for cell in gated)
            each = f"{1e3 * free_mw / len(free):.3f}" if free else "-"
            emit(columns(widths, [name, str(len(free)), f"{free_mw:.3f}", str(len(gated)),
                                  f"{gated_mw:.3f}", each]))

        # Free clock tree by its loads
        emit()
        emit("Clock buffers above the gates by the cells that they drive:")
        emit()
        widths = [-26, 8, 9, 10]
        emit(columns(widths, ["Loads", "Buffers", "mW", "uW each"]))
        by_loads = defaultdict(list)
        for cell in clock_cells:
            if above[cell] is None:
                kinds = sorted({"buffers" if child in clock_cells else KIND_NAMES[netlist.kind(child)]
                                for child in children.get(cell, [])})
                by_loads[", ".join(kinds)].append(power[cell][4])
        for kinds, values in sorted(by_loads.items(), key=lambda item: -sum(item[1])):
            emit(columns(widths, [kinds, str(len(values)), f"{sum(values):.3f}",
                                  f"{1e3 * sum(values) / len(values):.2f}"]))

        # Clock gates
        rows = []
        for gate, cells_under in under.items():
            if gate not in high:
                fail(f"{load}: no enable activity for {gate}")
            buffers = sum(power[cell][4] for cell in cells_under if cell in clock_cells)
            flops = [cell for cell in cells_under if netlist.kind(cell) == "register"]
            flops_mw = sum(power[cell][4] for cell in flops)
            inner = [cell for cell in cells_under if netlist.kind(cell) == "gate"]
            inner_mw = sum(power[cell][4] for cell in inner)
            rows.append((buffers + flops_mw + inner_mw, gate, unit[gate], len(flops), len(inner), buffers,
                         flops_mw, power[gate][4], high[gate]))
        rows.sort(key=lambda row: (-row[0], row[1]))
        emit()
        emit(f"Clock gates by the power under them, the {min(options.top, len(rows))} highest of {len(rows)}. "
             f"Under a gate")
        emit("are the buffers, flops and gates that it clocks, down to the next gate. Open is the")
        emit("share of the window in which its enable is high.")
        emit()
        widths = [-56, -10, 5, 5, 8, 8, 8, 8, 6]
        emit(columns(widths, ["Gate", "Unit", "Flops", "Gates", "Buf mW", "Flop mW", "Under mW", "Gate mW",
                              "Open"]))
        for index, (value, gate, gate_unit, flops, inner, buffers, flops_mw, own, open_share) in enumerate(rows):
            emit(columns(widths, [gate, gate_unit, str(flops), str(inner), f"{buffers:.4f}", f"{flops_mw:.4f}",
                                  f"{value:.4f}", f"{own:.4f}", f"{100 * open_share:.1f}%"]),
                 both=index < options.top)
        emit(columns(widths, ["Total", "", str(sum(row[3] for row in rows)), str(sum(row[4] for row in rows)),
                              f"{sum(row[5] for row in rows):.3f}", f"{sum(row[6] for row in rows):.3f}",
                              f"{sum(row[0] for row in rows):.3f}", f"{sum(row[7] for row in rows):.3f}"]))

        # Free flops one register at a time
        emit(both=False)
        emit("Flops on the free clock by register, bits of one register together:", both=False)
        emit(both=False)
        widths = [-12, -56, 5, 8]
        emit(columns(widths, ["Unit", "Register", "Bits", "mW"]), both=False)
        registers = defaultdict(list)
        for cell, key in group.items():
            if key == "free_flop":
                registers[(unit[cell], re.sub(r"\[\d+\](\$[^.]*)?$|\$[^.]*$", "", cell))].append(power[cell][4])
        for (name, register), values in sorted(registers.items(), key=lambda item: (unit_key(item[0][0]),
                                                                                      item[0][1])):
            emit(columns(widths, [name, register, str(len(values)), f"{sum(values):.4f}"]), both=False)

    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(screen))
    print(f"\npower_groups: tables in {output}")


if __name__ == "__main__":
    main()
