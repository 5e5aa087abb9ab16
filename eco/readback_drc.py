#!/usr/bin/env python3
"""DRC of the read-back change: the flow's deck on each window that the changed nets cross, in
release 2.0's layout and in release 2.1's, and the markers that only release 2.1 has."""
import argparse
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from readback_def import elements, entry_name, layer_widths, split_entries, split_routing, split_sections

WINDOW_UM = 10.0
CUT_LAYERS = ((21, 0), (25, 0), (35, 0))


def fail(message):
    sys.exit("readback_drc: " + message)


# WINDOWS
# Sign-off cuts the die's bounding box into windows of about 10 um, as many as fit rounded up,
# and samples some of them. The same grid is used here.
def window_grid(def_text, units):
    match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", def_text, re.M)
    points = [tuple(int(value) / units for value in point)
              for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    columns = math.ceil((max(xs) - min(xs)) / WINDOW_UM - 1e-9)
    rows = math.ceil((max(ys) - min(ys)) / WINDOW_UM - 1e-9)
    return min(xs), min(ys), (max(xs) - min(xs)) / columns, (max(ys) - min(ys)) / rows, columns, rows


def window_box(grid, column, row):
    x0, y0, pitch_x, pitch_y, _columns, _rows = grid
    return db.DBox(x0 + column * pitch_x, y0 + row * pitch_y, x0 + (column + 1) * pitch_x, y0 + (row + 1) * pitch_y)


def changed_boxes(def_text, nets, widths, units):
    boxes = {}
    _head, body, _tail = split_sections(def_text, "NETS")
    for entry in split_entries(body):
        name = entry_name(entry)
        if name not in nets:
            continue
        for layer, _taper, points, vias, rects in elements(split_routing(entry)[1]):
            half = widths[layer] / 2
            for first, second in zip(points, points[1:]):
                boxes.setdefault(name, []).append(db.DBox(
                    min(first[0], second[0]) / units - half, min(first[1], second[1]) / units - half,
                    max(first[0], second[0]) / units + half, max(first[1], second[1]) / units + half))
            for _via, point in vias:
                boxes.setdefault(name, []).append(db.DBox(point[0] / units - 0.05, point[1] / units - 0.05,
                                                          point[0] / units + 0.05, point[1] / units + 0.05))
            for box in rects:
                boxes.setdefault(name, []).append(db.DBox(*(value / units for value in box)))
    missing = sorted(set(nets) - set(boxes))
    if missing:
        fail("no wiring for %s" % " ".join(missing))
    return boxes


def crossed_windows(grid, boxes):
    x0, y0, pitch_x, pitch_y, columns, rows = grid
    crossed = {}
    for net, net_boxes in boxes.items():
        for box in net_boxes:
            for column in range(int((box.left - x0) // pitch_x), int((box.right - x0) // pitch_x) + 1):
                for row in range(int((box.bottom - y0) // pitch_y), int((box.top - y0) // pitch_y) + 1):
                    if 0 <= column < columns and 0 <= row < rows and window_box(grid, column, row).overlaps(box):
                        crossed.setdefault((column, row), set()).add(net)
    return crossed


# Each window that sign-off checked is a flat GDS of its own, whose wires and vias are cut a
# little outside the window. A file is taken for the window under the centre of its vias, which
# must lie within a micron of that window, and no two files may name one window.
def sampled_windows(grid, folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail("no window GDS in %s" % folder)
    sampled = {}
    x0, y0, pitch_x, pitch_y, _columns, _rows = grid
    for path in files:
        layout = db.Layout()
        layout.read(path)
        box = db.DBox()
        for layer in CUT_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                box += layout.top_cell().dbbox_per_layer(index)
        if box.empty():
            fail("%s has no vias" % path)
        column = int((box.center().x - x0) // pitch_x)
        row = int((box.center().y - y0) // pitch_y)
        window = window_box(grid, column, row)
        if not box.inside(window.enlarged(1.0, 1.0)):
            fail("%s covers %s, which is not a window of the grid" % (path, box))
        if (column, row) in sampled:
            fail("%s and %s name the same window" % (sampled[(column, row)], path))
        sampled[(column, row)] = os.path.basename(path)
    return sampled


# CLIPS AND DECK
def write_clip(gds, box, path):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    clip = layout.clip(top.cell_index(), box)
    layout.cell(clip).name = top.name + "_clip"
    options = db.SaveLayoutOptions()
    options.add_cell(clip)
    layout.write(path, options)


def run_deck(deck, clip, report, log):
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + clip, "-rd", "report_file=" + report,
               "-rd", "thr=1", "-rd", "threads=1"]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        fail("the deck failed on %s (exit %d, %s)" % (clip, status, log))


def markers(report, window):
    """Markers of the report that touch the window, as (rule, geometry) pairs."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail("%s holds no items section" % report)
    found = set()
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        for value in item.find("values").findall("value"):
            text = value.text or ""
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if len(numbers) < 2:
                fail("%s: unread marker %s" % (report, text))
            xs = numbers[0::2]
            ys = numbers[1::2]
            if max(xs) < window.left or min(xs) > window.right or max(ys) < window.bottom or min(ys) > window.top:
                continue
            found.add((rule, text.split(":", 1)[-1].strip()))
    return found


def check_window(args, key, grid):
    column, row = key
    window = window_box(grid, column, row)
    clip_box = window.enlarged(args.margin, args.margin)
    counts = []
    found = []
    for side, gds in (("first", args.first), ("second", args.second)):
        stem = os.path.abspath(os.path.join(args.out, "window_%02d_%02d_%s" % (column, row, side)))
        write_clip(gds, clip_box, stem + ".gds")
        run_deck(args.deck, stem + ".gds", stem + ".lyrdb", stem + ".log")
        found.append(markers(stem + ".lyrdb", window))
        counts.append(len(found[-1]))
    return key, counts, sorted(found[1] - found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True, help="release 2.0 GDS")
    parser.add_argument("--second", required=True, help="release 2.1 GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="release 2.1 DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--signoff-drc", help="sign-off's DRC folder, to name the windows it sampled")
    parser.add_argument("--margin", type=float, default=1.5)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    grid = window_grid(text, units)
    nets = {line.split()[0] for line in open(args.nets) if line.strip()}
    crossed = crossed_windows(grid, changed_boxes(text, nets, layer_widths(args.tech_lef), units))
    sampled = sampled_windows(grid, args.signoff_drc) if args.signoff_drc else {}

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda key: check_window(args, key, grid), sorted(crossed)))

    new_total = 0
    print("# generated by eco/readback_drc.py")
    print("# windows of %.2f x %.2f um, %d x %d over the die's bounding box; margin %.1f um"
          % (grid[2], grid[3], grid[4], grid[5], args.margin))
    print("window,box_um,nets,signoff_sample,markers_2_0,markers_2_1,new_markers")
    for (column, row), counts, new in results:
        box = window_box(grid, column, row)
        sample = sampled.get((column, row), "no") if args.signoff_drc else "not read"
        print("%02d_%02d,%.2f %.2f %.2f %.2f,%d,%s,%d,%d,%d" % (column, row, box.left, box.bottom, box.right, box.top,
              len(crossed[(column, row)]), sample, counts[0], counts[1], len(new)))
        for rule, geometry in new:
            print("#   new in %02d_%02d: %s %s" % (column, row, rule, geometry))
        new_total += len(new)
    print("# %d windows crossed, %d of them sampled by sign-off, %d markers only in release 2.1"
          % (len(results), sum(1 for key in crossed if key in sampled), new_total))
    if new_total:
        sys.exit(1)


if __name__ == "__main__":
    main()
