#!/usr/bin/env python3
import argparse
import sys

# EDGES
HORIZONTAL = ("south", "notch south", "north")
VERTICAL = ("west", "notch west", "east")

# The notch of a new outline is set on the site grid, so its west face may stand up to half
# a site (0.027 um) off 2W/3. A pin counts as on an edge within this reach.
EDGE_REACH = 0.03

failures = []


def check(name, passed, figure):
    print("%-5s %-14s %s" % ("PASS" if passed else "FAIL", name, figure))
    if not passed:
        failures.append(name)


def listed(items, limit=6):
    items = sorted(items)
    more = " and %d more" % (len(items) - limit) if len(items) > limit else ""
    return " (%s%s)" % (", ".join(items[:limit]), more) if items else ""


# LEF
def read_lef(path):
    macros, pins = [], {}
    size = pin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            try:
                if not words or (pin is None and words[0] not in ("MACRO", "SIZE", "PIN")):
                    continue
                if words[0] == "MACRO":
                    macros.append(words[1])
                elif words[0] == "SIZE" and macros and pin is None:
                    size = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    if pin is not None:
                        raise ValueError("pin %s has no END" % pin)
                    pin, use, layer, shapes = words[1], "SIGNAL", None, []
                elif words[0] == "USE":
                    use = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, tuple(float(value) for value in words[-4:])))
                elif words == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        pins[pin] = shapes
                    pin = None
            except (ValueError, IndexError) as error:
                raise ValueError("line %d: %s" % (number, error))
    if len(macros) != 1 or size is None or pin is not None:
        raise ValueError("expected one MACRO with a SIZE and closed pins, found %d macros" % len(macros))
    return macros[0], size, pins


# EDGE OF EACH PIN
def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    arm_x, arm_y = 2 * width / 3, height / 2
    near = lambda a, b: abs(a - b) <= EDGE_REACH
    edges = [("south", near(y0, 0)), ("west", near(x0, 0)),
             ("notch west", near(x1, arm_x) and y0 > arm_y - EDGE_REACH),
             ("notch south", near(y1, arm_y) and x0 > arm_x - EDGE_REACH),
             ("east", near(x1, width) and y1 < arm_y + EDGE_REACH),
             ("north", near(y1, height) and x1 < arm_x + EDGE_REACH)]
    edge = next((edge for edge, touched in edges if touched), None)
    return edge, (x0 + x1) / 2 if edge in HORIZONTAL else (y0 + y1) / 2


def plan(size, pins):
    places, stray = {}, []
    for name, shapes in pins.items():
        touching = [(edge_of(box, *size), layer) for layer, box in shapes if edge_of(box, *size)[0]]
        if touching:
            (edge, along), layer = touching[0]
            places[name] = (edge, layer, along)
        else:
            stray.append(name)
    return places, stray


# MAIN
def main():
    parser = argparse.ArgumentParser(description="pin plan of an abstract against a reference abstract")
    parser.add_argument("block", help="abstract LEF of the block")
    parser.add_argument("--reference", required=True, help="abstract LEF whose pin plan is kept")
    parser.add_argument("--tolerance-um", type=float, default=0.05)
    arguments = parser.parse_args()

    abstracts = []
    for role, path in (("reference", arguments.reference), ("block", arguments.block)):
        try:
            macro, size, pins = read_lef(path)
        except (OSError, ValueError) as error:
            print("FAIL  cannot read %s: %s" % (path, error))
            print("FAIL pin-plan (cannot read %s)" % path)
            sys.exit(1)
        print("%-9s %s: %s %.3f x %.3f um, %d signal pins" % (role, path, macro, size[0], size[1], len(pins)))
        abstracts.append((size, pins) + plan(size, pins))
    (size, pins, reference, reference_stray), (new_size, new_pins, block, block_stray) = abstracts
    scale = {edge: new_size[0] / size[0] for edge in HORIZONTAL}
    scale.update({edge: new_size[1] / size[1] for edge in VERTICAL})

    # SHAPES AND NAMES
    stray = ["%s in the reference" % name for name in reference_stray] + block_stray
    check("pin shapes", not stray, "signal pins without a rectangle on the outline: %d%s" % (len(stray), listed(stray)))
    missing, extra = set(pins) - set(new_pins), set(new_pins) - set(pins)
    check("pin names", pins and not missing and not extra, "%d in the reference, %d missing%s, %d extra%s"
          % (len(pins), len(missing), listed(missing), len(extra), listed(extra)))

    # EDGES AND LAYERS
    common = sorted(set(reference) & set(block))
    moved = [name for name in common if block[name][0] != reference[name][0]]
    check("pin edges", not moved, "pins on another edge: %d of %d%s" % (len(moved), len(common), listed(
        "%s on the %s edge, was %s" % (name, block[name][0], reference[name][0]) for name in moved)))
    relayered = [name for name in common if block[name][1] != reference[name][1]]
    check("pin layers", not relayered, "pins on another layer: %d of %d%s" % (len(relayered), len(common), listed(
        "%s on %s, was %s" % (name, block[name][1], reference[name][1]) for name in relayered)))

    # ORDER
    kept = [name for name in common if name not in moved]
    edges = [edge for edge in HORIZONTAL + VERTICAL if any(reference[name][0] == edge for name in kept)]
    disorder = []
    for edge in edges:
        names = [name for name in kept if reference[name][0] == edge]
        before = sorted(names, key=lambda name: (reference[name][2], name))
        after = sorted(names, key=lambda name: (block[name][2], name))
        first = next(((old, new) for old, new in zip(before, after) if old != new), None)
        if first:
            disorder.append("%s edge %s at %.3f um now comes before %s at %.3f um"
                            % (edge, first[1], block[first[1]][2], first[0], block[first[0]][2]))
    check("pin order", kept and not disorder, "%d of %d edges in order%s" % (
        len(edges) - len(disorder), len(edges), (", first out of order on the " + disorder[0]) if disorder else ""))

    # POSITIONS
    deviations = sorted((abs(block[name][2] - reference[name][2] * scale[reference[name][0]]), name) for name in kept)
    worst, worst_name = deviations[-1] if deviations else (0.0, "none")
    off = sum(deviation > arguments.tolerance_um for deviation, _ in deviations)
    check("pin positions", kept and not off, "pins off their scaled place by more than %.3f um: %d, worst %.3f um (%s)"
          % (arguments.tolerance_um, off, worst, worst_name))

    # FIGURES
    figures = "%d pins compared, scale x %.5f y %.5f, worst deviation %.3f um" % (
        len(kept), scale["south"], scale["west"], worst)
    print("      %s" % figures)
    if failures:
        print("FAIL pin-plan (%s)" % ", ".join(failures))
        sys.exit(1)
    print("PASS pin-plan (%s)" % figures)


if __name__ == "__main__":
    main()
