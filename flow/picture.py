import os

import pya

# Registers are drawn in the colour of their unit and other cells in grey,
# since flat synthesis keeps unit names on registers only. The OpenROAD GUI
# writes no image without a display here.
colours = {
    "die": 0x808080,
    "channel": 0xffffff,
    "macro": 0x4060ff,
    "u_table": 0xff4040,
    "u_upstream": 0x40c040,
    "u_downstream": 0xffb000,
    "u_control": 0xc040ff,
    "u_regfile": 0x00d0d0,
    "u_counters": 0x00a0a0,
    "u_bist": 0xff80c0,
    "pin": 0xffff00,
    "clock_root": 0xffff00,
    "clock_root_wire": 0xffff00,
    "clock_trunk": 0xffff00,
    "clock_trunk_wire": 0xffff00,
    "clock_tap": 0xff8000,
    "clock_tap_wire": 0xff8000,
    "clock_branch": 0x40c0ff,
    "clock_branch_wire": 0x40c0ff,
    "clock_leaf": 0x40c040,
    "clock_gate": 0xff40ff,
    "clock_other": 0xff4040,
}
default_colour = 0xb0b0b0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clat")
layers = {}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, x1, y1, x2, y2 = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split("@")[0]
    group = next((key for key, index in layers.items() if layout.get_info(index).name == name), None)
    colour = colours.get(group, default_colour)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if group in ("die", "channel") else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE"], 2400, 700)
