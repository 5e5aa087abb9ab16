#!/usr/bin/env python3
"""Picture of the read-back change: the used spare gates and the rerouted nets over the layout."""
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from readback_def import elements, entry_name, layer_widths, split_entries, split_routing, split_sections

gds, def_path, nets_path, spares_path, tech_lef, picture = sys.argv[1:7]
changed = {line.split()[0] for line in open(nets_path) if line.strip()}
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
widths = layer_widths(tech_lef)

view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# MARKERS
# Rerouted wires in red, used spare gates in yellow, on layers of their own
wire_layer = layout.layer(db.LayerInfo(1001, 0))
spare_layer = layout.layer(db.LayerInfo(1000, 0))
region = db.DBox()
_head, body, _tail = split_sections(text, "NETS")
for entry in split_entries(body):
    if entry_name(entry) not in changed:
        continue
    for layer, _taper, points, _vias, rects in elements(split_routing(entry)[1]):
        half = widths[layer] / 2
        for first, second in zip(points, points[1:]):
            box = db.DBox(min(first[0], second[0]) / units - half, min(first[1], second[1]) / units - half,
                          max(first[0], second[0]) / units + half, max(first[1], second[1]) / units + half)
            top.shapes(wire_layer).insert(box)
            region += box
if region.empty():
    sys.exit("no rerouted wire of %s in %s" % (nets_path, def_path))
used = [row for row in csv.DictReader(line for line in open(spares_path) if not line.startswith("#"))
        if row["state"] == "used"]
for row in used:
    x, y = float(row["x_um"]), float(row["y_um"])
    box = db.DBox(x, y, x + 1.0, y + 0.27)
    cell = layout.cell(row["kind"] + "_ASAP7_75t_L")
    if cell is not None:
        box = cell.dbbox().moved(x, y)
    top.shapes(spare_layer).insert(box)
    region += box

# VIEW
# M2, M3 and the markers, around the change
view.add_missing_layers()
shown = {20, 30, 1000, 1001}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0
    if layer.source_layer == 1000:
        layer.fill_color = layer.frame_color = 0xffff00
        layer.dither_pattern = 0
    if layer.source_layer == 1001:
        layer.fill_color = layer.frame_color = 0xff2020
        layer.dither_pattern = 0
view.max_hier()
view.zoom_box(region.enlarged(3.0, 3.0))
view.save_image(picture, 1600, int(1600 * (region.height() + 6) / (region.width() + 6)))
print("%d rerouted nets and %d used spare gates marked" % (len(changed), len(used)))
