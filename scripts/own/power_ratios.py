#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_ratios.py
# Standard-cell power of each window against full load
# ------------------------------------------------------------------

import json
import sys
from pathlib import Path

# Window and its limit as a share of full load
LIMITS = {
    "ingest_only": 0.45,
    "search_only": 0.85,
    "idle":        0.15,
}

# Standard-cell power at full load, typical corner, in mW
FULL_LOAD_MAX_MW = 36.0

# Macros and pads are left out: the budgets are on standard cells
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]


def fail(message):
    print(f"FAIL power ratios: {message}")
    sys.exit(1)


def read_window(folder, name):
    path = Path(folder) / f"{name}.json"
    if not path.exists():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    for group in CELL_GROUPS + ["Macro", "Total"]:
        if group not in report or "total" not in report[group]:
            fail(f"{path} has no {group} total")
    cells_w = sum(report[group]["total"] for group in CELL_GROUPS)
    return cells_w * 1e3, report["Macro"]["total"] * 1e3


def main():
    if len(sys.argv) != 2:
        fail("usage: power_ratios.py FOLDER")
    folder = sys.argv[1]

    full_cells_mw, full_macro_mw = read_window(folder, "full_load")
    if full_cells_mw <= 0.0:
        fail(f"full load standard-cell power is {full_cells_mw} mW")

    print("Ratios are of standard-cell power; macro power is listed and left out.")
    print(f"{'window':12s} {'cells mW':>10s} {'macros mW':>10s} {'ratio':>7s} {'limit':>7s}")
    print(f"{'full_load':12s} {full_cells_mw:10.3f} {full_macro_mw:10.3f} {1.0:7.1%} {'':>7s}")

    failures = []
    summary = []
    for name, limit in LIMITS.items():
        cells_mw, macro_mw = read_window(folder, name)
        ratio = cells_mw / full_cells_mw
        print(f"{name:12s} {cells_mw:10.3f} {macro_mw:10.3f} {ratio:7.1%} {limit:7.0%}")
        summary.append(f"{name} {ratio:.1%}")
        if ratio > limit:
            failures.append(f"{name} {ratio:.1%} over {limit:.0%}")

    if full_cells_mw > FULL_LOAD_MAX_MW:
        failures.append(f"full load {full_cells_mw:.3f} mW over {FULL_LOAD_MAX_MW:.1f} mW")

    figures = f"standard cells {full_cells_mw:.3f} mW at full load (at most {FULL_LOAD_MAX_MW:.1f}), " + ", ".join(summary)
    if failures:
        print(f"FAIL power ratios: {'; '.join(failures)} ({figures})")
        sys.exit(1)
    print(f"PASS power ratios: {figures}")


main()
