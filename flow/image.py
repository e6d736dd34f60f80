# ===========================================================================
# image.py : picture of a placed layout, cells coloured by unit
# ===========================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:3]

colours = {
    "die": "#000000", "sram": "#707070", "u_tx": "#e6b800", "u_history": "#c0504d",
    "u_sequencer": "#9b59b6", "u_kernel": "#4f81bd", "u_nco": "#2e8b57", "u_rotator": "#3cb371",
    "u_filter": "#f79646", "u_tracker": "#8064a2", "u_output": "#4bacc6", "other": "#b0b0b0",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pimc")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colours)}

with open(boxes) as handle:
    for line in handle:
        group, *corners = line.split()
        box = db.DBox(*map(float, corners))
        top.shapes(layers.get(group, layers["other"])).insert(box if group != "die" else db.DPath(
            [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1], 0.3))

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
view.zoom_fit()
view.save_image(picture, 2000, 440)
