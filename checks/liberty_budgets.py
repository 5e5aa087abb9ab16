#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

UNITS = {"time_unit": '"1ps"', "capacitive_load_unit": "1,fF"}


class Unreadable(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default


def unquote(text):
    return text.strip().strip('"')


# Every line must be a group head, a closing brace, an attribute or a comment. Continued lines
# of a table are joined first.
def read_liberty(path):
    try:
        with open(path) as channel:
            raw = channel.read().split("\n")
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    root = Group("file", path, 0)
    stack = [root]
    number = 0
    while number < len(raw):
        start = number
        text = raw[number].strip()
        number += 1
        while text.endswith("\\"):
            if number >= len(raw):
                raise Unreadable("%s:%d: table ends the file" % (path, start + 1))
            text = text[:-1] + raw[number].strip()
            number += 1
        if not text or re.fullmatch(r"/\*.*\*/", text):
            continue
        head = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", text)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.+?)\s*;", text)
        call = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if head:
            group = Group(head.group(1), unquote(head.group(2)), start + 1)
            stack[-1].groups.append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                raise Unreadable("%s:%d: brace closes no group" % (path, start + 1))
            stack.pop()
        elif simple:
            stack[-1].attributes.setdefault(simple.group(1), []).append(simple.group(2))
        elif call:
            stack[-1].attributes.setdefault(call.group(1), []).append(call.group(2))
        else:
            raise Unreadable("%s:%d: unparsed line: %s" % (path, start + 1, raw[start].strip()[:80]))
    if len(stack) != 1:
        raise Unreadable("%s: group '%s' from line %d is not closed" % (path, stack[-1].kind, stack[-1].line))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in unquote(text).split(",")]
    except ValueError:
        raise Unreadable("%s: not a list of numbers: %s" % (where, text[:60]))


class Table:
    def __init__(self, library, group, where):
        self.where = "%s, line %d" % (where, group.line)
        rows = [numbers(part, self.where) for part in re.findall(r'"[^"]*"', group.value("values", ""))]
        if not rows:
            raise Unreadable("%s: table without values" % self.where)
        self.variables = [None, None]
        if group.name == "scalar":
            self.index = [[0.0], [0.0]]
        else:
            templates = [found for found in library.children("lu_table_template") if found.name == group.name]
            if len(templates) != 1:
                raise Unreadable("%s: no template %s" % (self.where, group.name))
            template = templates[0]
            self.variables = [template.value("variable_1"), template.value("variable_2")]
            self.index = [numbers(template.value("index_1"), self.where)]
            if template.value("index_2") is not None:
                self.index.append(numbers(template.value("index_2"), self.where))
            else:
                self.index.append([0.0])
        if len(self.index[1]) == 1 and len(rows) == 1 and len(rows[0]) == len(self.index[0]) and len(self.index[0]) > 1:
            rows = [[value] for value in rows[0]]
        if len(rows) != len(self.index[0]) or any(len(row) != len(self.index[1]) for row in rows):
            raise Unreadable("%s: %d x %d values for a %d x %d template" % (
                self.where, len(rows), len(rows[0]), len(self.index[0]), len(self.index[1])))
        self.rows = rows

    # Values over first-index points up to the slew bound, each taken at the second index
    # point, or interpolated at a load.
    def over(self, slew, load=None):
        found = []
        for row_index, first in enumerate(self.index[0]):
            if first > slew + 1e-9:
                continue
            row = self.rows[row_index]
            if load is None:
                found.extend(value for column, value in zip(self.index[1], row) if column <= slew + 1e-9)
            else:
                found.append(interpolate(self.index[1], row, load))
        if not found:
            raise Unreadable("%s: no table point at a transition of %.0f ps or less" % (self.where, slew))
        return found


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if at <= points[low + 1] or low == len(points) - 2:
            share = (at - points[low]) / (points[low + 1] - points[low])
            return values[low] + share * (values[low + 1] - values[low])


VARIABLES = {
    "rise_constraint": ("related_pin_transition", "constrained_pin_transition"),
    "fall_constraint": ("related_pin_transition", "constrained_pin_transition"),
    "cell_rise": ("input_net_transition", "total_output_net_capacitance"),
    "cell_fall": ("input_net_transition", "total_output_net_capacitance"),
}


class Arc:
    def __init__(self, library, group, where):
        self.related = unquote(group.value("related_pin", ""))
        self.type = group.value("timing_type", "combinational")
        self.early = group.value("sdf_cond") is not None
        self.tables = {}
        for table in group.groups:
            if table.kind in VARIABLES:
                read = Table(library, table, where)
                expected = VARIABLES[table.kind]
                if any(found not in (None, wanted) for found, wanted in zip(read.variables, expected)):
                    raise Unreadable("%s: %s indexed by %s" % (read.where, table.kind, read.variables))
                self.tables[table.kind] = read


