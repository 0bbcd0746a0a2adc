#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py
# Window power by unit and by cell group
# ------------------------------------------------------------------

import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

# Units by instance prefix, in the order of the data flow
UNITS = [
    ("ingest",  r"u_ingest\."),
    ("lanes",   r"g_lane\["),
    ("merge",   r"u_merge\."),
    ("control", r"u_control\.|u_gate_|u_reset_clk\."),
    ("stores",  r"g_store\["),
    ("array",   r"u_search\.u_array\."),
    ("search",  r"u_search\."),
    ("output",  r"u_output\."),
    ("ring",    r"u_ring\."),
    ("BIST",    r"u_mbist\."),
]


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_netlist(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        name = match.group(2).lstrip("\\")
        pins[name] = {pin: net.strip().lstrip("\\").strip()
                      for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    if not pins:
        fail(f"no cells read from {path}")
    return pins


def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def group_of(name, master):
    if master.startswith("RM_"):
        return "macro"
    if "slgcp" in master or "lgcp" in master:
        return "clock gate"
    if re.match(r"(clkbuf|delaybuf|clkfanout|clkload)", name):
        return "clock tree"
    if re.search(r"dfrbp|dllr|dlhq", master):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if re.match(r"(place|wire|rebuffer|split|gate_clone)\d", name):
        return "repair buffer"
    if re.match(r"(input|output)\d", name):
        return "port buffer"
    if re.match(r"(FILLER|TAP|ANTENNA)", name):
        return "physical"
    return "logic"


def main():
    if len(sys.argv) < 3:
        fail("usage: power_breakdown.py NETLIST WINDOW.tsv ...")
    pins = read_netlist(sys.argv[1])

    loads = collections.defaultdict(list)
    for inst, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(inst)

    # Cells that the tools added take the unit of most of their loads
    units = {}

    def unit_of(inst, depth=0):
        if inst in units:
            return units[inst]
        unit = unit_of_name(inst)
        if unit is None and depth < 40:
            votes = collections.Counter()
            for pin, net in pins.get(inst, {}).items():
                if pin in OUTPUT_PINS:
                    for load in loads.get(net, []):
                        votes[unit_of(load, depth + 1)] += 1
            votes.pop("shared", None)
            unit = votes.most_common(1)[0][0] if votes else "shared"
        units[inst] = unit or "shared"
        return units[inst]

    for window in sys.argv[2:]:
        path = Path(window)
        if not path.exists():
            fail(f"no instance power {path}")
        by_unit = collections.Counter()
        by_group = collections.Counter()
        by_both = collections.Counter()
        count = collections.Counter()
        total = 0.0
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line!r}")
            name, master, power = fields[0], fields[1], float(fields[5]) * 1e3
            group = group_of(name, master)
            if group in ("macro", "physical"):
                continue
            unit = unit_of(name)
            by_unit[unit] += power
            by_group[group] += power
            by_both[(unit, group)] += power
            count[(unit, group)] += 1
            total += power
        print(f"{path.stem}: standard cells {total:.2f} mW")
        print(f"  {'unit':10s} {'mW':>7s}   " + "  ".join(f"{g:>13s}" for g in sorted(by_group)) + "   (mW and cells per group)")
        for unit, power in by_unit.most_common():
            row = "  ".join(f"{by_both[(unit, g)]:7.2f} {count[(unit, g)]:5d}" for g in sorted(by_group))
            print(f"  {unit:10s} {power:7.2f}   {row}")
        print(f"  {'all':10s} {total:7.2f}   " + "  ".join(f"{by_group[g]:7.2f} {sum(count[(u, g)] for u in by_unit):5d}" for g in sorted(by_group)))


if __name__ == "__main__":
    main()
