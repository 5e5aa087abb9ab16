#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter

# TARGETS
UTILIZATION = 0.52
ASPECT_RATIO = 1.5
KEEPOUT_LIMIT = 14.0
BANK_CHANNEL = 14.0
CHANNEL_TOLERANCE = 0.5
SHORT_ARM_DENSITY = 0.40
TOP_SIGNAL_LAYER = 7
CLK_CHAINS = 8
RING_CHAIN = 8
FLUSH_TOLERANCE = 1.0
CORNER_PIN_REACH = 10.0
MACRO = "fakeram_256x128"
SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "utilization", "aspect_ratio", "keepout_limit",
            "bank_channel", "signal_layers", "short_arm_density_limit", "scan_clk_chains",
            "scan_ring_chain", "power_net", "ground_net", "frozen_netlist_area"]

# THREE-ENGINE DERIVATIVE
# Settings that name a third unit turn on the derivative's rules: a third survivor back to back
# with the survivor, and the third unit's rows between it and the LLR store.
THIRD_MACRO = "fakeram_256x64"
THIRD_UNIT_DENSITY = 0.50
THIRD_UNIT_SHARE = 0.90
THIRD_SETTINGS = ["third_unit_width", "third_unit_density_limit", "third_unit_cells"]

# SPARE CELLS
# Clusters of every spare kind and one tie cell, about SPARE_SHARE of the placed cells.
SPARE_SHARE = 0.01
SPARE_SHARE_RANGE = (0.8, 1.25)
SPARE_SETTINGS = ["spare_prefix", "spare_kinds", "spare_tie", "spare_channel_limit", "macro_halo"]

failures = []


def check(name, passed, figure):
    print("%-5s %-28s %s" % ("PASS" if passed else "FAIL", name, figure))
    if not passed:
        failures.append(name)


def fatal(message):
    print("FAIL  cannot read: %s" % message)
    sys.exit(2)


# SETTINGS
def read_settings(path):
    script = "source {%s}\n" % path
    for name in SETTINGS:
        script += "puts [list %s [set %s]]\n" % (name, name)
    for name in THIRD_SETTINGS + SPARE_SETTINGS:
        script += "if {[info exists %s]} { puts [list %s [set %s]] }\n" % (name, name, name)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fatal("settings %s: %s" % (path, getattr(error, "stderr", error)))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    if not set(SETTINGS) <= set(settings):
        fatal("settings %s lack %s" % (path, sorted(set(SETTINGS) - set(settings))))
    given = set(THIRD_SETTINGS) & set(settings)
    if given and given != set(THIRD_SETTINGS):
        fatal("settings %s lack %s" % (path, sorted(set(THIRD_SETTINGS) - given)))
    return settings


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.pin_x = []


