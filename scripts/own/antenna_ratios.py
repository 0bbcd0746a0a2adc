# ------------------------------------------------------------------
# antenna_ratios.py
# Cumulative antenna ratio of every gate on every signal net, layer
# by layer, with a driver counted only from the metal that joins it
# and with the SRAMs' own wire
# ------------------------------------------------------------------
#
# Run as: openroad -python -no_splash -exit antenna_ratios.py
# Inputs (environment):
#   ANT_DB      routed database, or a routed DEF (name ending .def)
#   ANT_LEFS    LEF files, the technology LEF first (space separated)
#   ANT_REPORT  table of every gate, worst first
#   ANT_SELECT  optional: a ratio; the nets with a gate at or above
#               it are written to ANT_NETS, and nothing is judged
#   ANT_NETS    file for the selected nets
#
# check_antennas sees of an SRAM only the gate area of its LEF, not
# the metal inside it, and on release 1.3's layout it passed nets that
# the kit's deck, run with the driver rule below, finds over the
# limit. The kit's rule counts every metal joined to a gate, the
# macro's own included, and a driver protects a gate only from the
# metal level at which it is joined. This script models that rule on
# the routed wires:
#
# - For each metal level L, the wires on Metal1 to L and the vias
#   whose upper layer is at most L are joined by overlap, with the
#   pins of the net's cells.
# - The part of level L of a gate is 0 when its part at level L holds
#   a diffusion: an output pin or a diode pin whose LEF diffusion
#   area exceeds 0.16 um2 (the kit's deck takes the same bound).
#   Otherwise it is the area of metal L in that part over the gate
#   area in that part.
# - A gate's ratio at L is the sum of its parts up to L. A macro input
#   adds its LEF ANTENNAMAXAREACAR, the ratio of the macro's own wire,
#   from its pin layer on.
#
# The limit of level L is the technology LEF's ANTENNACUMAREARATIO of
# that metal. The check fails when a gate's ratio reaches it, or when
# a file, a layer, a limit, a pin or a routed wire cannot be read.

import os
import re
import sys

import odb


def fail(message):
    print("FAIL antenna ratios: " + message)
    sys.stdout.flush()
    os._exit(1)


def environment(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail("environment variable %s is not set" % name)
    return value


# ------------------------------------------------------------------
# LEF antenna values
# ------------------------------------------------------------------

def read_lef_limits(path):
    """ANTENNACUMAREARATIO of each routing layer of the technology LEF."""
    limits = {}
    layer = None
    routing = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            # a layer's definition starts in the first column; the
            # property definitions and vias indent their LAYER lines
            if line.startswith("LAYER ") and len(words) > 1 and layer is None:
                layer = words[1]
                routing = False
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer is not None and routing and words[0] == "ANTENNACUMAREARATIO":
                limits[layer] = float(words[1])
    return limits


def read_lef_pins(paths):
    """Gate area, diffusion area, the macro's cumulative ratio and the
    direction of each pin, keyed by (master, pin)."""
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no LEF file " + path)
        master = None
        pin = None
        pin_name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    pin = None
                elif words[0] == "PIN" and master is not None and len(words) > 1:
                    pin = {"gate": 0.0, "diff": 0.0, "car": 0.0, "dir": ""}
                    pin_name = words[1]
                    pins[(master, pin_name)] = pin
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == master:
                        master = None
                        pin = None
                elif pin is not None:
                    if words[0] == "DIRECTION":
                        pin["dir"] = words[1]
                    elif words[0] == "ANTENNAGATEAREA":
                        pin["gate"] += float(words[1])
                    elif words[0] == "ANTENNADIFFAREA":
                        pin["diff"] += float(words[1])
                    elif words[0] == "ANTENNAMAXAREACAR":
                        pin["car"] = max(pin["car"], float(words[1]))
    return pins


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def union_area(rects):
    """Area of the union of rectangles (x1, y1, x2, y2) in DBU^2."""
    if not rects:
        return 0
    xs = sorted(set([r[0] for r in rects] + [r[2] for r in rects]))
    area = 0
    for i in range(len(xs) - 1):
        x1 = xs[i]
        x2 = xs[i + 1]
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x1 and r[2] >= x2)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (x2 - x1)
    return area