def read_view(path):
    library = read_liberty(path)
    for name, expected in UNITS.items():
        if library.value(name) != expected:
            raise Unreadable("%s: %s is %s, not %s" % (path, name, library.value(name), expected))
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable("%s: %d cells, one expected" % (path, len(cells)))
    if cells[0].children("bundle"):
        raise Unreadable("%s: bundle groups are not read" % path)
    pins = {}
    for pin in cells[0].children("pin") + [bit for bus in cells[0].children("bus") for bit in bus.children("pin")]:
        where = "%s pin %s" % (path, pin.name)
        if pin.name in pins:
            raise Unreadable("%s: twice" % where)
        pins[pin.name] = {
            "direction": pin.value("direction"),
            "clock": pin.value("clock") == "true",
            "arcs": [Arc(library, timing, where) for timing in pin.children("timing")],
        }
    for bus in cells[0].children("bus"):
        if bus.children("timing"):
            raise Unreadable("%s bus %s: arcs on the whole bus are not read" % (path, bus.name))
    return pins


# BUDGETS
def read_budgets(path, mode):
    try:
        with open(path, "rb") as channel:
            limits = tomllib.load(channel)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable("%s: %s" % (path, error))
    timing = limits.get("timing", {})
    clocks = {}
    for entry in timing.get("clock", []):
        if mode in entry.get("modes", [mode]):
            for name in entry["name"]:
                clocks.setdefault(name, (entry["period_ns"] * 1000.0, entry["uncertainty_ns"][1] * 1000.0))
    ports = [entry for entry in timing.get("port", []) if mode in entry.get("modes", [mode])]
    load = next((entry["load_ff"] for entry in ports if "load_ff" in entry), None)
    if load is None:
        raise Unreadable("%s: no port load for mode %s" % (path, mode))
    return clocks, ports, load


def budget(ports, name, direction, period):
    for entry in ports:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            continue
        if direction + "_ns" in entry:
            return [value * 1000.0 for value in entry[direction + "_ns"]], entry["name"]
        if direction + "_pct" in entry:
            return [value * period / 100.0 for value in entry[direction + "_pct"]], entry["name"]
    return None, None


# FIGURES
# Each figure is the worst over the table points up to the slew bound, and clock-to-output is
# taken at the sign-off load. Insertion delays enter at the end of their range that costs the
# port, because the budgets count from the mean arrival at the port registers, which the view
# does not give. The views hold no clock uncertainty, so the share of the block is the period
# less the budget and the setup uncertainty of sign-off.
def clock_insertion(pins, clock, slew):
    found = {}
    for arc in pins[clock]["arcs"]:
        if arc.type in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc.tables:
            found[arc.type] = arc.tables["cell_rise"].over(slew)
    if len(found) != 2:
        raise Unreadable("clock pin %s has no clock tree path arcs" % clock)
    return min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"])


