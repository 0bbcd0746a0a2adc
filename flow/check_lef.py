#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_lef.py
# Pin edges, layers and obstructions of the abstract
# ------------------------------------------------------------------

import re
import sys

# Signal pins by interface: name pattern, edge and layer
PIN_RULES = [
    (r"in_",                     "west",  "Metal3"),
    (r"(out_|ring_)",            "east",  "Metal3"),
    (r"(test_mode|scan_)",       "south", "Metal2"),
    (r"(clk|rst_n)$",            "south", "Metal2"),
]

SUPPLY_LAYER     = "TopMetal1"
TAPS_PER_RAIL    = 5
OBSTRUCTED       = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FORBIDDEN_LAYERS = ["TopMetal2", "TopVia2"]


def read_lef(path):
    """Size, pins and obstructions of the first macro."""
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obs:
                macro["obstructions"].append((layer, box))
    return macro


def edge_of(box, size):
    """Edge that a pin shape touches, or inside."""
    x0, y0, x1, y1 = box
    width, height = size
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def expected_place(name):
    for pattern, edge, layer in PIN_RULES:
        if re.match(pattern, name):
            return edge, layer
    return None


def check(macro):
    failures = []
    size = macro["size"]
    if size is None:
        return ["no SIZE in the macro"], 0

    signals = 0
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        place = expected_place(name)
        if place is None:
            failures.append(f"pin {name} belongs to no interface")
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, size)
            if (edge, layer) != place:
                failures.append(f"pin {name} on {edge} edge, {layer}; expected {place[0]} edge, {place[1]}")

    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(rail)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use} pin {rail}")
            continue
        edges = [edge_of(box, size) for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        north, south = edges.count("north"), edges.count("south")
        if len(pin["shapes"]) != TAPS_PER_RAIL or north + south != TAPS_PER_RAIL or abs(north - south) != 1:
            failures.append(f"{rail} has {len(pin['shapes'])} shapes, {north} north and {south} south on {SUPPLY_LAYER}")

    covered = {layer for layer, box in macro["obstructions"]
               if box[0] <= 0.0 and box[1] <= 0.0 and box[2] >= size[0] and box[3] >= size[1]}
    for layer in OBSTRUCTED:
        if layer not in covered:
            failures.append(f"no obstruction over the whole block on {layer}")

    shapes = macro["obstructions"] + [shape for pin in macro["pins"].values() for shape in pin["shapes"]]
    for layer in FORBIDDEN_LAYERS:
        count = sum(1 for shape in shapes if shape[0] == layer)
        if count:
            failures.append(f"{count} shapes on {layer}")
    return failures, signals


def main():
    path = sys.argv[1]
    macro = read_lef(path)
    failures, signals = check(macro)
    for failure in failures:
        print(f"FAIL lef: {failure}")
    if failures:
        print(f"FAIL lef: {path}, {len(failures)} problems")
        sys.exit(1)
    width, height = macro["size"]
    print(f"PASS lef: {signals} signal pins on their edges, {TAPS_PER_RAIL} taps per rail on {SUPPLY_LAYER}, "
          f"obstructions on {' '.join(OBSTRUCTED)}, nothing on {' '.join(FORBIDDEN_LAYERS)}, "
          f"{width:.2f} x {height:.2f} um")


if __name__ == "__main__":
    main()
