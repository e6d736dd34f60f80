# ===========================================================================
# gds_image.py : routed layout, SRAMs labelled and cells by unit
# ===========================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_file, picture = sys.argv[1:4]

units = ["u_tx", "u_history", "u_sequencer", "u_kernel", "u_nco", "u_rotator",
         "u_filter", "u_tracker", "u_output"]
colours = {
    "metal": "#e4e4e4", "u_tx": "#e6b800", "u_history": "#c0504d", "u_sequencer": "#9b59b6", "u_kernel": "#4f81bd",
    "u_nco": "#2e8b57", "u_rotator": "#3cb371", "u_filter": "#f79646", "u_tracker": "#8064a2",
    "u_output": "#4bacc6", "other": "#b0b0b0", "sram": "#707070", "text": "#000000",
    "label": "#ffffff", "die": "#000000",
}

# ---------------------------------------------------------------------------
# Cell sizes
# ---------------------------------------------------------------------------

sizes = {}
for lef in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")):
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        klass = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
        if size and klass:
            sizes[name] = (float(size.group(1)), float(size.group(2)), klass.groups())

# ---------------------------------------------------------------------------
# Placed instances from the DEF
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pimc")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colours)}

# Layer 20 to 70 are M2 to M7 in the kit's GDS map.
routed = db.Layout()
routed.read(gds)
routed_top = routed.top_cells()[0]
die = routed_top.dbbox()
for number in (20, 30, 40, 50, 60, 70):
    source = routed.find_layer(number, 0)
    if source is not None:
        region = db.Region(routed_top.begin_shapes_rec(source))
        top.shapes(layers["metal"]).insert(region.transformed(db.ICplxTrans(routed.dbu / layout.dbu)))

srams = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
scale = None
inside = False
expected = placed = 0
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
            expected = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if not match:
                continue
            placed += 1
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"gds_image.py: no LEF size for {master}")
            width, height, klass = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
            if klass[0] == "BLOCK":
                srams.append((name.replace("\\", ""), box))
                continue
            if klass[0] != "CORE" or klass[1] is not None:
                continue
            unit = name.split("/")[0]
            top.shapes(layers[unit if unit in units else "other"]).insert(box)
if scale is None or not srams or placed != expected:
    sys.exit(f"gds_image.py: {def_file} gives {placed} of {expected} placed components, {len(srams)} SRAMs")

# ---------------------------------------------------------------------------
# SRAM outlines, labels and legend
# ---------------------------------------------------------------------------

font = db.TextGenerator.default_generator()


def write(text, height, origin, layer, vertical=False):
    region = font.text(text, layout.dbu, height / 0.7)
    rotation = db.ICplxTrans(1.0, 90, False, 0, 0) if vertical else db.ICplxTrans()
    region = region.transformed(rotation)
    shift = db.Vector(int(origin.x / layout.dbu) - region.bbox().left, int(origin.y / layout.dbu) - region.bbox().bottom)
    top.shapes(layers[layer]).insert(region.moved(shift))
    return region.bbox().to_dtype(layout.dbu)


for name, box in srams:
    top.shapes(layers["sram"]).insert(box)
    label = name.split("/")[-2]
    vertical = box.height() > box.width()
    size = font.text(label, layout.dbu, 3.0 / 0.7).bbox().to_dtype(layout.dbu)
    length = size.width()
    if vertical:
        origin = db.DPoint(box.center().x - 1.5, box.center().y - length / 2)
    else:
        origin = db.DPoint(box.center().x - length / 2, box.center().y - 1.5)
    write(label, 3.0, origin, "label", vertical)

top.shapes(layers["die"]).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                           db.DPoint(die.left, die.top), die.p1], 0.4))

x = die.left
for entry in units + ["other", "sram"]:
    top.shapes(layers[entry]).insert(db.DBox(x, die.bottom - 6.0, x + 3.0, die.bottom - 3.0))
    extent = write(entry.replace("sram", "SRAM"), 3.0, db.DPoint(x + 4.0, die.bottom - 6.0), "text")
    x += 4.0 + extent.width() + 3.5

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    colour = int(colours[layout.get_info(properties.layer_index()).name][1:], 16)
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_box(db.DBox(die.left - 2.0, die.bottom - 8.0, die.right + 2.0, die.top + 2.0))
view.save_image(picture, 2000, int(2000 * (die.height() + 10.0) / (die.width() + 4.0)))
