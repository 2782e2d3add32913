#!/usr/bin/env python3
import argparse
import json

import klayout.db as kdb
import klayout.lay as lay

# Fill colours by object class, drawn in this order.
STYLE = {
    "core": "#f4f4f4",
    "logic": "#9ab8d8",
    "buffer": "#e0b040",
    "flop": "#2f5f9f",
    "tap": "#404040",
    "macro": "#b04040",
    "pin": "#00a000",
}

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=600)
args = parser.parse_args()

with open(args.json) as source:
    data = json.load(source)

layout = kdb.Layout()
layout.dbu = 1.0 / data["units"]
top = layout.create_cell("cbr_demap")
layers = {}
for number, name in enumerate(STYLE):
    layers[name] = layout.layer(number + 1, 0, name)
    for left, bottom, right, top_edge in data["shapes"].get(name, []):
        grow = data["units"] // 2 if name == "pin" else 0
        top.shapes(layers[name]).insert(kdb.Box(left - grow, bottom - grow, right + grow, top_edge + grow))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for name, colour in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = data["shapes"]["die"][0]
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} ({args.width} x {height})")
