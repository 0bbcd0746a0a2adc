#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_views_check.py
# Sections, messages and slack of the read-back logs
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

SECTIONS = {
    "abstract": ["pins", "paths", "end"],
    "sta":      ["parasitics", "constraints", "setup", "hold", "violators", "unconstrained", "end"],
}

# Any warning fails, check_setup's count of unconstrained endpoints too
MESSAGE = re.compile(r"^(Error|Warning|\[ERROR|\[WARNING|FAIL)")


def sections_of(text):
    return [line.split()[2] for line in text.splitlines() if line.startswith("==== section ")]


def number(pattern, text):
    found = re.search(pattern, text, re.MULTILINE)
    return found.group(1) if found else "."


def violators(text):
    """Violating pins under each heading of report_check_types."""
    counts = {}
    heading = None
    inside = False
    for line in text.splitlines():
        if line.startswith("==== section "):
            inside = line.split()[2] == "violators"
        elif inside and re.match(r"^(max|min) [a-z ]+$", line):
            heading = line
        elif inside and heading and "VIOLATED" in line:
            counts[heading] = counts.get(heading, 0) + 1
    return counts


def main():
    failures = []
    rows = []
    for path in map(Path, sys.argv[1:]):
        if not path.exists():
            failures.append(f"{path}: missing")
            continue
        text = path.read_text()
        kind = "abstract" if path.name.startswith("abstract_") else "sta"
        found = sections_of(text)
        for section in SECTIONS[kind]:
            if section not in found:
                failures.append(f"{path}: no section {section}")
        for line in text.splitlines():
            if MESSAGE.match(line):
                failures.append(f"{path}: {line.strip()}")
        if kind == "abstract":
            pins = number(r"^pins: (.*)$", text)
            if not re.search(r", 0 without a match$", pins):
                failures.append(f"{path}: pins {pins}")
            rows.append(f"{path.stem:<24} {pins}")
        else:
            setup = number(r"^worst slack max (\S+)", text)
            setup_total = number(r"^tns max (\S+)", text)
            hold = number(r"^worst slack min (\S+)", text)
            hold_total = number(r"^tns min (\S+)", text)
            unannotated = number(r"^Found (\d+) unannotated drivers", text)
            listed = violators(text)
            counts = [listed.get(check, 0) for check in ("max slew", "max capacitance", "max fanout")]
            rows.append(f"{path.stem:<24} setup {setup:>8} tns {setup_total:>8}  hold {hold:>8} tns {hold_total:>8}  "
                        f"slew {counts[0]:>3} cap {counts[1]:>3} fanout {counts[2]:>3}  unannotated drivers {unannotated}")

    for row in rows:
        print(row)
    for failure in failures:
        print(f"FAIL read-views: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS read-views: {len(rows)} logs with every section and no message")


if __name__ == "__main__":
    main()
