"""Picture of the ECO layout with the cells of the change marked."""
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

NEW_CELL = re.compile(r"sleep_ctrl_|u_config_ring\.sleep_enable|u_config_sync\.(transfer|pending|active)\\\[49\\\]")
MARK_UM = 4.0
WIDTH_PX = 1600
SHOWN_LAYERS = {30, 40, 50, 60, 70}     # M3 to M7: the signal routing above the rails


def new_cells(def_path):
    """Name, master and origin in um of every cell of the change in the DEF."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        if NEW_CELL.match(name):
            cells.append((name, master, int(x) / units, int(y) / units))
    return cells


def main():
    gds_path, def_path, png_path = sys.argv[1:4]
    cells = new_cells(def_path)
    if not cells:
        sys.exit(f"no cell of the change in {def_path}")

    view = klay.LayoutView()
    view.load_layout(gds_path, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    die = top.dbbox()
    shown = view.begin_layers()
    while not shown.at_end():
        properties = shown.current()
        properties.visible = properties.source_layer in SHOWN_LAYERS and properties.source_datatype == 0
        view.set_layer_properties(shown, properties)
        shown.next()

    # Markers live only as long as their objects
    markers = []
    for name, master, x, y in cells:
        size = layout.cell(layout.cell_by_name(master)).dbbox() if layout.has_cell(master) else kdb.DBox(0, 0, 1, 1)
        box = kdb.DBox(x - MARK_UM, y - MARK_UM, x + size.width() + MARK_UM, y + size.height() + MARK_UM)
        marker = klay.Marker(view)
        marker.set_box(box)
        marker.color = 0xff2020
        marker.frame_color = 0xff2020
        marker.line_width = 3
        marker.vertex_size = 0
        marker.dither_pattern = 1
        markers.append(marker)
        print(f"{name:48s} {master:24s} {x:9.3f} {y:9.3f}")

    view.zoom_box(die.enlarged(2.0, 2.0))
    height = int(WIDTH_PX * die.height() / die.width())
    view.save_image(png_path, WIDTH_PX, height)
    print(f"{len(cells)} cells marked in {png_path}")


if __name__ == "__main__":
    main()
