#!/usr/bin/env python3
# ------------------------------------------------------------------
# current_density.py
# Supply current density at 1.25 times full load
# ------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SOLVER_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                 "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 5.0
SLACK = 0.0005
NEAREST = 2.5


def fail(message):
    print(f"FAIL current density: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Technology LEF limits
# ------------------------------------------------------------------

def read_limits(lef_path):
    if not Path(lef_path).exists():
        fail(f"no technology LEF {lef_path}")
    limits = {}
    stack = []
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        match = re.match(r"LAYER\s+(\S+)$", line)
        if match:
            layer = match.group(1)
            continue
        if layer is None:
            continue
        match = re.match(r"TYPE\s+(\w+)\s*;", line)
        if match and match.group(1) in ("ROUTING", "CUT"):
            stack.append((layer, match.group(1)))
            continue
        if line.startswith("DCCURRENTDENSITY"):
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                fail(f"{layer}: only the single-value DCCURRENTDENSITY form is read ({line})")
            limits[layer] = float(match.group(1))
            continue
        if line == f"END {layer}":
            layer = None
    if not limits:
        fail(f"{lef_path} gives no DCCURRENTDENSITY")
    return limits, stack


# ------------------------------------------------------------------
# Supply shapes from the layout
# ------------------------------------------------------------------

class Shapes:
    def __init__(self, path):
        if not Path(path).exists():
            fail(f"no supply shapes file {path}")
        self.rects = []
        self.vias = []
        self.nets = set()
        self.index = defaultdict(list)
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    if fields[0] == "rect":
                        net, layer = fields[1], fields[2]
                        box = tuple(float(value) for value in fields[3:7])
                        self.add(self.rects, ("rect", net, layer), (layer, box))
                    elif fields[0] == "via":
                        net, cut, cuts = fields[1], fields[2], int(fields[3])
                        box = tuple(float(value) for value in fields[4:8])
                        self.add(self.vias, ("via", net, cut), (cut, box, cuts))
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    fail(f"{path} line {number}: cannot read {line.strip()!r}")
                self.nets.add(fields[1])
        if not self.rects:
            fail(f"{path} holds no supply rectangles")

    def add(self, table, key, item):
        number = len(table)
        table.append(item)
        box = item[1]
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.index[key + (column, row)].append(number)

    def near(self, key, x, y):
        return self.index.get(key + (int(x // BUCKET), int(y // BUCKET)), ())


def inside(box, x, y):
    return (box[0] - SLACK <= x <= box[2] + SLACK) and (box[1] - SLACK <= y <= box[3] + SLACK)


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def segment_width(shapes, net, layer, x0, y0, x1, y1):
    first, second = [], []
    for number in shapes.near(("rect", net, layer), x0, y0):
        if inside(shapes.rects[number][1], x0, y0):
            first.append(shapes.rects[number][1])
    for number in shapes.near(("rect", net, layer), x1, y1):
        if inside(shapes.rects[number][1], x1, y1):
            second.append(shapes.rects[number][1])

    # The widest rectangle that holds both nodes, taken at its narrow side
    both = [box for box in first if inside(box, x1, y1)]
    if both:
        return max(narrow_side(box) for box in both)

    # Pin shapes of a cell are several overlapping rectangles, and the
    # solver runs branches from one to the next. Such a branch gets the
    # narrowest of the two rectangles and their overlap.
    width = None
    for one in first:
        for other in second:
            overlap = (max(one[0], other[0]), max(one[1], other[1]),
                       min(one[2], other[2]), min(one[3], other[3]))
            if overlap[2] < overlap[0] - SLACK or overlap[3] < overlap[1] - SLACK:
                continue
            sides = [narrow_side(one), narrow_side(other),
                     max(overlap[2] - overlap[0], overlap[3] - overlap[1])]
            if width is None or min(sides) > width:
                width = min(sides)
    return width


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def find_via(shapes, net, cut, nodes):
    # A via array is split into several solver branches, and the solver
    # ties a via to the nearest node of each layer, which can lie on a
    # neighbouring pad. So the via nearest to both nodes is taken, and a
    # tie goes to the fewer cuts.
    best = None
    seen = set()
    for x, y in nodes:
        for column in (-1, 0, 1):
            for row in (-1, 0, 1):
                for number in shapes.near(("via", net, cut), x + column * BUCKET, y + row * BUCKET):
                    if number in seen:
                        continue
                    seen.add(number)
                    box, cuts = shapes.vias[number][1], shapes.vias[number][2]
                    gaps = sorted(distance(box, *node) for node in nodes)
                    rank = (gaps[0] > SLACK, gaps[1] > SLACK, gaps[0] + gaps[1], cuts)
                    if best is None or rank < best[0]:
                        best = (rank, number, gaps)
    if best is None or best[2][0] > NEAREST:
        return None, None
    return best[1], best[2]


# ------------------------------------------------------------------
# Current files
# ------------------------------------------------------------------

def find_column(header, *words):
    for index, name in enumerate(header):
        label = name.strip().lower()
        if any(word in label for word in words):
            return index
    return None


def number_in(text, csv_path, number, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{csv_path} row {number}: {what} {text!r} is no number")


def read_solver_file(csv_path, rows, shapes, stack, options, judge):
    if shapes is None:
        fail(f"{csv_path} is a solver current file, and no --shapes file was given")

    tokens = set(re.split(r"[._]", Path(csv_path).name))
    nets = sorted(shapes.nets & tokens)
    if len(nets) != 1:
        fail(f"{csv_path}: the file name names no single net of the shapes file "
             f"({', '.join(sorted(shapes.nets))})")
    net = nets[0]

    levels = {name: level for level, (name, kind) in enumerate(stack)}
    via_current = defaultdict(float)
    via_row = {}
    lost = defaultdict(list)
    apart = []

    for number, row in enumerate(rows, start=2):
        if not row or all(not cell.strip() for cell in row):
            continue
        if len(row) != 7:
            fail(f"{csv_path} row {number}: {len(row)} fields in place of 7")
        layer0, layer1 = row[0].strip(), row[3].strip()
        x0 = number_in(row[1], csv_path, number, "coordinate")
        y0 = number_in(row[2], csv_path, number, "coordinate")
        x1 = number_in(row[4], csv_path, number, "coordinate")
        y1 = number_in(row[5], csv_path, number, "coordinate")
        current_ma = abs(number_in(row[6], csv_path, number, "current")) * 1e3 * options.scale
        for layer in (layer0, layer1):
            if layer not in levels:
                fail(f"{csv_path} row {number}: layer {layer} is no routing layer of the LEF")

        # Grid segment
        if layer0 == layer1:
            width = segment_width(shapes, net, layer0, x0, y0, x1, y1)
            if width is None:
                lost[f"{layer0} segment in no {net} rectangle"].append(number)
                continue
            if width <= 0:
                fail(f"{csv_path} row {number}: {layer0} rectangle of width {width}")
            judge(layer0, current_ma / width, "mA/um", csv_path, number)
            continue

        # Via, judged on every cut layer it crosses
        low, high = sorted((levels[layer0], levels[layer1]))
        for level in range(low + 1, high):
            cut, kind = stack[level]
            if kind != "CUT":
                continue
            found, gaps = find_via(shapes, net, cut, ((x0, y0), (x1, y1)))
            if found is None:
                lost[f"{cut} at no {net} via"].append(number)
                continue
            if gaps[0] > SLACK:
                apart.append((gaps[0], number))
            via_current[found] += current_ma
            via_row.setdefault(found, number)

    if apart:
        print(f"{Path(csv_path).name}: {len(apart)} via rows with no node on the via, "
              f"farthest {max(apart)[0]:.3f} um at row {max(apart)[1]}")

    # The branches of one array share its cuts
    for found, current_ma in via_current.items():
        cut, box, cuts = shapes.vias[found]
        if cuts <= 0:
            fail(f"{csv_path} row {via_row[found]}: {cut} via at {box[0]:.3f} {box[1]:.3f} has no cuts")
        judge(cut, current_ma / cuts, "mA a cut", csv_path, via_row[found])

    return lost


def read_table_file(csv_path, header, rows, limits, stack, options, judge):
    kinds = dict(stack)
    columns = {
        "layer":   find_column(header, "layer"),
        "current": find_column(header, "current"),
        "width":   find_column(header, "width"),
        "cuts":    find_column(header, "cut"),
        "kind":    find_column(header, "kind", "type"),
    }
    for needed in ["layer", "current"]:
        if columns[needed] is None:
            fail(f"{csv_path} has no {needed} column (header: {', '.join(header)})")
    label = header[columns["current"]].lower()
    to_ma = 1.0 if re.search(r"\bma\b|_ma\b|\(ma\)", label) else 1e3
    lost = defaultdict(list)

    for number, row in enumerate(rows, start=2):
        if not row or all(not cell.strip() for cell in row):
            continue
        if columns["kind"] is not None and row[columns["kind"]].strip().lower() in ("pin", "pins"):
            lost["pin rows, which are no part of the grid"].append(number)
            continue
        layer = row[columns["layer"]].strip()
        if layer not in limits:
            fail(f"{csv_path} row {number}: layer {layer} has no DC limit in the LEF")
        current_ma = abs(number_in(row[columns["current"]], csv_path, number, "current")) * to_ma * options.scale

        if kinds.get(layer) == "CUT":
            cuts = 1.0
            if columns["cuts"] is not None and row[columns["cuts"]].strip():
                cuts = number_in(row[columns["cuts"]], csv_path, number, "cuts")
            if cuts <= 0:
                fail(f"{csv_path} row {number}: {cuts} cuts")
            judge(layer, current_ma / cuts, "mA a cut", csv_path, number)
        else:
            if columns["width"] is None or not row[columns["width"]].strip():
                fail(f"{csv_path} row {number}: {layer} segment without width")
            width = number_in(row[columns["width"]], csv_path, number, "width")
            if width <= 0:
                fail(f"{csv_path} row {number}: width {width}")
            judge(layer, current_ma / width, "mA/um", csv_path, number)

    return lost


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    limits, stack = read_limits(options.lef)
    shapes = Shapes(options.shapes) if options.shapes else None

    # Worst figure of each layer: (ratio, value, unit, file, row number)
    worst = {}
    counts = defaultdict(int)

    def judge(layer, value, unit, csv_path, number):
        if layer not in limits:
            fail(f"{csv_path} row {number}: layer {layer} has no DC limit in the LEF")
        ratio = value / (options.share * limits[layer])
        counts[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, value, unit, Path(csv_path).name, number)

    # Files
    lost = {}
    for csv_path in options.files:
        if not Path(csv_path).exists():
            fail(f"no current file {csv_path}")
        with open(csv_path, newline="") as source:
            reader = csv.reader(source)
            header = next(reader, None)
            if header is None:
                fail(f"{csv_path} holds no rows")
            if [name.strip() for name in header] == SOLVER_HEADER:
                missed = read_solver_file(csv_path, reader, shapes, stack, options, judge)
            else:
                missed = read_table_file(csv_path, header, list(reader), limits, stack, options, judge)
        for reason, numbers in missed.items():
            lost[(Path(csv_path).name, reason)] = numbers

    if not worst:
        fail("no segment or via in the current files")

    # Report
    print(f"{'layer':10s} {'items':>8s} {'worst':>10s} {'limit':>8s}  {'unit':9s} {'use':>6s}  place")
    for layer in sorted(worst, key=lambda name: -worst[name][0]):
        ratio, value, unit, name, number = worst[layer]
        limit = options.share * limits[layer]
        print(f"{layer:10s} {counts[layer]:8d} {value:10.4f} {limit:8.3f}  {unit:9s} {ratio:6.1%}  {name} row {number}")

    # Rows that cannot be judged fail the check, except the hand-made
    # files' pin rows
    unmatched = 0
    for (name, reason), numbers in sorted(lost.items()):
        shown = ", ".join(str(number) for number in numbers[:5])
        more = " ..." if len(numbers) > 5 else ""
        print(f"{name}: {len(numbers)} rows left out, {reason} (rows {shown}{more})")
        if not reason.startswith("pin rows"):
            unmatched += len(numbers)
    if unmatched:
        fail(f"{unmatched} rows match no supply shape of the layout")

    layer = max(worst, key=lambda name: worst[name][0])
    ratio, value, unit, name, number = worst[layer]
    figure = (f"worst {layer} {value:.4f} {unit} at {options.scale:g} times load, "
              f"{ratio:.1%} of {options.share:.0%} of the LEF limit")
    if ratio > 1.0:
        print(f"FAIL current density: {figure}")
        sys.exit(1)
    print(f"PASS current density: {figure}")


main()
