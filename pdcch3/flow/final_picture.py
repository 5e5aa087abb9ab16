import csv
import sys

import klayout.db as db
import klayout.lay as lay

# ROUTED PICTURE WITH SPARE CELLS
# The routed GDS with the signal layers M3 to M6, M7 and M9 straps, and a yellow box on each
# spare cluster, drawn from the spare cell list.
gds, listing, picture = sys.argv[1:4]
view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

marker = layout.layer(db.LayerInfo(1000, 0))
rows = list(csv.reader(line for line in open(listing) if not line.startswith("#")))[1:]
ties = [(float(x), float(y)) for name, kind, x, y in rows if name.endswith("_tie")]
if not ties:
    sys.exit("no spare clusters in %s" % listing)
for x, y in ties:
    top.shapes(marker).insert(db.DBox(x - 1.5, y - 1.5, x + 5.5, y + 1.8))

view.add_missing_layers()
shown = {30, 40, 50, 60, 70, 90, 235, 1000}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
    if layer.source_layer == 1000:
        layer.fill_color = 0xffff00
        layer.frame_color = 0xffff00
        layer.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1100)
print("%d spare clusters marked" % len(ties))