def read_lefs(paths):
    masters = {}
    site_height = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fatal(error)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                site_height = float(size.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            master = Master(match.group(1))
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            master.width, master.height = float(size.group(1)), float(size.group(2))
            master.kind = kind.group(1) if kind else ""
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                use = use.group(1) if use else "SIGNAL"
                master.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use)
                if use == "SIGNAL":
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin.group(2)):
                        master.pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            masters[master.name] = master
    if site_height is None:
        fatal("no SITE in %s" % paths)
    return masters, site_height


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.obstructions = []
        self.special = []
        self.wires = []
        self.net_of = {}
        self.nets = {}


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fatal(error)
    design = Design()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    header = text.split("\nCOMPONENTS", 1)[0]
    for words in statements(header):
        if words[0] == "UNITS":
            design.units = float(words[-1])
        elif words[0] == "DIEAREA":
            design.die = [(float(x) / design.units, float(y) / design.units) for x, y in points(words)]
        elif words[0] == "ROW":
            x, y = float(words[3]) / design.units, float(words[4]) / design.units
            count, step = int(words[7]), float(words[11]) / design.units
            design.rows.append((x, y, x + count * step))
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            fatal("%s has no %s section" % (path, name))
    u = design.units
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            fatal("component %s is not placed" % name)
        at = words.index(status)
        design.components[name] = (master, float(words[at + 2]) / u, float(words[at + 3]) / u, words[at + 5], status)
    for words in statements(sections["PINS"]):
        if words[0] != "-":
            continue
        shapes = []
        layer = None
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                x0, y0 = float(words[index + 3]) / u, float(words[index + 4]) / u
                x1, y1 = float(words[index + 7]) / u, float(words[index + 8]) / u
                pending.append((layer, x0, y0, x1, y1))
                index += 10
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                px, py = float(words[index + 2]) / u, float(words[index + 3]) / u
                orient = words[index + 5]
                for layer, x0, y0, x1, y1 in pending:
                    corners = [rotate(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
                    xs = [px + c[0] for c in corners]
                    ys = [py + c[1] for c in corners]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                pending = []
                index += 6
                continue
            index += 1
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        design.pins[words[1]] = (net, use, shapes, direction)
    for words in statements(sections.get("BLOCKAGES", "")):
        if words[0] != "-":
            continue
        rect = [float(v) / u for pair in points(words)[:2] for v in pair]
        if words[1] == "PLACEMENT" and "+" not in words[:4]:
            design.blockages.append(tuple(rect))
        elif words[1] == "PLACEMENT":
            if "SOFT" not in words and "PARTIAL" not in words:
                design.blockages.append(tuple(rect))
        elif words[1] == "LAYER":
            design.obstructions.append((words[2], tuple(rect)))
    for words in statements(sections.get("SPECIALNETS", "")):
        if words[0] == "-":
            design.special.extend(wire_shapes(words, u, special=True))
    for words in statements(sections["NETS"]):
        if words[0] != "-":
            continue
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = members
        for member in members:
            design.net_of[member] = name
        design.wires.extend(wire_shapes(words, u, special=False))
    return design


def wire_shapes(words, units, special):
    """Return (net, layer, box) for each routed segment, via and rectangle of a net statement."""
    net = words[1]
    shapes = []
    count = len(words)

    def point(index):
        x, y = words[index + 1], words[index + 2]
        end = index + 3 if words[index + 3] == ")" else index + 4
        return x, y, end + 1

    index = 0
    while index < count:
        word = words[index]
        previous = words[index - 1] if index else ""
        if previous == "+" and word == "RECT":
            layer = words[index + 1]
            x0, y0, after = point(index + 2)
            x1, y1, after = point(after)
            shapes.append((net, layer, (float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units)))
            index = after
            continue
        if previous == "+" and word == "POLYGON":
            layer = words[index + 1]
            index += 2
            corners = []
            while index < count and words[index] == "(":
                x, y, index = point(index)
                corners.append((float(x) / units, float(y) / units))
            if corners:
                shapes.append((net, layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                            max(c[0] for c in corners), max(c[1] for c in corners))))
            continue
        if not (word == "NEW" or (previous == "+" and word in ("ROUTED", "FIXED", "COVER"))):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        width = 0.0
        if special and index < count and words[index].isdigit():
            width = float(words[index]) / units
            index += 1
        last = None
        while index < count and words[index] != "NEW":
            word = words[index]
            if word == "+":
                if index + 1 < count and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                x, y, index = point(index)
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    half = width / 2
                    shapes.append((net, layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                                max(x, last[0]) + half, max(y, last[1]) + half)))
                last = (x, y)
                continue
            if word in ("DO", "BY", "STEP"):
                index += 3 if word == "STEP" else 2
                continue
            if last is not None:
                shapes.append((net, "via:" + word, (last[0], last[1], last[0], last[1])))
            index += 1
    return shapes


# GEOMETRY
def rotate(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def intrudes(box, notch):
    """True if a box, possibly of zero width, reaches into the open notch."""
    eps = 1e-6
    return box[0] < notch[2] - eps and box[2] > notch[0] + eps and box[1] < notch[3] - eps and box[3] > notch[1] + eps


def component_box(component, masters):
    master, x, y, orient, _ = component
    m = masters[master]
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + m.width, y + m.height)
    return (x, y, x + m.height, y + m.width)


def pin_side(master, orient):
    """Edge that a macro's signal pins face once it is placed."""
    if not master.pin_x:
        return None
    west = sum(master.pin_x) / len(master.pin_x) < master.width / 2
    flipped = orient in ("FN", "S")
    if orient not in ("N", "S", "FN", "FS"):
        return None
    return "west" if west != flipped else "east"


def gap_has_open_rows(gap, design, row_height):
    """Sample a gap and report whether any point lies in a row but under no placement blockage."""
    rows = [r for r in design.rows if r[1] < gap[3] and r[1] + row_height > gap[1] and r[0] < gap[2] and r[2] > gap[0]]
    blocks = [b for b in design.blockages if overlap(b, gap) > 0]
    steps_x = max(2, int(math.ceil((gap[2] - gap[0]) / 0.1)))
    steps_y = max(2, int(math.ceil((gap[3] - gap[1]) / 0.1)))
    for i in range(steps_x):
        px = gap[0] + (i + 0.5) * (gap[2] - gap[0]) / steps_x
        for j in range(steps_y):
            py = gap[1] + (j + 0.5) * (gap[3] - gap[1]) / steps_y
            in_row = any(r[0] <= px <= r[2] and r[1] <= py <= r[1] + row_height for r in rows)
            if in_row and not any(b[0] <= px <= b[2] and b[1] <= py <= b[3] for b in blocks):
                return True
    return False