class Parts:
    """Union-find over the objects of one net."""

    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, i):
        while self.parent[i] != i:
            self.parent[i] = self.parent[self.parent[i]]
            i = self.parent[i]
        return i

    def join(self, i, j):
        i = self.find(i)
        j = self.find(j)
        if i != j:
            self.parent[j] = i


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

db_path = environment("ANT_DB")
lef_paths = environment("ANT_LEFS").split()
report_path = environment("ANT_REPORT")
select = os.environ.get("ANT_SELECT", "")
select = float(select) if select else None
nets_path = environment("ANT_NETS") if select is not None else None

if not os.path.isfile(db_path):
    fail("no database " + db_path)
lef = read_lef_pins(lef_paths)
if not lef:
    fail("no pin read from " + " ".join(lef_paths))

db = odb.dbDatabase.create()
if db_path.endswith(".def"):
    # a routed DEF, read over the LEF files
    for path in lef_paths:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), db_path)
else:
    odb.read_db(db, db_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

# Metal levels, bottom up, and the two metals of each cut layer
metals = []
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        metals.append(layer.getName())
level = {name: index for index, name in enumerate(metals)}
if len(metals) < 2:
    fail("the database has %d routing layers" % len(metals))
limits = read_lef_limits(lef_paths[0])
for name in metals:
    if name not in limits:
        fail("no ANTENNACUMAREARATIO of %s in %s" % (name, lef_paths[0]))
limit = max(limits.values())


def pin_value(master, pin, key):
    entry = lef.get((master, pin))
    if entry is None:
        return None
    return entry[key]


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail("no macro in " + db_path)

# every signal net: a net between standard cells breaks the rule too
# where its driver is joined only above the metal that reaches a gate
nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    # a net with one pin (an unread input port) has no wire
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    nets[net.getName()] = net

rows = []
unread = []
no_wire = []
for name in sorted(nets):
    net = nets[name]
    wire = net.getWire()
    # objects: (levels, rects by level, kind, data)
    objects = []
    if wire is not None:
        itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    # the via's boxes, placed at the shape's origin
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    if via is None:
                        unread.append(name)
                        continue
                    bbox = via.getBBox()
                    dx = shape.xMin() - bbox.xMin()
                    dy = shape.yMin() - bbox.yMin()
                    boxes = {}
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is None or layer.getName() not in level:
                            continue
                        boxes.setdefault(level[layer.getName()], []).append(
                            (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
                    if len(boxes) != 2:
                        unread.append(name)
                        continue
                    objects.append({"top": max(boxes), "rects": boxes, "kind": "via"})
                else:
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() not in level:
                        unread.append(name)
                        continue
                    index = level[layer.getName()]
                    objects.append({"top": index,
                                    "rects": {index: [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]},
                                    "kind": "metal"})
    else:
        no_wire.append(name)

    gates = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        entry = lef.get((master, pin))
        if entry is None:
            unread.append("%s/%s (%s %s)" % (iterm.getInst().getName(), pin, master, pin))
            continue
        rects = {}
        # pin shapes, placed (layer and rectangle of each)
        for layer, rect in iterm.getGeometries():
            if layer is None or layer.getName() not in level:
                continue
            rects.setdefault(level[layer.getName()], []).append(
                (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        if not rects:
            unread.append("%s/%s has no pin shape" % (iterm.getInst().getName(), pin))
            continue
        kind = "pin"
        objects.append({"top": min(rects), "rects": rects, "kind": kind,
                        "gate": entry["gate"] if entry["dir"] == "INPUT" else 0.0,
                        "diff": entry["diff"],
                        "car": entry["car"] if iterm.getInst().getMaster().isBlock() else 0.0,
                        "macro": iterm.getInst().getMaster().isBlock(),
                        "name": "%s/%s" % (iterm.getInst().getName(), pin)})
        if entry["dir"] == "INPUT" and entry["gate"] > 0:
            gates.append(len(objects) - 1)

    if not gates:
        continue

    # ratio of each gate, level by level
    cumulative = {g: 0.0 for g in gates}
    first_over = {g: None for g in gates}
    parts_at = {g: [] for g in gates}
    for stage in range(len(metals)):
        present = [i for i, o in enumerate(objects) if o["top"] <= stage]
        parts = Parts(len(objects))
        # join objects that overlap on a level up to this stage
        by_level = {}
        for i in present:
            for lv, rects in objects[i]["rects"].items():
                if lv <= stage:
                    for r in rects:
                        by_level.setdefault(lv, []).append((r, i))
        for lv, entries in by_level.items():
            entries.sort(key=lambda e: e[0][0])
            for a in range(len(entries)):
                ra, ia = entries[a]
                for b in range(a + 1, len(entries)):
                    rb, ib = entries[b]
                    if rb[0] > ra[2]:
                        break
                    if touches(ra, rb):
                        parts.join(ia, ib)
        for g in gates:
            obj = objects[g]
            if obj["top"] > stage:
                continue
            root = parts.find(g)
            members = [i for i in present if parts.find(i) == root]
            diff = sum(objects[i].get("diff", 0.0) for i in members)
            gate_area = sum(objects[i].get("gate", 0.0) for i in members)
            metal = [r for i in members if objects[i]["kind"] != "pin"
                     for r in objects[i]["rects"].get(stage, [])]
            area = union_area(metal) / float(dbu * dbu)
            part = 0.0 if diff > 0.16 else area / gate_area
            if stage == obj["top"]:
                part += obj["car"]
            cumulative[g] += part
            parts_at[g].append((metals[stage], round(cumulative[g], 1), diff > 0.16))
            if first_over[g] is None and cumulative[g] >= limits[metals[stage]]:
                first_over[g] = metals[stage]
    for g in gates:
        obj = objects[g]
        rows.append((cumulative[g], name, obj["name"], obj["macro"], first_over[g], obj["car"], parts_at[g]))

if no_wire and select is None:
    fail("%d nets have no routed wire, first: %s" % (len(no_wire), ", ".join(no_wire[:5])))
if unread:
    fail("%d shapes or pins not read, first: %s" % (len(unread), ", ".join(unread[:5])))

rows.sort(key=lambda r: -r[0])
over = [r for r in rows if r[4] is not None]
with open(report_path, "w") as out:
    out.write("# Antenna ratio of each gate, worst first\n")
    out.write("# database %s, limit %g (ANTENNACUMAREARATIO), %d nets, %d gates, %d nets without wire\n"
              % (db_path, limit, len(nets), len(rows), len(no_wire)))
    out.write("# ratio\tnet\tgate\tmacro\tfirst level at the limit\tmacro's own ratio\tcumulative by level (protected)\n")
    for ratio, name, gate, macro, first, car, levels in rows:
        out.write("%.1f\t%s\t%s\t%s\t%s\t%.1f\t%s\n" % (
            ratio, name, gate, "macro" if macro else "cell", first or "-", car,
            " ".join("%s:%s%s" % (lv, value, "*" if prot else "") for lv, value, prot in levels)))

print("antenna ratios: %d nets, %d gates, worst %.1f (%s, %s), %d at or above %g"
      % (len(nets), len(rows), rows[0][0] if rows else 0.0,
         rows[0][1] if rows else "-", rows[0][2] if rows else "-", len(over), limit))
for ratio, name, gate, macro, first, car, levels in over:
    print("  %.1f on %s: %s (net %s)" % (ratio, first, gate, name))

if select is not None:
    chosen = sorted(set(r[1] for r in rows if r[0] >= select))
    with open(nets_path, "w") as out:
        for name in chosen:
            out.write(name + "\n")
    print("antenna ratios: %d nets with a gate at or above %g written to %s" % (len(chosen), select, nets_path))
    sys.stdout.flush()
    os._exit(0)

if over:
    print("FAIL antenna ratios: %d gates at or above %g" % (len(over), limit))
    sys.stdout.flush()
    os._exit(1)
print("PASS antenna ratios")
sys.stdout.flush()
os._exit(0)
