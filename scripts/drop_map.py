"""Static drop map of one rail from a sign-off NET.voltage.csv."""

import argparse
import csv
import tomllib

import pya

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("picture")
parser.add_argument("--net", default="VDD")
parser.add_argument("--config", default="signoff/clat.toml")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--limit", type=float, default=2.4)
parser.add_argument("--bin", type=float, default=1.08)
parser.add_argument("--step", type=float, default=0.2)
parser.add_argument("--title", default="")
arguments = parser.parse_args()

# worst drop per bin, in steps of 0.2% of the supply, white over the limit
worst = {}
worst_pin = None
with open(arguments.voltages) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        drop = arguments.supply - volts if arguments.net == "VDD" else volts
        x = float(row["X location"])
        y = float(row["Y location"])
        key = (int(x // arguments.bin), int(y // arguments.bin))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
        # filler cells share the rail but draw nothing, so a cell is named instead
        if not row["Instance"].startswith("FILLER") and (worst_pin is None or drop > worst_pin[0]):
            worst_pin = (drop, x, y, row["Instance"])

with open(arguments.config, "rb") as config:
    sources = tomllib.load(config)["power"]["sources"]

# colours from low to high drop
levels = int(round(arguments.limit / arguments.step))
ramp = [
    (0x20, 0x10, 0x60), (0x30, 0x30, 0xa0), (0x20, 0x60, 0xd0), (0x10, 0x90, 0xd0),
    (0x10, 0xb0, 0xa0), (0x40, 0xc0, 0x60), (0x90, 0xd0, 0x30), (0xd0, 0xd0, 0x20),
    (0xf0, 0xb0, 0x20), (0xf0, 0x80, 0x20), (0xe0, 0x50, 0x20), (0xc0, 0x10, 0x10),
]
colours = []
for level in range(levels):
    position = level * (len(ramp) - 1) / max(levels - 1, 1)
    low = ramp[int(position)]
    high = ramp[min(int(position) + 1, len(ramp) - 1)]
    fraction = position - int(position)
    colours.append(tuple(int(a + (b - a) * fraction) for a, b in zip(low, high)))
colours.append((0xff, 0xff, 0xff))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
level_layers = [layout.layer(level + 1, 0) for level in range(len(colours))]
bump_layer = layout.layer(100, 0)
other_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
marker_layer = layout.layer(103, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


def text(string, x, y, size=3.0):
    top.shapes(text_layer).insert(pya.DText(string, pya.DTrans(pya.DVector(x, y)), size, 0))


percent = 100.0 / arguments.supply
for (column, row), drop in worst.items():
    level = min(int(drop * percent / arguments.step), levels)
    x = column * arguments.bin
    y = row * arguments.bin
    box(level_layers[level], x, y, x + arguments.bin, y + arguments.bin)

# bumps
for net, points in sources.items():
    layer = bump_layer if net == arguments.net else other_layer
    for _, x, y in points:
        for x1, y1, x2, y2 in ((x - 2.5, y - 2.5, x + 2.5, y - 2.0), (x - 2.5, y + 2.0, x + 2.5, y + 2.5),
                               (x - 2.5, y - 2.5, x - 2.0, y + 2.5), (x + 2.0, y - 2.5, x + 2.5, y + 2.5)):
            box(layer, x1, y1, x2, y2)

# worst pin
drop, x, y, instance = worst_pin
box(marker_layer, x - 0.3, y - 4.0, x + 0.3, y - 1.5)
box(marker_layer, x - 0.3, y + 1.5, x + 0.3, y + 4.0)
box(marker_layer, x - 4.0, y - 0.3, x - 1.5, y + 0.3)
box(marker_layer, x + 1.5, y - 0.3, x + 4.0, y + 0.3)

# legend below the map
top_y = max(row for _, row in worst) * arguments.bin
width = (max(column for column, _ in worst) + 1) * arguments.bin
key_width = width / (len(colours) + 1)
for level in range(len(colours)):
    left = level * key_width
    box(level_layers[level], left, -14.0, left + key_width * 0.9, -9.0)
    label = f">{arguments.limit:.1f}" if level == levels else f"{level * arguments.step:.1f}"
    text(label, left, -20.0)
text("drop % of supply", width - key_width * 0.9, -14.0)
title = arguments.title or arguments.net
text(f"{title}: worst {drop * 1000:.1f} mV ({drop * percent:.2f}%) at {instance} ({x:.1f}, {y:.1f})",
     0.0, top_y + 6.0, 4.0)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-text-size", "3")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()

styles = {bump_layer: (0xffffff, 0), other_layer: (0x909090, 0), text_layer: (0xffffff, 0),
          marker_layer: (0xff00ff, 0)}
for level, index in enumerate(level_layers):
    red, green, blue = colours[level]
    styles[index] = ((red << 16) | (green << 8) | blue, 0)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    index = properties.layer_index()
    if index in styles:
        colour, pattern = styles[index]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(arguments.picture, 2400, 820)
print(f"{arguments.net} worst {drop * 1000:.2f} mV ({drop * percent:.3f}%) at {instance} ({x:.2f}, {y:.2f})")