# MAIN
def main():
    parser = argparse.ArgumentParser(description="floorplan and scan checks of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--spares", action="store_true", help="the DEF comes after the spare cell stage")
    parser.add_argument("--used-spares", help="change list (cell, pin, net) of a metal ECO that wires spare gates")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    third_unit = "third_unit_width" in settings
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    masters, row_height = read_lefs(lefs[1:])
    design = read_def(args.def_file)
    unknown = sorted({c[0] for c in design.components.values()} - set(masters))
    if unknown:
        fatal("masters without LEF: %s" % unknown[:5])

    # OUTLINE
    if len(design.die) != 6:
        fatal("die is not an L (%d vertices)" % len(design.die))
    xs = sorted({p[0] for p in design.die})
    ys = sorted({p[1] for p in design.die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    arm_x, arm_y = xs[1], ys[1]
    check("outline aspect", abs(width / height - ASPECT_RATIO) < 0.005,
          "W %.3f um, H %.3f um, W/H %.4f" % (width, height, width / height))
    notch = (arm_x, arm_y, width, height)
    check("notch northeast W/3 x H/2", (arm_x, height) in design.die and (width, arm_y) in design.die
          and abs(width - arm_x - width / 3) < 0.06 and abs(arm_y - height / 2) < row_height / 2,
          "notch %.3f x %.3f um at (%.3f, %.3f)" % (width - arm_x, height - arm_y, arm_x, arm_y))
    l_area = width * height - (width - arm_x) * (height - arm_y)

    # UTILIZATION
    check("outline settings", abs(float(settings["utilization"]) - UTILIZATION) < 1e-9
          and abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) < 1e-9
          and BANK_CHANNEL <= float(settings["bank_channel"]) <= BANK_CHANNEL + CHANNEL_TOLERANCE,
          "utilization %s, aspect ratio %s, bank channel %s um"
          % (settings["utilization"], settings["aspect_ratio"], settings["bank_channel"]))
    macro_area = 0.0
    cell_area = 0.0
    tap_area = 0.0
    for component in design.components.values():
        m = masters[component[0]]
        area = m.width * m.height
        if m.kind.startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in m.kind or "ENDCAP" in m.kind or "SPACER" in m.kind:
            tap_area += area
        else:
            cell_area += area
    print("      placed utilization         %.1f%% (cells %.1f and macros %.1f um2 over L %.1f um2; taps and fillers %.1f um2 more)"
          % (100 * (cell_area + macro_area) / l_area, cell_area, macro_area, l_area, tap_area))
    if args.netlist:
        try:
            netlist = open(args.netlist).read()
        except OSError as error:
            fatal(error)
        start = 0.0
        for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, re.M):
            master = masters.get(match.group(1))
            if master is not None:
                start += master.width * master.height
        # The L was sized at the freeze, so a later netlist may fill it less but not more.
        starting = start / l_area
        frozen = float(settings["frozen_netlist_area"]) / l_area
        rounding = UTILIZATION * 2 * row_height / height + 1e-4
        check("starting utilization at the freeze", abs(frozen - UTILIZATION) <= rounding,
              "%.2f%% (%.1f um2 with macros)" % (100 * frozen, float(settings["frozen_netlist_area"])))
        check("starting utilization now", starting <= UTILIZATION + rounding,
              "%.2f%% from the netlist (%.1f um2 with macros)" % (100 * starting, start))

    # NOTCH
    intruders = []
    for x, y, x_end in design.rows:
        if intrudes((x, y, x_end, y + row_height), notch):
            intruders.append("row at y %.3f" % y)
    for name, component in design.components.items():
        if intrudes(component_box(component, masters), notch):
            intruders.append("cell %s" % name)
    for name, (net, use, shapes, direction) in design.pins.items():
        for layer, *box in shapes:
            if intrudes(box, notch):
                intruders.append("pin %s on %s" % (name, layer))
    for net, layer, box in design.special + design.wires:
        if intrudes(box, notch):
            intruders.append("%s of %s" % (layer, net))
    check("notch empty", not intruders, "%d objects%s" % (len(intruders), (", first " + intruders[0]) if intruders else ""))

    # MACROS
    macros = {name: c for name, c in design.components.items() if masters[c[0]].kind.startswith("BLOCK")}
    boxes = {name: component_box(c, masters) for name, c in macros.items()}
    expected = Counter({MACRO: 9, THIRD_MACRO: 1} if third_unit else {MACRO: 9})
    check("macro master", Counter(c[0] for c in macros.values()) == expected,
          "%d macros of %s" % (len(macros), sorted({c[0] for c in macros.values()})))
    check("macros fixed", all(c[4] in ("FIXED", "COVER") for c in macros.values()),
          "%d of %d" % (sum(c[4] in ("FIXED", "COVER") for c in macros.values()), len(macros)))
    banks = sorted((boxes[n], n) for n in macros if re.match(r"u_symbol_buffer\..*u_bank", n))
    role = {}
    for name in macros:
        found = re.match(r"u_(pilot_table|llr_store|survivor|survivor_third)\.", name)
        if found:
            role[found.group(1)] = name
    roles = 4 if third_unit else 3
    if len(banks) != 6 or len(role) != roles:
        check("macros found by name", False, "%d banks, %s" % (len(banks), sorted(role)))
    else:
        upright = all(macros[n][3] in ("N", "S", "FN", "FS") for _, n in banks)
        top = max(abs(height - box[3]) for box, _ in banks)
        check("banks upright on north edge", upright and top <= FLUSH_TOLERANCE, "worst top gap %.3f um" % top)
        sides = [pin_side(masters[macros[n][0]], macros[n][3]) for _, n in banks]
        channels = [banks[i + 1][0][0] - banks[i][0][2] for i in range(5)]
        faces = sides == ["east", "west"] * 3
        shared = all(abs(channels[i] - BANK_CHANNEL) <= CHANNEL_TOLERANCE for i in (0, 2, 4))
        backs = all(abs(channels[i]) < 0.01 for i in (1, 3))
        check("bank pairs face to face", faces, "pin sides %s" % sides)
        check("bank channels", shared and backs,
              "channels %s um, backs %s um" % (["%.3f" % channels[i] for i in (0, 2, 4)], ["%.3f" % channels[i] for i in (1, 3)]))
        south = max(boxes[n][1] for n in role.values())
        check("south macros flush", south <= FLUSH_TOLERANCE, "worst bottom gap %.3f um" % south)
        arm = all(boxes[n][2] <= arm_x + 0.01 and boxes[n][3] <= arm_y + 0.01 for n in role.values())
        check("south macros in tall arm", arm, "%s" % {r: "%.1f-%.1f" % (boxes[n][0], boxes[n][2]) for r, n in role.items()})
        survivor, llr = boxes[role["survivor"]], boxes[role["llr_store"]]
        macro_width = masters[MACRO].width
        reach = 2 * macro_width + 3 * KEEPOUT_LIMIT
        if third_unit:
            reach = macro_width + masters[THIRD_MACRO].width + float(settings["third_unit_width"]) + FLUSH_TOLERANCE
        corner = abs(survivor[2] - arm_x) <= FLUSH_TOLERANCE and arm_x - llr[2] <= reach
        east = all(pin_side(masters[macros[role[r]][0]], macros[role[r]][3]) == "east" for r in ("survivor", "llr_store"))
        check("LLR store and survivor at corner", corner and east,
              "survivor east edge %.3f, LLR store east edge %.3f, inside corner %.3f, pins %s"
              % (survivor[2], llr[2], arm_x, "east" if east else "not east"))
        if third_unit:
            third = boxes[role["survivor_third"]]
            orient = macros[role["survivor_third"]][3]
            side = pin_side(masters[THIRD_MACRO], orient)
            upright = orient in ("N", "S", "FN", "FS")
            beside = abs(survivor[0] - third[2]) <= FLUSH_TOLERANCE
            check("third survivor by survivor", upright and beside and third[1] <= FLUSH_TOLERANCE and side == "west",
                  "east edge %.3f, survivor west edge %.3f, bottom gap %.3f um, %s, pins %s"
                  % (third[2], survivor[0], third[1], orient, side))
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b]) > 0]
    check("macros do not overlap", not overlaps, "%d pairs" % len(overlaps))

    # KEEP-OUTS
    limit = float(settings["keepout_limit"])
    check("keep-out setting", abs(limit - KEEPOUT_LIMIT) < 1e-9, "%s um" % settings["keepout_limit"])
    edges = []
    for (x0, y0), (x1, y1) in zip(design.die, design.die[1:] + design.die[:1]):
        edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    gaps = []
    for name, a in boxes.items():
        for other, b in boxes.items():
            if other == name:
                continue
            if 0 < b[0] - a[2] < KEEPOUT_LIMIT and min(a[3], b[3]) > max(a[1], b[1]):
                gaps.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            if 0 < b[1] - a[3] < KEEPOUT_LIMIT and min(a[2], b[2]) > max(a[0], b[0]):
                gaps.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
        for e in edges:
            if e[1] == e[3] and min(a[2], e[2]) > max(a[0], e[0]):
                span = (max(a[0], e[0]), min(a[2], e[2]))
                if 0 < a[1] - e[1] < KEEPOUT_LIMIT:
                    gaps.append((span[0], e[1], span[1], a[1]))
                if 0 < e[1] - a[3] < KEEPOUT_LIMIT:
                    gaps.append((span[0], a[3], span[1], e[1]))
            if e[0] == e[2] and min(a[3], e[3]) > max(a[1], e[1]):
                span = (max(a[1], e[1]), min(a[3], e[3]))
                if 0 < a[0] - e[0] < KEEPOUT_LIMIT:
                    gaps.append((e[0], span[0], a[0], span[1]))
                if 0 < e[0] - a[2] < KEEPOUT_LIMIT:
                    gaps.append((a[2], span[0], e[0], span[1]))
    open_gaps = [gap for gap in gaps if gap_has_open_rows(gap, design, row_height)]
    inside = [n for n, c in design.components.items() if not masters[c[0]].kind.startswith("BLOCK")
              and any(overlap(component_box(c, masters), b) > 1e-6 for b in design.blockages)]
    fixed_inside = [n for n in inside if design.components[n][4] == "FIXED"]
    check("keep-outs", not open_gaps and not fixed_inside,
          "%d gaps under %.0f um, %d with open rows, %d fixed cells and %d movable cells over blockages"
          % (len(gaps), KEEPOUT_LIMIT, len(open_gaps), len(fixed_inside), len(inside) - len(fixed_inside)))

    # CHANNELS
    if len(banks) == 6 and len(role) == roles and third_unit:
        between = third[0] - llr[2]
        width_setting = float(settings["third_unit_width"])
        check("third unit rows", between >= KEEPOUT_LIMIT and abs(between - width_setting) <= CHANNEL_TOLERANCE,
              "%.3f um from LLR store to third survivor, setting %.3f um" % (between, width_setting))
    elif len(banks) == 6 and len(role) == 3:
        between = survivor[0] - llr[2]
        check("de-rate-matcher channel", between >= KEEPOUT_LIMIT, "%.3f um" % between)

    # PINS
    tolerance = 0.5
    placed = {}
    for name, (net, use, shapes, direction) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            check("pin %s placed" % name, False, "no shape")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        placed[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2, x0, y0, x1, y1)

    def side(name):
        layer, cx, cy, x0, y0, x1, y1 = placed[name]
        if x0 <= tolerance:
            return "west"
        if y0 <= tolerance:
            return "south"
        if abs(x1 - arm_x) <= tolerance and cy >= arm_y:
            return "notch east"
        if abs(y1 - arm_y) <= tolerance and cx >= arm_x:
            return "notch north"
        if x1 >= width - tolerance:
            return "east"
        if y1 >= height - tolerance:
            return "north"
        return "inside"

    rules = [
        ("FFT pins west", r"fft_", lambda n: side(n) == "west"),
        ("sf pins tall arm east", r"sf_", lambda n: side(n) == "notch east"),
        ("sleep_req short arm north", r"sleep_req$", lambda n: side(n) == "notch north"),
        ("DCI pins south short arm", r"dci_", lambda n: side(n) == "south" and placed[n][1] >= arm_x),
        ("ring scan test south west", r"(ring_|scan_|test_)", lambda n: side(n) == "south" and placed[n][1] <= width / 2),
        ("clk rst_n near corner", r"(clk|rst_n)$", lambda n: side(n) == "south" and abs(placed[n][1] - arm_x) <= CORNER_PIN_REACH),
    ]
    for label, pattern, rule in rules:
        names = [n for n in placed if re.match(pattern, n)]
        bad = [n for n in names if not rule(n)]
        check(label, names and not bad, "%d pins%s" % (len(names), (", first miss %s (%s)" % (bad[0], side(bad[0]))) if bad else ""))

    # ROUTING LAYERS
    signal_top = max(int(l[1:]) for l in re.findall(r"M\d+", settings["signal_layers"]))
    supplies = {settings["power_net"], settings["ground_net"]}
    high = [(n, l) for n, l, _ in design.wires if re.fullmatch(r"M(\d+)", l) and int(l[1:]) > TOP_SIGNAL_LAYER]
    high += [(n, l) for n, l, _ in design.special if n not in supplies]
    high += [(n, s[0]) for n, (net, use, shapes, direction) in design.pins.items() if use not in ("POWER", "GROUND")
             for s in shapes if int(s[0][1:]) > TOP_SIGNAL_LAYER]
    check("signal layers", signal_top <= TOP_SIGNAL_LAYER and not high,
          "setting %s, %d signal shapes above M%d" % (settings["signal_layers"], len(high), TOP_SIGNAL_LAYER))

    # SHORT ARM DENSITY
    short_arm = (arm_x, 0.0, width, arm_y)
    used = 0.0
    for component in design.components.values():
        m = masters[component[0]]
        if m.kind.startswith("BLOCK") or "WELLTAP" in m.kind or "ENDCAP" in m.kind or "SPACER" in m.kind:
            continue
        used += overlap(component_box(component, masters), short_arm)
    density = used / ((width - arm_x) * arm_y)
    check("short arm density", density < SHORT_ARM_DENSITY and float(settings["short_arm_density_limit"]) <= SHORT_ARM_DENSITY,
          "%.1f%% (%.1f um2 of cells)" % (100 * density, used))

    # THIRD UNIT DENSITY
    # The unit's rows run from the LLR store's pin edge to the third survivor, as high as the LLR
    # store. Registers keep their names, so they tell whether the unit stayed in its rows.
    if third_unit and len(banks) == 6 and len(role) == roles:
        unit = (llr[2], 0.0, third[0], llr[3])
        limit = float(settings["third_unit_density_limit"])
        used = 0.0
        for component in design.components.values():
            m = masters[component[0]]
            if m.kind.startswith("BLOCK") or "WELLTAP" in m.kind or "ENDCAP" in m.kind or "SPACER" in m.kind:
                continue
            used += overlap(component_box(component, masters), unit)
        density = used / ((unit[2] - unit[0]) * (unit[3] - unit[1]))
        check("third unit density", density < limit and limit <= THIRD_UNIT_DENSITY,
              "%.1f%% (%.1f um2 of cells), limit %.0f%%" % (100 * density, used, 100 * limit))
        patterns = settings["third_unit_cells"].split()
        registers = [c for n, c in design.components.items() if "CLK" in masters[c[0]].pins
                     and not masters[c[0]].kind.startswith("BLOCK") and any(re.search(p, n) for p in patterns)]
        inside = [c for c in registers if overlap(component_box(c, masters), unit) > 0]
        share = len(inside) / len(registers) if registers else 0.0
        check("third unit in its rows", share >= THIRD_UNIT_SHARE,
              "%d of %d registers (%.1f%%)" % (len(inside), len(registers), 100 * share))

    # SPARE CELLS
    if args.spares:
        used = set()
        if args.used_spares:
            for line in open(args.used_spares):
                fields = line.split("#", 1)[0].split()
                if len(fields) == 3 and fields[1] == "Y":
                    used.add(fields[0])
            if not used:
                fatal("%s names no spare output" % args.used_spares)
        spare_cells(design, masters, settings, boxes, notch, (arm_x, 0.0, width, arm_y),
                    (llr[2], 0.0, third[0], llr[3]) if third_unit and len(banks) == 6 and len(role) == roles else None,
                    used)

    # SCAN CHAINS
    scan_chains(design, masters, settings)
    sys.exit(1 if failures else 0)


