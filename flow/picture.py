# ------------------------------------------------------------------
# picture.py
# Layout picture of a placed DEF in KLayout
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Outlines of cells and macros, blockages, pins and the upper grid;
# the rails and macro obstructions would hide everything else
shown = {"OUTLINE", "PLACEMENT_BLK", "Metal5", "TopMetal1", "Metal2.PIN", "Metal3.PIN"}
layout = view.cellview(0).layout()
names = {index: layout.get_info(index).name for index in layout.layer_indexes()}

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = names.get(properties.layer_index()) in shown
    layer.next()

# Cells named by PICTURE_MARK (patterns, comma separated) get a red
# ring and cells listed in PICTURE_MARK_FILE a blue one, of 40 um, since
# a single cell is below a pixel at this scale
marks = [pattern for pattern in os.environ.get("PICTURE_MARK", "").split(",") if pattern]
listed = set()
if os.environ.get("PICTURE_MARK_FILE"):
    listed = {line.strip().replace("\\", "") for line in open(os.environ["PICTURE_MARK_FILE"]) if line.strip()}
if marks or listed:
    import fnmatch
    import re
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    rings = {"MARK": (layout.layer(db.LayerInfo(1000, 0, "MARK")), 0xff0000, 20),
             "USED": (layout.layer(db.LayerInfo(1001, 0, "USED")), 0x0000ff, 14)}
    top = layout.top_cell()
    width_ring = int(3 * layout.dbu ** -1)
    count = {"MARK": 0, "USED": 0}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name = name.replace("\\", "")
        kinds = []
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in marks):
            kinds.append("MARK")
        if name in listed:
            kinds.append("USED")
        for kind in kinds:
            layer_index, colour, size = rings[kind]
            half = int(size * layout.dbu ** -1)
            cx = int(int(x) / units / layout.dbu)
            cy = int(int(y) / units / layout.dbu)
            outer = db.Region(db.Box(cx - half, cy - half, cx + half, cy + half))
            inner = db.Region(db.Box(cx - half + width_ring, cy - half + width_ring,
                                     cx + half - width_ring, cy + half - width_ring))
            top.shapes(layer_index).insert(outer - inner)
            count[kind] += 1
    print(f"marked {count['MARK']} cells by pattern and {count['USED']} listed cells")
    view.add_missing_layers()
    shown.update(rings)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        for layer_index, colour, size in rings.values():
            if properties.layer_index() == layer_index:
                properties.visible = True
                properties.fill_color = colour
                properties.frame_color = colour
                properties.dither_pattern = 0
                view.set_layer_properties(layer, properties)
        layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

width = int(os.environ.get("PICTURE_WIDTH", "1600"))
view.save_image(image_file, width, width * 51 // 80)
print(f"wrote {image_file}")
