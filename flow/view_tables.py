#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_tables.py
# Figure tables of the integration notes
# ------------------------------------------------------------------

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

from check_lef import edge_of, read_lef

CORNERS = [
    ("slow", "slow_1p08V_125C", "slow (1.08 V, 125 C)"),
    ("typ",  "typ_1p20V_25C",   "typical (1.20 V, 25 C)"),
    ("fast", "fast_1p32V_m40C", "fast (1.32 V, -40 C)"),
]
MODES = ["func", "shift", "mbist"]
EDGES = ["west", "east", "south", "north"]

SUPPLY_VOLTS = 1.2
LOAD_SCALE   = 1.25

# Interfaces in the order of the specification, with their ports
INTERFACES = [
    ("cell stream",         r"in_data\[\d+\]|in_valid|in_ready"),
    ("offset port",         r"out_data\[\d+\]|out_valid|out_ready"),
    ("ring",                r"ring_(in|out|shift|capture|update)"),
    ("scan chains 0 to 6",  r"scan_(in|out)\[[0-6]\]"),
    ("scan chain 7",        r"scan_(in|out)\[7\]"),
    ("``scan_en``",         r"scan_en"),
    ("``test_mode``",       r"test_mode"),
    ("``rst_n``",           r"rst_n"),
    ("``ring_rst_n``",      r"ring_rst_n"),
]