def spare_cells(design, masters, settings, macro_boxes, notch, short_arm, third_unit, used=frozenset()):
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        fatal("settings lack %s" % missing)
    prefix = settings["spare_prefix"] + "_"
    kinds = settings["spare_kinds"].split()
    tie = settings["spare_tie"]
    clusters = {}
    for name, component in design.components.items():
        if name.startswith(prefix):
            tag, _, kind = name.rpartition("_")
            clusters.setdefault(tag, {})[kind] = (name, component)
    wanted = sorted([k.lower() for k in kinds] + ["tie"])
    complete = [t for t, members in clusters.items() if sorted(members) == wanted and all(
        members[k][1][0].startswith(kind + "_") for k, kind in zip([k.lower() for k in kinds] + ["tie"], kinds + [tie]))]
    check("spare clusters complete", clusters and len(complete) == len(clusters),
          "%d of %d clusters hold %s and %s" % (len(complete), len(clusters), " ".join(kinds), tie))

    # COUNT
    logic = [c for n, c in design.components.items() if not masters[c[0]].kind.startswith("BLOCK")
             and not any(k in masters[c[0]].kind for k in ("WELLTAP", "ENDCAP", "SPACER"))
             and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    gates = sum(len(m) - 1 for m in clusters.values())
    share = gates / len(logic) if logic else 0.0
    low, high = (SPARE_SHARE * bound for bound in SPARE_SHARE_RANGE)
    check("spare cell count", low <= share <= high,
          "%d spare gates and %d tie cells, %.2f%% of %d placed cells, within %.2f%% to %.2f%%"
          % (gates, len(clusters), 100 * share, len(logic), 100 * low, 100 * high))

    # CONNECTIONS
    # Every input sits on its cluster's tie net, which the tie cell alone drives, and no output
    # drives anything. A spare gate that a metal ECO wired has every input on a driven net other
    # than the tie net, and its output drives a load.
    def driven(net, member):
        return any(m != member and (m[0] == "PIN" or (m[0] in design.components and masters[
            design.components[m[0]][0]].pins.get(m[1], ("",))[0] == "OUTPUT")) for m in design.nets.get(net, []))

    bad = []
    wired = 0
    for tag, members in clusters.items():
        tie_name = members.get("tie", (None,))[0]
        low_net = design.net_of.get((tie_name, "L")) if tie_name else None
        for kind, (name, component) in members.items():
            if kind == "tie":
                continue
            wired += name in used
            for pin, (direction, use) in masters[component[0]].pins.items():
                if use not in ("SIGNAL", "CLOCK"):
                    continue
                net = design.net_of.get((name, pin))
                if name in used:
                    if direction == "INPUT" and (net is None or net == low_net or not driven(net, (name, pin))):
                        bad.append("%s/%s of the ECO not driven" % (name, pin))
                    if direction == "OUTPUT" and (net is None or len(design.nets.get(net, [])) < 2):
                        bad.append("%s/%s of the ECO drives nothing" % (name, pin))
                    continue
                if direction == "INPUT" and (net is None or net != low_net):
                    bad.append("%s/%s not tied" % (name, pin))
                if direction == "OUTPUT" and net is not None and len(design.nets.get(net, [])) > 1:
                    bad.append("%s/%s drives %s" % (name, pin, net))
    if wired != len(used):
        bad.append("%d of %d spare gates of the ECO found" % (wired, len(used)))
        if low_net is not None and any(m[0] not in (c[0] for c in members.values()) for m in design.nets[low_net]):
            bad.append("tie net %s leaves its cluster" % low_net)
    check("spare inputs tied, outputs open", clusters and not bad,
          "%d faults%s%s" % (len(bad), (", first " + bad[0]) if bad else "",
                             ", %d spare gates wired by the ECO" % wired if used else ""))

    # PLACES
    # No spare in the notch, a macro's halo or a channel between two facing macros.
    halo = float(settings["macro_halo"])
    limit = float(settings["spare_channel_limit"])
    avoid = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes.values()]
    for a in macro_boxes.values():
        for b in macro_boxes.values():
            if 0 < b[0] - a[2] < limit and min(a[3], b[3]) > max(a[1], b[1]):
                avoid.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            if 0 < b[1] - a[3] < limit and min(a[2], b[2]) > max(a[0], b[0]):
                avoid.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
    avoid.append(notch)
    boxes = [(name, component_box(c, masters)) for m in clusters.values() for name, c in m.values()]
    misplaced = [name for name, box in boxes if any(overlap(box, a) > 1e-6 for a in avoid)]
    check("spare places", boxes and not misplaced,
          "%d cells in a halo, channel or the notch%s" % (len(misplaced), (", first " + misplaced[0]) if misplaced else ""))

    # SPREAD
    centres = [component_box(m["tie"][1], masters) for m in clusters.values() if "tie" in m]
    def inside(box, area):
        return area[0] <= (box[0] + box[2]) / 2 < area[2] and area[1] <= (box[1] + box[3]) / 2 < area[3]
    in_short = sum(inside(b, short_arm) for b in centres)
    in_third = sum(inside(b, third_unit) for b in centres) if third_unit else 0
    areas = [in_short > 0, len(centres) - in_short > 0] + ([in_third > 0] if third_unit else [])
    check("spares in both arms", all(areas),
          "%d clusters in the short arm, %d in the tall arm%s" % (in_short, len(centres) - in_short,
          (", %d of them in the third unit's rows" % in_third) if third_unit else ""))
    area = sum(overlap(box, short_arm) for _, box in boxes)
    print("      spare area in the short arm  %.1f um2" % area)
    if third_unit:
        print("      spare area in the third unit %.1f um2" % sum(overlap(box, third_unit) for _, box in boxes))


