#!/usr/bin/env python3
"""Splice the wiring of re-routed nets into a patched DEF.

held_route.tcl routes the changed nets of an ECO patch in a
session in which every other net is special. This script takes the
patched DEF (all other nets with the wires they had), and from the
routed DEF the vias, the components (diodes added by antenna repair)
and the changed nets. It fails if the routed DEF moved or changed a
component of the patched one, lost a via definition, or routed any net
that is not on the list of changed nets.
"""

import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS")


def fail(message):
    print(f"def_splice: {message}", file=sys.stderr)
    sys.exit(1)


def read_sections(path):
    """Return the file's lines and, for each section, its span and entries."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^(\w+) (\d+) ;\s*$", lines[index])
        if match and match.group(1) in SECTIONS:
            name, count = match.group(1), int(match.group(2))
            end = index + 1
            while end < len(lines) and not re.match(rf"^END {name}\s*$", lines[end]):
                end += 1
            if end == len(lines):
                fail(f"{path}: no END {name}")
            entries = []
            current = None
            for line in lines[index + 1:end]:
                if re.match(r"^\s*- ", line):
                    if current is not None:
                        fail(f"{path}: {name} entry {current[0]} has no closing ';'")
                    current = (line.split()[1], [line])
                elif current is None:
                    if line.strip():
                        fail(f"{path}: {name}: line outside an entry: {line[:80]}")
                    continue
                else:
                    current[1].append(line)
                if current is not None and current[1][-1].rstrip().endswith(";"):
                    entries.append((current[0], "\n".join(current[1])))
                    current = None
            if current is not None:
                fail(f"{path}: {name} entry {current[0]} has no closing ';'")
            if len(entries) != count:
                fail(f"{path}: {name} says {count} entries, holds {len(entries)}")
            sections[name] = (index, end, entries)
            index = end
        index += 1
    for name in ("VIAS", "COMPONENTS", "NETS"):
        if name not in sections:
            fail(f"{path}: no {name} section")
    return lines, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patch, before routing")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--added-out", required=True, help="names of components the routing added")
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}

    base_lines, base = read_sections(args.patched)
    _, routed = read_sections(args.routed)

    # Vias: the routed DEF read the patched one, so it holds every via
    # definition of it, and any that the new wires need
    base_vias = dict(base["VIAS"][2])
    routed_vias = dict(routed["VIAS"][2])
    for name, text in base_vias.items():
        if routed_vias.get(name) != text:
            fail(f"via {name} is missing or differs in the routed DEF")

    # Components: the same, in the same places, plus the new diodes
    base_components = dict(base["COMPONENTS"][2])
    routed_components = dict(routed["COMPONENTS"][2])
    for name, text in base_components.items():
        if name not in routed_components:
            fail(f"component {name} is missing in the routed DEF")
        if routed_components[name] != text:
            fail(f"component {name} differs in the routed DEF:\n{text}\n{routed_components[name]}")
    added = [name for name, _ in routed["COMPONENTS"][2] if name not in base_components]

    # Nets: the changed ones from the routed DEF, every other one as the
    # patched DEF has it. The routed DEF holds the others as special nets.
    routed_nets = dict(routed["NETS"][2])
    unexpected = sorted(set(routed_nets) - changed)
    if unexpected:
        fail(f"{len(unexpected)} nets routed that are not changed, first {unexpected[:5]}")
    missing = sorted(changed - set(routed_nets))
    if missing:
        fail(f"{len(missing)} changed nets not in the routed DEF, first {missing[:5]}")
    base_net_names = {name for name, _ in base["NETS"][2]}
    unknown = sorted(changed - base_net_names)
    if unknown:
        fail(f"{len(unknown)} changed nets not in the patched DEF, first {unknown[:5]}")
    nets = []
    spliced = 0
    for name, text in base["NETS"][2]:
        if name in changed:
            nets.append(routed_nets[name])
            spliced += 1
        else:
            nets.append(text)

    replacements = {
        "VIAS": [text for _, text in routed["VIAS"][2]],
        "COMPONENTS": [text for _, text in routed["COMPONENTS"][2]],
        "NETS": nets,
    }
    out = []
    index = 0
    starts = {base[name][0]: name for name in replacements}
    while index < len(base_lines):
        if index in starts:
            name = starts[index]
            start, end, _ = base[name]
            out.append(f"{name} {len(replacements[name])} ;")
            out.extend(replacements[name])
            out.append(base_lines[end])
            index = end + 1
            continue
        out.append(base_lines[index])
        index += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.added_out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in added))
    print(f"def_splice: {spliced} nets spliced, {len(base['NETS'][2]) - spliced} kept, "
          f"{len(routed['VIAS'][2]) - len(base_vias)} vias and {len(added)} components added")


if __name__ == "__main__":
    main()