def fail(message):
    print(f"FAIL view tables: {message}")
    sys.exit(1)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(headers, rows):
    """RST simple table with columns aligned to the widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def write(out, name, description, text):
    banner = "\n".join([
        ".. " + "-" * 66,
        f".. {name}",
        f".. {description}",
        ".. " + "-" * 66,
    ])
    sentences, rows = text.strip().split("\n\n", 1)
    (out / name).write_text(banner + "\n\n" + textwrap.fill(sentences, 76) + "\n\n" + rows + "\n")
    print(f"wrote {out / name}")


def need(path):
    if not path.exists():
        fail(f"no {path}")
    return path


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def pin_table(lef, run):
    rows = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, lef["size"])
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        rows.append((EDGES.index(edge) if edge in EDGES else 9, natural(name),
                     [f"``{name}``", pin["direction"].lower(), edge, layer, f"{x:.2f}", f"{y:.2f}"]))
    rows.sort(key=lambda row: (row[0], row[1]))
    width, height = lef["size"]
    text = (f"The {len(rows)} signal pins of the abstract LEF of run {run} are listed in the table below, "
            f"by edge and name. The block measures {width:.2f} x {height:.2f} um, and a position is the "
            f"centre of the pin shape from the lower left corner of the block. The table is generated "
            f"from the LEF by ``flow/view_tables.py``.\n\n")
    return text + table(["pin", "dir", "edge", "layer", "x (um)", "y (um)"], [row[2] for row in rows])


# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

def sdc_commands(path):
    text = need(path).read_text().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines() if line and not line.startswith("#")]


def ports_of(command):
    found = re.findall(r"\[get_ports \{([^}]*)\}\]", command)
    return [name for group in found for name in group.split()]


def budgets(views, run):
    found = {}
    references = {}
    held = {}
    minimum = set()
    for mode in MODES:
        for command in sdc_commands(views / f"srp_{mode}.sdc"):
            words = command.split()
            if words[0] in ("set_input_delay", "set_output_delay"):
                clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", command).group(1)
                reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
                if reference:
                    references.setdefault(clock, set()).add(reference.group(1))
                kind = "in" if words[0] == "set_input_delay" else "out"
                value = float(words[1])
                if "-min" in words:
                    minimum.add(value)
                    continue
                for port in ports_of(command):
                    found.setdefault((mode, port), set()).add((kind, value, clock))
            elif words[0] == "set_max_delay" and "-from" in words and "get_ports" in command:
                for port in ports_of(command):
                    found.setdefault((mode, port), set()).add(("bound", float(words[-1]), ""))
            elif words[0] == "set_case_analysis" and "get_ports" in command:
                for port in ports_of(command):
                    held[(mode, port)] = words[1]

    rows = []
    all_ports = {port for mode, port in found} | {port for mode, port in held}
    for label, pattern in INTERFACES:
        ports = [port for port in all_ports if re.fullmatch(pattern, port)]
        if not ports:
            fail(f"no port of {label} in the SDC")
        cells = []
        for mode in MODES:
            values = set()
            for port in ports:
                values |= found.get((mode, port), set())
            parts = []
            for kind in ("in", "out", "bound"):
                numbers = sorted({value for entry_kind, value, clock in values if entry_kind == kind})
                clocks = sorted({clock for entry_kind, value, clock in values if entry_kind == kind and clock})
                if numbers:
                    shown = " / ".join(f"{value:g}" for value in numbers)
                    on = f" ({', '.join(clocks)})" if kind != "bound" and label.startswith("``") else ""
                    parts.append(f"{kind} {shown}{on}")
            states = {held[(mode, port)] for port in ports if (mode, port) in held}
            if states:
                parts = [f"held {'/'.join(sorted(states))}"]
            cells.append(", ".join(parts) if parts else ".")
        rows.append([label] + cells)

    if minimum != {0.0}:
        fail(f"minimum port delays {sorted(minimum)}, expected 0 only")
    if set(references) != {"clk", "ring_clk"} or any(len(pins) != 1 for pins in references.values()):
        fail(f"expected one reference pin for each clock: {references}")
    clk_reference = next(iter(references["clk"]))
    ring_reference = next(iter(references["ring_clk"]))
    text = (f"The maximum port delays of each mode in ns, read from the hand-off SDC of run {run}, are given in the "
            f"table below. Every minimum delay is 0. An input budget (in) is the time that the driver outside "
            f"may take after the reference, an output budget (out) the time that the receiver needs before the "
            f"next edge, and a bound is a maximum delay from the pin without clock latency. The budgets of "
            f"``clk`` count from ``{clk_reference}`` and those of ``ring_clk`` from ``{ring_reference}``, "
            f"the clock pins nearest the mean clock arrival at the slow corner.\n\n")
    return text + table(["interface", "``func``", "``shift``", "``mbist``"], rows)


# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

def clock_table(checks, views, run):
    rows = []
    for corner, full, label in CORNERS:
        log = need(checks / "clock" / f"{corner}.log").read_text()
        match = re.search(r"^(PASS|FAIL) clock tree \w+: clk insertion ([\d.]+) ns skew ([\d.]+) ns, "
                          r"ring_clk insertion ([\d.]+) ns skew ([\d.]+) ns", log, re.MULTILINE)
        if not match:
            fail(f"no clock tree figures in {checks / 'clock' / f'{corner}.log'}")
        library = need(views / f"srp_{corner}.lib").read_text()
        clock_pin = re.search(r'pin\("clk"\) \{(.*?)\n    \}', library, re.DOTALL)
        if not clock_pin:
            fail(f"no clk pin in srp_{corner}.lib")
        model = {}
        for kind, body in re.findall(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", clock_pin.group(1), re.DOTALL):
            model[kind] = [float(value) for value in re.findall(r'values\("([-\d.]+)"\)', body)]
        if set(model) != {"min", "max"}:
            fail(f"no clock tree path of clk in srp_{corner}.lib")
        rows.append([label, match.group(2), match.group(3), f"{min(model['min']):.3f} to {max(model['max']):.3f}",
                     match.group(4), match.group(5)])
    text = (f"The clock insertion delay and skew of run {run}, measured on the routed database over every flop and "
            f"macro clock pin with sign-off's parasitics, the 5% late derate and the port's driving cell, are given "
            f"in the table below. The timing model column gives the clock tree path of ``clk`` in the Liberty "
            f"view (earliest to latest, rise and fall), which is what the top level balances against.\n\n")
    return text + table(["corner", "clk insertion (ns)", "clk skew (ns)", "clk in the timing model (ns)",
                         "ring_clk insertion (ns)", "ring_clk skew (ns)"], rows)


# ------------------------------------------------------------------
# Supply taps and drop
# ------------------------------------------------------------------

def tap_currents(path, boxes):
    """Current into each tap: the sum over segments with one end in its box."""
    sums = [0.0] * len(boxes)
    hits = [0] * len(boxes)
    with need(path).open() as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            for index, (left, bottom, right, top) in enumerate(boxes):
                first = left <= x0 <= right and bottom <= y0 <= top
                second = left <= x1 <= right and bottom <= y1 <= top
                if first != second:
                    sums[index] += abs(current)
                    hits[index] += 1
    for index, count in enumerate(hits):
        if count == 0:
            fail(f"no solver segment leaves tap {index + 1} in {path}")
    return sums


def supply_tables(lef, signoff, run):
    tap_rows = []
    drop_rows = []
    lengths = set()
    for rail in ("VDD", "VSS"):
        shapes = sorted(lef["pins"][rail]["shapes"], key=lambda shape: shape[1][0])
        boxes = [box for layer, box in shapes]
        lengths |= {round(box[3] - box[1], 2) for box in boxes}
        currents = tap_currents(signoff / "ir" / f"{rail}.current.csv", boxes)
        for index, ((layer, box), current) in enumerate(zip(shapes, currents), 1):
            tap_rows.append([rail, str(index), edge_of(box, lef["size"]), layer,
                             f"{box[0]:.2f} to {box[2]:.2f}", f"{current * 1e3:.1f}", f"{current * LOAD_SCALE * 1e3:.1f}"])
        total = sum(currents)
        tap_rows.append([rail, "all", ".", ".", ".", f"{total * 1e3:.1f}", f"{total * LOAD_SCALE * 1e3:.1f}"])

        with need(signoff / "ir" / f"{rail}.voltage.csv").open() as file:
            volts = [float(row["Voltage"]) for row in csv.DictReader(file)]
        worst = SUPPLY_VOLTS - min(volts) if rail == "VDD" else max(volts)
        share = 100 * worst / SUPPLY_VOLTS
        drop_rows.append([rail, f"{worst * 1e3:.1f}", f"{share:.2f}", f"{share * LOAD_SCALE:.2f}"])

    if len(lengths) != 1:
        fail(f"supply taps of different lengths {sorted(lengths)}")
    taps = (f"The supply taps of run {run} are listed in the table below. Every tap is a {lengths.pop():g} um "
            f"long TopMetal1 shape at the edge, and x gives its extent. The currents come from sign-off's static solve of run "
            f"{run} at full load (typical corner, 1.2 V), with the five taps of a rail as its sources, and the "
            f"last column scales them to 1.25 times full load.\n\n")
    taps += table(["rail", "tap", "edge", "layer", "x (um)", "full load (mA)", "1.25 x load (mA)"], tap_rows)
    drop = (f"The worst static drop of run {run} is given in the table below, at full load from sign-off's "
            f"solve and at 1.25 times full load scaled from it.\n\n")
    drop += table(["rail", "worst drop (mV)", "full load (%)", "1.25 x load (%)"], drop_rows)
    return taps, drop


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def scan_table(checks, run):
    rows = []
    total = 0
    for line in need(checks / "scan" / "chains.txt").read_text().split("\n"):
        if not line.strip():
            continue
        chain, length, inverted = (int(value) for value in line.split())
        rows.append([str(chain), "``ring_clk``" if chain == 7 else "``clk``", f"``scan_in[{chain}]``",
                     f"``scan_out[{chain}]``", f"{length:,}", "yes" if inverted else "no"])
        total += length
    if len(rows) != 8:
        fail(f"{len(rows)} chains in {checks / 'scan' / 'chains.txt'}, expected 8")
    text = (f"The scan chains of the routed netlist of run {run} are listed in the table below. They hold "
            f"{total:,} flops in all.\n\n")
    return text + table(["chain", "clock", "input", "output", "flops", "inverted"], rows)


# ------------------------------------------------------------------
# Spare groups of the routed database
# ------------------------------------------------------------------

def spare_table(floorplan_log, run):
    text = need(floorplan_log).read_text(errors="replace")
    groups = [(int(group), float(x), float(y))
              for group, x, y in re.findall(r"^spare group (\d+) at ([0-9.]+) ([0-9.]+)$", text, re.M)]
    if not groups or "PASS spare groups" not in text:
        fail(f"no passing spare groups in {floorplan_log}")
    rows = [[f"``spare_{group}_*``", f"{x:,.2f}", f"{y:,.2f}"] for group, x, y in sorted(groups)]
    text = (f"The {len(groups)} spare groups of the routed database of run {run} are listed in the table "
            f"below, each by the lower-left corner of its first cell, in um from the die origin.\n\n")
    return text + table(["group", "x (um)", "y (um)"], rows)


# ------------------------------------------------------------------
# Reset and BIST figures of the benches
# ------------------------------------------------------------------

def bench_figures(folder):
    logs = sorted(folder.glob("run.*.log"))
    if not logs:
        fail(f"no bench logs in {folder}")
    ready, bist, status = [], [], set()
    for log in logs:
        text = log.read_text(errors="replace")
        ready += [int(value) for value in re.findall(r"ready (\d+) cycles after reset release", text)]
        bist += [int(value) for value in re.findall(r"idle BIST done, in_ready rose (\d+) cycles after the request", text)]
        status |= set(re.findall(r"status (0x[0-9a-f]{8}) \(after the idle BIST\)", text))
    if not ready or not bist or len(status) != 1:
        fail(f"no reset or BIST figure in {folder}")
    return max(ready), max(bist), status.pop(), len(logs)


def bench_table(signoff, run):
    rtl = bench_figures(signoff / "bench")
    netlist = bench_figures(signoff / "gatesim" / "final")
    rows = [
        ["``in_ready`` after ``rst_n`` release (cycles, worst)", f"{rtl[0]:,}", f"{netlist[0]:,}", "520"],
        ["idle BIST, request to ``in_ready`` (cycles, worst)", f"{rtl[1]:,}", f"{netlist[1]:,}", "."],
        ["status word after the idle BIST", f"``{rtl[2]}``", f"``{netlist[2]}``", "."],
    ]
    text = (f"The reset and BIST figures of sign-off's benches in run {run} are given in the table below, "
            f"the worst over {rtl[3]} runs on the RTL and {netlist[3]} on the final netlist, in cycles of "
            f"``clk`` at 8.333 ns.\n\n")
    return text + table(["figure", "RTL", "final netlist", "bound"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    lef = read_lef(need(options.views / "srp.lef"))
    pins = pin_table(lef, options.run)
    port_budgets = budgets(options.views, options.run)
    clocks = clock_table(options.checks, options.views, options.run)
    taps, drop = supply_tables(lef, options.signoff, options.run)
    chains = scan_table(options.checks, options.run)
    benches = bench_table(options.signoff, options.run)
    spares = spare_table(options.floorplan, options.run)

    options.out.mkdir(parents=True, exist_ok=True)
    write(options.out, "pins.inc", "Signal pins of the abstract, generated", pins)
    write(options.out, "budgets.inc", "Port budgets of each mode, generated", port_budgets)
    write(options.out, "clock.inc", "Clock insertion and skew, generated", clocks)
    write(options.out, "taps.inc", "Supply taps and their current, generated", taps)
    write(options.out, "drop.inc", "Static drop of each rail, generated", drop)
    write(options.out, "scan.inc", "Scan chains, generated", chains)
    write(options.out, "bench.inc", "Reset and BIST figures of the benches, generated", benches)
    write(options.out, "spares.inc", "Spare groups, generated", spares)


if __name__ == "__main__":
    main()