def scan_chains(design, masters, settings):
    loads = {}
    for net, members in design.nets.items():
        loads[net] = members
    driver = {}
    for net, members in design.nets.items():
        for comp, pin in members:
            if comp == "PIN":
                if pin in design.pins and design.pins[pin][3] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters[design.components[comp][0]]
            if master.pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                driver[net] = (comp, pin)
    port_direction = {}
    for net, members in design.nets.items():
        for comp, pin in members:
            if comp == "PIN":
                port_direction[pin] = net

    def is_flop(comp):
        pins = masters[design.components[comp][0]].pins
        return "CLK" in pins and "D" in pins and ("QN" in pins or "Q" in pins)

    def inputs(comp):
        m = masters[design.components[comp][0]]
        return [(p, design.net_of.get((comp, p))) for p, (d, use) in m.pins.items() if d == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def output_net(comp):
        m = masters[design.components[comp][0]]
        for p, (d, use) in m.pins.items():
            if d == "OUTPUT" and use == "SIGNAL":
                return design.net_of.get((comp, p))
        return None

    def clock_of(comp):
        net = design.net_of.get((comp, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for member in design.nets.get(net, []):
                if member[0] == "PIN":
                    return member[1]
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source[1] if source else None
            pins = dict(inputs(source[0]))
            if "CLK" in pins:
                net = pins["CLK"]
            elif len(pins) == 1:
                net = next(iter(pins.values()))
            else:
                return None
        return None

    def crossing(comp, domain):
        frontier = [design.net_of.get((comp, "D"))]
        for _ in range(4):
            following = []
            for net in frontier:
                source = driver.get(net) if net else None
                if source is None or source[0] == "PIN":
                    continue
                if is_flop(source[0]):
                    if clock_of(source[0]) != domain:
                        return True
                    continue
                following += [n for _, n in inputs(source[0]) if n]
            frontier = following
        return False

    def next_stops(net):
        """Scan inputs and scan ports reached from a net through buffers and inverters."""
        stops = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in design.nets.get(current, []):
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin, parity))
                    continue
                m = masters[design.components[comp][0]]
                if pin == "SI":
                    stops.append((comp, pin, parity))
                elif len(inputs(comp)) == 1 and not is_flop(comp) and re.match(r"(BUF|INV|HB)", m.name):
                    stack.append((output_net(comp), parity ^ m.name.startswith("INV")))
        return stops

    scan_flops = {c for c in design.components if "SI" in masters[design.components[c][0]].pins}
    chained = set()
    clk_chains = int(settings["scan_clk_chains"])
    ring_chain = int(settings["scan_ring_chain"])
    check("chain settings", clk_chains == CLK_CHAINS and ring_chain == RING_CHAIN,
          "%d clk chains, ring chain on port %d" % (clk_chains, ring_chain))
    lengths = []
    for index in range(CLK_CHAINS + 1):
        domain = "ring_clk" if index == RING_CHAIN else "clk"
        port = "scan_in[%d]" % index
        net = port_direction.get(port)
        chain = []
        parity = 0
        problem = None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                problem = "net %s reaches %d scan stops" % (net, len(stops))
                break
            comp, pin, flip = stops[0]
            if comp == "PIN":
                if pin != "scan_out[%d]" % index:
                    problem = "ends at %s" % pin
                parity ^= flip
                break
            if comp in chained or comp in chain:
                problem = "%s is in two chains" % comp
                break
            chain.append(comp)
            parity ^= flip ^ ("QN" in masters[design.components[comp][0]].pins)
            net = design.net_of.get((comp, "QN")) or design.net_of.get((comp, "Q"))
        else:
            problem = problem or "%s is not connected" % port
        if problem is None and not chain:
            problem = "no flops"
        if problem is None:
            wrong = [c for c in chain if clock_of(c) != domain]
            if wrong:
                problem = "%d flops not on %s, first %s" % (len(wrong), domain, wrong[0])
            elif crossing(chain[-1], domain):
                problem = "ends on a crossing first stage %s" % chain[-1]
        chained.update(chain)
        lengths.append(len(chain))
        check("chain %d" % index, problem is None,
              "%s, %d flops, %s end to end%s" % (domain, len(chain), "inverting" if parity else "true",
                                                  ("; " + problem) if problem else ""))
    missing = scan_flops - chained
    check("every scan flop chained", not missing,
          "%d of %d%s" % (len(scan_flops) - len(missing), len(scan_flops), (", first missing " + sorted(missing)[0]) if missing else ""))
    return lengths


if __name__ == "__main__":
    main()
