#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py    Routing demand map from global-route guides
# ----------------------------------------------------------------------------
"""Map of global-route demand over track supply, from a guide file and its DEF.

Each net adds one track of demand on a layer to every gcell that its guide
boxes on that layer cover. Guides are wider than the routes, so the ratios
compare layouts rather than give the use of the tracks. The supply of a gcell on a layer is its width across the layer's
direction over the track pitch, less the global route's adjustment. The
map is drawn in bins of a few gcells, and the table gives the demand of the
core and of the box that holds the registers of the named units.
"""

import argparse
import math
import re
import subprocess
import sys

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_def(path, prefixes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit("congestion_map: FAIL, no ROW statements in " + path)
    xs = [int(x) for x, _, _, _, _, _ in rows] + [int(x) + int(n) * int(s) for x, _, n, _, s, _ in rows]
    ys = [int(y) for _, y, _, _, _, _ in rows]
    core = (min(xs), min(ys), max(xs), max(ys) + 540)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    points = {prefix: [] for prefix in prefixes}
    macros = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        if master.startswith("fakeram"):
            macros.append((x, y))
        for prefix in prefixes:
            if name.startswith(prefix) and "$_" in name:
                points[prefix].append((x, y))
    return units, core, points, macros


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, max(0, round(fraction * (len(values) - 1))))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", nargs="+", default=["u_window.", "g_lane["])
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--bin", type=int, default=4, help="gcells a side in one bin of the map")
    parser.add_argument("--png", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--full", type=float, default=2.0, help="demand over supply drawn in full red")
    options = parser.parse_args()

    units, core, points, macros = read_def(options.def_file, options.units)

    # Guide boxes by net and layer; a net counts once in each gcell of a layer
    nets = []
    gcell = None
    with open(options.guides) as guides:
        for line in guides:
            words = line.split()
            if words == ["("]:
                nets.append([])
            elif len(words) == 5 and words[4] in PITCH and nets:
                box = tuple(int(word) for word in words[:4])
                nets[-1].append((box, words[4]))
                size = min(box[2] - box[0], box[3] - box[1])
                gcell = size if gcell is None else min(gcell, size)
    if not nets or not gcell:
        raise SystemExit("congestion_map: FAIL, no guide boxes on M2 to M7 in " + options.guides)

    columns = math.ceil((core[2] - core[0]) / gcell)
    rows = math.ceil((core[3] - core[1]) / gcell)
    demand = [[0.0] * columns for _ in range(rows)]
    for boxes in nets:
        cells = set()
        for (x0, y0, x1, y1), layer in boxes:
            c0, c1 = max(0, (x0 - core[0]) // gcell), min(columns, math.ceil((x1 - core[0]) / gcell))
            r0, r1 = max(0, (y0 - core[1]) // gcell), min(rows, math.ceil((y1 - core[1]) / gcell))
            for row in range(r0, r1):
                for column in range(c0, c1):
                    cells.add((layer, row, column))
        for _, row, column in cells:
            demand[row][column] += 1.0
    supply = sum((gcell / units) / PITCH[layer] for layer in PITCH) * (1 - options.adjustment)

    # Bins of the map
    size = options.bin
    bin_rows, bin_columns = math.ceil(rows / size), math.ceil(columns / size)
    ratio = [[0.0] * bin_columns for _ in range(bin_rows)]
    for row in range(bin_rows):
        for column in range(bin_columns):
            cells = [demand[r][c] for r in range(row * size, min(rows, (row + 1) * size))
                     for c in range(column * size, min(columns, (column + 1) * size))]
            ratio[row][column] = sum(cells) / len(cells) / supply

    # Box of the named units' registers, 10th to 90th percentile
    registers = [point for prefix in options.units for point in points[prefix]]
    if len(registers) < 10:
        raise SystemExit("congestion_map: FAIL, fewer than 10 registers of " + " ".join(options.units))
    box = (percentile([x for x, _ in registers], 0.1), percentile([y for _, y in registers], 0.1),
           percentile([x for x, _ in registers], 0.9), percentile([y for _, y in registers], 0.9))
    bin_size = size * gcell
    inside, whole = [], []
    for row in range(bin_rows):
        for column in range(bin_columns):
            x = core[0] + (column + 0.5) * bin_size
            y = core[1] + (row + 0.5) * bin_size
            whole.append(ratio[row][column])
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                inside.append(ratio[row][column])

    print(f"congestion_map{(' ' + options.label) if options.label else ''}: gcell {gcell / units:.2f} um, "
          f"bins of {bin_size / units:.2f} um, supply {supply:.1f} tracks a gcell on M2 to M7")
    print(f"  core               mean {sum(whole) / len(whole):5.1%}  95th {percentile(whole, 0.95):5.1%}  "
          f"max {max(whole):5.1%}")
    print(f"  {' and '.join(options.units):<18} mean {sum(inside) / len(inside):5.1%}  "
          f"95th {percentile(inside, 0.95):5.1%}  max {max(inside):5.1%}  box x {box[0] / units:.0f}-{box[2] / units:.0f}, "
          f"y {box[1] / units:.0f}-{box[3] / units:.0f} um")

    # Picture: blue at no demand, through green and yellow to red at full
    scale = 3
    width, height = bin_columns * scale, bin_rows * scale
    pixels = bytearray()
    for row in reversed(range(bin_rows)):
        line = bytearray()
        for column in range(bin_columns):
            value = max(0.0, min(1.0, ratio[row][column] / options.full))
            red = int(255 * min(1.0, 2 * value))
            green = int(255 * min(1.0, 2 * (1 - value)))
            blue = int(255 * max(0.0, 1 - 3 * value))
            x = core[0] + (column + 0.5) * bin_size
            y = core[1] + (row + 0.5) * bin_size
            on_edge = (abs(x - box[0]) < bin_size / 2 or abs(x - box[2]) < bin_size / 2) and box[1] <= y <= box[3] \
                or (abs(y - box[1]) < bin_size / 2 or abs(y - box[3]) < bin_size / 2) and box[0] <= x <= box[2]
            colour = bytes((255, 255, 255)) if on_edge else bytes((red, green, blue))
            line += colour * scale
        pixels += bytes(line) * scale
    ppm = b"P6 %d %d 255\n" % (width, height) + bytes(pixels)
    result = subprocess.run(["convert", "ppm:-", options.png], input=ppm)
    if result.returncode != 0:
        raise SystemExit("congestion_map: FAIL, convert could not write " + options.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