def port_figures(pins, name, slew, load):
    pin = pins[name]
    arcs = [arc for arc in pin["arcs"] if arc.related in pins and pins[arc.related]["clock"]]
    clocks = {arc.related for arc in arcs}
    if len(clocks) != 1:
        return None
    clock = clocks.pop()
    figures = {"clock": clock}
    for arc in arcs:
        if arc.type == "setup_rising":
            figures["setup"] = max(value for kind in ("rise_constraint", "fall_constraint") if kind in arc.tables
                                   for value in arc.tables[kind].over(slew))
        elif arc.type == "hold_rising":
            figures["hold"] = max(value for kind in ("rise_constraint", "fall_constraint") if kind in arc.tables
                                  for value in arc.tables[kind].over(slew))
        elif arc.type == "rising_edge":
            values = [value for kind in ("cell_rise", "cell_fall") if kind in arc.tables
                      for value in arc.tables[kind].over(slew, load)]
            figures["early" if arc.early else "late"] = min(values) if arc.early else max(values)
        else:
            raise Unreadable("pin %s: arc %s to %s is not read" % (name, arc.type, arc.related))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Liberty port arcs against the port budgets")
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slew", type=float, default=80.0, help="largest transition read from the tables, ps")
    parser.add_argument("--untimed", default="", help="ports held by the mode, comma-separated")
    arguments = parser.parse_args()
    untimed = set(filter(None, arguments.untimed.split(",")))

    try:
        views = {}
        for item in arguments.view:
            corner, _, path = item.partition("=")
            views[corner.upper()] = read_view(path)
        clocks, budget_entries, load = read_budgets(arguments.limits, arguments.mode)
        names = set.union(*(set(pins) for pins in views.values()))
        for corner, pins in views.items():
            if set(pins) != names:
                raise Unreadable("corner %s lacks pins %s" % (corner, sorted(names - set(pins))[:5]))
        rows = {}
        misses = []
        unbudgeted = []
        first = next(iter(views.values()))
        for name in sorted(names):
            pin = first[name]
            if pin["clock"]:
                continue
            direction = {"input": "input", "output": "output"}.get(pin["direction"])
            if direction is None:
                raise Unreadable("pin %s has direction %s" % (name, pin["direction"]))
            if name in untimed:
                if any(pins[name]["arcs"] for pins in views.values()):
                    misses.append("%s is listed as held by the mode but has arcs" % name)
                continue
            figures = {corner: port_figures(pins, name, arguments.slew, load) for corner, pins in views.items()}
            if any(value is None for value in figures.values()):
                clock_names = [arc.related for arc in pin["arcs"]]
                if not clock_names:
                    misses.append("%s: no arc" % name)
                else:
                    misses.append("%s: arcs to %s, one clock expected" % (name, sorted(set(clock_names))))
                continue
            clock = figures[next(iter(figures))]["clock"]
            if clock not in clocks:
                raise Unreadable("clock %s of %s has no period for mode %s" % (clock, name, arguments.mode))
            window, group = budget(budget_entries, name, direction, clocks[clock][0])
            if window is None:
                unbudgeted.append(name)
                continue
            key = ", ".join(group)
            period, uncertainty = clocks[clock]
            share = period - window[1] - uncertainty
            for corner, found in figures.items():
                low, high = clock_insertion(views[corner], clock, arguments.slew)
                if direction == "input":
                    kind, arc = "input setup", "setup"
                    used = found.get(arc, 0.0) + high
                else:
                    kind, arc = "clock to output", "late"
                    used = found.get(arc, 0.0) - low
                if arc not in found:
                    misses.append("%s at %s: no %s arc" % (name, corner, kind))
                    continue
                margin = share - used
                slot = rows.setdefault(key, {"clock": clock, "ports": set()})
                slot["ports"].add(name)
                worst = slot.get((kind, corner))
                if worst is None or margin < worst[5]:
                    slot[(kind, corner)] = (window[1], share, found[arc], high if direction == "input" else low,
                                            used, margin, name)
                if margin < 0:
                    misses.append("%s at %s: %s misses by %.1f ps" % (name, corner, kind, -margin))

                # Hold figures are listed for the chip's own timing, and judged by sign-off on the
                # port paths, which know the reference register.
                kind, arc, worse = ("input hold", "hold", max) if direction == "input" else \
                    ("early output", "early", min)
                if arc in found:
                    listed = slot.get((kind, corner))
                    if listed is None or worse(found[arc], listed[2]) != listed[2]:
                        slot[(kind, corner)] = (window[0], None, found[arc], None, None, None, name)
        for entry in budget_entries:
            keys = [key for key in ("input_ns", "input_pct", "output_ns", "output_pct") if key in entry]
            if keys and not any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in entry["name"]):
                misses.append("budget %s matches no pin of the views" % ", ".join(entry["name"]))
    except Unreadable as error:
        print("FAIL liberty-budgets: cannot read %s" % error)
        return 2

    # TABLES
    corners = list(views)
    for key, slot in rows.items():
        period, uncertainty = clocks[slot["clock"]]
        print("\n%s: %d ports on %s, period %.1f ps, setup uncertainty %.1f ps" % (
            key, len(slot["ports"]), slot["clock"], period, uncertainty))
        print("  %-16s %-6s %8s %8s %9s %10s %8s %8s  %s" % (
            "arc", "corner", "budget", "share", "Liberty", "insertion", "used", "margin", "worst port"))
        for kind in ("input setup", "clock to output", "input hold", "early output"):
            for corner in corners:
                if (kind, corner) in slot:
                    shown = ["-" if value is None else "%.1f" % value if isinstance(value, float) else value
                             for value in (kind, corner) + slot[(kind, corner)]]
                    print("  %-16s %-6s %8s %8s %9s %10s %8s %8s  %s" % tuple(shown))
    if unbudgeted:
        print("\nports with arcs and no budget: %s" % ", ".join(unbudgeted))
    if untimed:
        print("ports held by the %s mode, without arcs: %s" % (arguments.mode, ", ".join(sorted(untimed))))
    for miss in misses:
        print("MISS %s" % miss)
    if misses:
        print("FAIL liberty-budgets (%d misses)" % len(misses))
        return 1
    print("PASS liberty-budgets (%d ports at %s, slews up to %.0f ps, load %.1f fF)" % (
        sum(len(slot["ports"]) for slot in rows.values()), " and ".join(corners), arguments.slew, load))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL liberty-budgets: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
