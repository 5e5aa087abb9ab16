#!/usr/bin/env python3
"""Metal-only change of release 2.0's final DEF: connections, routing scratch and splice."""
import argparse
import re
import sys

CHANGE_LAYERS = ("M1", "M2", "M3", "M4")


def fail(message):
    sys.exit("readback_def: " + message)


def unescape(name):
    return name.replace("\\", "")


# DEF SECTIONS
def split_sections(text, name):
    start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if start is None or end is None:
        fail("no %s section" % name)
    return text[:start.start()], text[start.end():end.start()], text[end.end():]


def split_entries(body):
    entries = []
    for chunk in re.split(r"\n(?=    - )", "\n" + body.rstrip("\n")):
        if chunk.strip():
            entries.append(chunk.lstrip("\n"))
    return entries


def entry_name(entry):
    match = re.match(r"    - (\S+)", entry)
    if match is None:
        fail("unreadable entry: %s" % entry[:80])
    return unescape(match.group(1))


def split_routing(entry):
    """Header (name, connections, properties) and the routing text after + ROUTED."""
    index = entry.find("+ ROUTED")
    if index < 0:
        return entry.rstrip().rstrip(";").rstrip(), ""
    routing = entry[index + len("+ ROUTED"):].rstrip().rstrip(";")
    if re.search(r"\+ (?!ROUTED)", routing):
        fail("net %s has a property after its routing" % entry_name(entry))
    return entry[:index].rstrip(), routing


def connections(header):
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header)]


# ROUTING ELEMENTS
TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def elements(routing):
    """Each wiring element as (layer, rule flags, points, vias, rects), with * resolved."""
    result = []
    for text in re.split(r"\bNEW\b", routing):
        text = text.strip()
        if not text:
            continue
        layer, rest = text.split(None, 1) if " " in text else (text, "")
        taper = False
        points = []
        vias = []
        rects = []
        last = None
        for match in TOKEN.finditer(rest):
            x, y, ext, rx1, ry1, rx2, ry2, word = match.groups()
            if x is not None:
                px = last[0] if x == "*" else int(x)
                py = last[1] if y == "*" else int(y)
                if ext is not None:
                    fail("wire extension values are not handled")
                last = (px, py)
                points.append(last)
            elif rx1 is not None:
                rects.append((last[0] + int(rx1), last[1] + int(ry1), last[0] + int(rx2), last[1] + int(ry2)))
            elif word == "TAPER":
                taper = True
            elif word in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
                fail("wiring keyword %s is not handled" % word)
            else:
                vias.append((word, last))
        result.append((layer, taper, points, vias, rects))
    return result


def routing_layers(routing, via_layers):
    used = set()
    for layer, _taper, points, vias, rects in elements(routing):
        if len(points) > 1 or rects:
            used.add(layer)
        for via, _point in vias:
            used.update(via_layers.get(via, {via}))
    return used


# TECHNOLOGY
def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(r"\s*END\s+%s\b" % re.escape(layer or "-"), line):
            layer = None
    return widths


def via_layers_of(tech_lef, def_text):
    """Metal and cut layers of every via, from the technology LEF and the DEF's own VIAS."""
    layers = {}
    via = None
    for line in open(tech_lef):
        match = re.match(r"\s*VIA\s+(\S+)", line)
        if match:
            via = match.group(1)
            layers[via] = set()
            continue
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match and via:
            layers[via].add(match.group(1))
        if via and re.match(r"\s*END\s+%s\b" % re.escape(via), line):
            via = None
    _head, body, _tail = split_sections(def_text, "VIAS")
    for entry in split_entries(body):
        name = entry_name(entry)
        found = set(re.findall(r"\+ RECT (\S+)", entry))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if match:
            found.update(match.groups())
        layers[name] = found
    return layers


def ndr_widths(def_text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", def_text, re.M | re.S)
    if match:
        for rule in re.split(r"\n(?=    - )", match.group(1)):
            name = re.search(r"- (\S+)", rule)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


# HELD NETS AS SPECIAL WIRING
def special_entry(entry, widths, rules, units):
    header, routing = split_routing(entry)
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    rule = rules.get(rule_match.group(1), {}) if rule_match else {}
    lines = []
    rects = []
    for layer, taper, points, vias, boxes in elements(routing):
        width = rule.get(layer) if rule and not taper and layer in rule else int(round(widths[layer] * units))
        half = width // 2
        for first, second in zip(points, points[1:]):
            lines.append("%s %d ( %d %d %d ) ( %d %d %d )" % (layer, width, first[0], first[1], half,
                                                            second[0], second[1], half))
        for via, point in vias:
            lines.append("%s 0 ( %d %d ) %s" % (layer, point[0], point[1], via))
        for box in boxes:
            rects.append("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box))
    text = header
    if lines:
        text += "\n      + ROUTED " + "\n      NEW ".join(lines)
    for rect in rects:
        text += "\n      " + rect
    return text + " ;"


# CHANGE LIST
def read_changes(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            fail("%s:%d: expected cell, pin and net" % (path, number))
        changes.append(tuple(fields))
    if not changes:
        fail("%s lists no change" % path)
    return changes


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def apply_changes(entries, changes, via_layers):
    """Moves each listed pin to its net, and returns the names of every net whose pins changed."""
    by_name = {entry_name(entry): index for index, entry in enumerate(entries)}
    pin_net = {}
    for index, entry in enumerate(entries):
        for conn in connections(split_routing(entry)[0]):
            pin_net[conn] = entry_name(entry)
    changed = set()
    new_nets = []
    for cell, pin, net in changes:
        old = pin_net.get((cell, pin))
        if old == net:
            fail("%s/%s is already on %s" % (cell, pin, net))
        if old is not None:
            header, routing = split_routing(entries[by_name[old]])
            pattern = r"\s*\( %s %s \)" % (re.escape(escape(cell)), re.escape(pin))
            header, count = re.subn(pattern, "", header)
            if count != 1:
                fail("%s/%s not found once on %s" % (cell, pin, old))
            entries[by_name[old]] = header + ("\n      + ROUTED" + routing if routing else "") + " ;"
            changed.add(old)
        if net not in by_name:
            entries.append("    - %s + USE SIGNAL ;" % escape(net))
            by_name[net] = len(entries) - 1
            new_nets.append(net)
        header, routing = split_routing(entries[by_name[net]])
        head, _sep, props = header.partition(" + ")
        header = head + " ( %s %s )" % (escape(cell), pin) + (" + " + props if props else "")
        entries[by_name[net]] = header + ("\n      + ROUTED" + routing if routing else "") + " ;"
        pin_net[(cell, pin)] = net
        changed.add(net)
    for name in sorted(changed):
        header, routing = split_routing(entries[by_name[name]])
        used = routing_layers(routing, via_layers)
        above = sorted(used - set(CHANGE_LAYERS) - {"V1", "V2", "V3"})
        if above:
            fail("net %s has wiring on %s, which the change may not touch" % (name, " ".join(above)))
        if len(connections(header)) < 2:
            fail("net %s is left with %d pins" % (name, len(connections(header))))
        entries[by_name[name]] = header + " ;"
    return changed, new_nets


def join_nets(head, entries, tail):
    return head + "NETS %d ;\n" % len(entries) + "\n".join(entries) + "\nEND NETS\n" + tail


# COMMANDS
def command_edit(args):
    text = open(args.def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(args.tech_lef)
    via_layers = via_layers_of(args.tech_lef, text)
    head, body, tail = split_sections(text, "NETS")
    entries = split_entries(body)
    changed, new_nets = apply_changes(entries, read_changes(args.changes), via_layers)

    # The patched DEF keeps every other net's text as it was.
    with open(args.patched, "w") as out:
        out.write(join_nets(head, entries, tail))

    # The scratch DEF holds only the changed nets as routable nets. Every other net becomes
    # special wiring, which the router neither moves nor reroutes.
    rules = ndr_widths(text)
    held = []
    routable = []
    for entry in entries:
        if entry_name(entry) in changed:
            routable.append(entry)
        else:
            held.append(special_entry(entry, widths, rules, units))
    special_head, special_body, special_tail = split_sections(head, "SPECIALNETS")
    power = split_entries(special_body)
    scratch_head = special_head + "SPECIALNETS %d ;\n" % (len(power) + len(held)) + "\n".join(power + held) \
        + "\nEND SPECIALNETS\n" + special_tail
    with open(args.scratch, "w") as out:
        out.write(join_nets(scratch_head, routable, tail))
    with open(args.nets, "w") as out:
        for name in sorted(changed):
            out.write("%s %s\n" % (name, "new" if name in new_nets else "changed"))
    print("%d nets change, %d of them new; %d nets held as special wiring" % (len(changed), len(new_nets), len(held)))


def command_splice(args):
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = [line.split()[0] for line in open(args.nets) if line.strip()]
    via_layers = via_layers_of(args.tech_lef, routed)
    head, body, tail = split_sections(patched, "NETS")
    entries = split_entries(body)
    _rhead, routed_body, _rtail = split_sections(routed, "NETS")
    routed_entries = {entry_name(entry): entry for entry in split_entries(routed_body)}
    index = {entry_name(entry): number for number, entry in enumerate(entries)}
    for name in changed:
        if name not in routed_entries:
            fail("net %s is missing from the routed DEF" % name)
        new = routed_entries[name]
        header, routing = split_routing(new)
        if not routing:
            fail("net %s was not routed" % name)
        if sorted(connections(header)) != sorted(connections(split_routing(entries[index[name]])[0])):
            fail("net %s has other pins in the routed DEF" % name)
        used = routing_layers(routing, via_layers)
        outside = sorted(used - set(CHANGE_LAYERS) - {"V1", "V2", "V3"})
        if outside:
            fail("net %s was routed on %s" % (name, " ".join(outside)))
        entries[index[name]] = new

    # Vias that the router generated are added to the VIAS section.
    vias_head, vias_body, vias_tail = split_sections(head, "VIAS")
    known = {entry_name(entry) for entry in split_entries(vias_body)}
    _h, routed_vias, _t = split_sections(routed, "VIAS")
    added = [entry for entry in split_entries(routed_vias) if entry_name(entry) not in known]
    used_vias = set()
    for name in changed:
        for _layer, _taper, _points, vias, _rects in elements(split_routing(entries[index[name]])[1]):
            used_vias.update(via for via, _point in vias)
    added = [entry for entry in added if entry_name(entry) in used_vias]
    if added:
        vias = split_entries(vias_body) + added
        head = vias_head + "VIAS %d ;\n" % len(vias) + "\n".join(vias) + "\nEND VIAS\n" + vias_tail
    with open(args.out, "w") as out:
        out.write(join_nets(head, entries, tail))
    print("%d nets spliced, %d vias added" % (len(changed), len(added)))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    edit = sub.add_parser("edit")
    edit.add_argument("def_in")
    edit.add_argument("--changes", required=True)
    edit.add_argument("--tech-lef", required=True)
    edit.add_argument("--patched", required=True)
    edit.add_argument("--scratch", required=True)
    edit.add_argument("--nets", required=True)
    splice = sub.add_parser("splice")
    splice.add_argument("patched")
    splice.add_argument("routed")
    splice.add_argument("--nets", required=True)
    splice.add_argument("--tech-lef", required=True)
    splice.add_argument("--out", required=True)
    args = parser.parse_args()
    {"edit": command_edit, "splice": command_splice}[args.command](args)


if __name__ == "__main__":
    main()
