#!/usr/bin/env python3
import argparse
import collections
import json
import re
import subprocess
import sys
import time
from pathlib import Path

GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_TEST_ENABLE = "SE"
SCAN_ENABLE = "scan_en"
GATE_OUTPUT = "GCLK"
RESET_MARK = "gated_reset_source"

# Clock pin and checked pins
STORAGE = {
    "$dff": ("CLK", ["D"]),
    "$dffe": ("CLK", ["D", "EN"]),
    "$dlatch": ("EN", ["D"]),
}
RESET_STORAGE = {
    "$adff": ("CLK", ["D", "ARST"]),
    "$adffe": ("CLK", ["D", "EN", "ARST"]),
    "$sdff": ("CLK", ["D", "SRST"]),
    "$sdffe": ("CLK", ["D", "EN", "SRST"]),
    "$sdffce": ("CLK", ["D", "EN", "SRST"]),
    "$aldff": ("CLK", ["D", "ALOAD", "AD"]),
    "$aldffe": ("CLK", ["D", "EN", "ALOAD", "AD"]),
    "$dffsr": ("CLK", ["D", "SET", "CLR"]),
    "$dffsre": ("CLK", ["D", "EN", "SET", "CLR"]),
    "$adlatch": ("EN", ["D", "ARST"]),
    "$dlatchsr": ("EN", ["D", "SET", "CLR"]),
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
WORDWISE = {
    "$neg", "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$eq", "$ne",
    "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$pmux", "$bmux", "$demux", "$concat", "$slice",
    "$lut", "$sop", "$tribuf", "$bweqx", "$alu", "$lcu", "$macc", "$fa",
}
IGNORED = {"$scopeinfo", "$print", "$check"}


class InputError(Exception):
    pass


# YOSYS
def run_yosys(args, build):
    blackboxes = []
    for model in args.model:
        blackboxes += re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M)
    if GATE_CELL not in blackboxes:
        raise InputError(f"no model file defines {GATE_CELL}")

    read = ["read_slang", "--threads", "1", "-D", "SYNTHESIS", "--ignore-assertions",
            "--keep-hierarchy", "--no-implicit-memories", "--top", args.top]
    for name in blackboxes:
        read += ["--blackboxed-module", name]
    read += args.model + args.rtl

    # Mark the reset synchronizer outputs before the hierarchy is lost. The frontend names each
    # instance's module reset_sync$<path>.
    netlist = build / "gated_reset.json"
    script = [
        " ".join(read),
        f"hierarchy -check -top {args.top}",
        f"setattr -set {RESET_MARK} 1 reset_sync/o:* reset_sync$*/o:*",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (build / "gated_reset.ys").write_text("\n".join(script) + "\n")
    log = build / "yosys.log"
    with open(log, "w") as handle:
        status = subprocess.run([args.yosys, "-q", "-l", str(log), "-s", str(build / "gated_reset.ys")],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = log.read_text().splitlines()[-15:]
        raise InputError("yosys exited with %d, see %s\n%s" % (status, log, "\n".join(tail)))
    return json.loads(netlist.read_text())


# NETLIST
class Netlist:
    def __init__(self, data, top):
        if top not in data.get("modules", {}):
            raise InputError(f"top {top} missing from the netlist")
        module = data["modules"][top]
        self.blackboxes = {name for name, body in data["modules"].items()
                           if name != top and body.get("attributes", {}).get("blackbox")}
        self.cells = module["cells"]
        self.ports = module["ports"]

        self.names = {}
        self.public = set()
        self.reset_bits = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if not net["hide_name"]:
                        self.public.add(bit)
            if RESET_MARK in net.get("attributes", {}):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        self.reset_bits.setdefault(bit, name)

        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if not kind.startswith("$") and kind not in self.blackboxes:
                raise InputError(f"cell {name} of unknown type {kind}")
            if kind.startswith("$") and kind not in STORAGE and kind not in RESET_STORAGE \
                    and kind not in BITWISE and kind not in WORDWISE:
                raise InputError(f"cell {name} of unhandled type {kind}")
            directions = cell.get("port_directions")
            if not directions or set(directions) != set(cell["connections"]):
                raise InputError(f"cell {name} ({kind}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions[port] == "input":
                    continue
                if directions[port] != "output":
                    raise InputError(f"cell {name} port {port} is {directions[port]}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver:
                        raise InputError(f"net {self.name(bit)} has two drivers")
                    self.driver[bit] = (name, port, index)

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def flop_name(self, cell_name, index):
        name = cell_name.removeprefix("$flatten\\").replace(".\\", ".").replace("$driver$", "")
        if "$" in name or "\\" in name:
            return self.name(self.cells[cell_name]["connections"]["Q"][index])
        return name if len(self.cells[cell_name]["connections"]["Q"]) == 1 else f"{name}[{index}]"

    def inputs(self, bit):
        if bit not in self.driver:
            return None
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        if kind in STORAGE or kind in RESET_STORAGE or kind in self.blackboxes:
            return None
        connections = cell["connections"]
        if kind in BITWISE:
            picked = []
            for pin in ("A", "B"):
                if pin in connections:
                    source = connections[pin]
                    signed = cell["parameters"].get(pin + "_SIGNED", "0").endswith("1")
                    if index < len(source):
                        picked.append(source[index])
                    elif signed and source:
                        picked.append(source[-1])
            return picked + connections.get("S", [])
        return [bit for pin, bits in connections.items()
                if cell["port_directions"][pin] == "input" for bit in bits]


# CONES
def gate_of_clock(netlist, clock_bit, memo):
    if clock_bit in memo:
        return memo[clock_bit]
    found = set()
    seen = {clock_bit}
    stack = [clock_bit]
    while stack:
        bit = stack.pop()
        if bit in netlist.driver:
            name, port, _ = netlist.driver[bit]
            if netlist.cells[name]["type"] == GATE_CELL and port == GATE_OUTPUT:
                found.add(name)
                continue
        for source in netlist.inputs(bit) or []:
            if isinstance(source, int) and source not in seen:
                seen.add(source)
                stack.append(source)
    memo[clock_bit] = frozenset(found)
    return memo[clock_bit]


def reset_path(netlist, start, memo):
    if start in memo:
        return memo[start]
    parent = {start: None}
    queue = collections.deque([start])
    hit = None
    while queue:
        bit = queue.popleft()
        if bit in netlist.reset_bits:
            hit = bit
            break
        for source in netlist.inputs(bit) or []:
            if isinstance(source, int) and source not in parent:
                parent[source] = bit
                queue.append(source)
    path = None
    if hit is not None:
        path = []
        while hit is not None:
            if hit in netlist.public or not path:
                path.append(netlist.name(hit))
            hit = parent[hit]
    memo[start] = path
    return path


def leaves(netlist, start):
    seen = {start}
    stack = [start]
    found = set()
    while stack:
        bit = stack.pop()
        sources = netlist.inputs(bit)
        if sources is None or bit in netlist.reset_bits:
            found.add(bit)
            continue
        for source in sources:
            if isinstance(source, int) and source not in seen:
                seen.add(source)
                stack.append(source)
    return found


def add_reset_copies(netlist):
    # A flop that loads nothing but a reset is a delayed copy of it and counts as a reset too
    candidates = []
    for name, cell in netlist.cells.items():
        if cell["type"] in STORAGE:
            for index, data in enumerate(cell["connections"]["D"]):
                found = leaves(netlist, data) if isinstance(data, int) else set()
                if found:
                    candidates.append((name, index, found))

    copies = 0
    changed = True
    while changed:
        changed = False
        for name, index, found in candidates:
            output = netlist.cells[name]["connections"]["Q"][index]
            if output not in netlist.reset_bits and found <= netlist.reset_bits.keys():
                netlist.reset_bits[output] = netlist.flop_name(name, index)
                copies += 1
                changed = True
    return copies


def check(netlist, reset_ports):
    for port in reset_ports:
        if port not in netlist.ports:
            raise InputError(f"reset port {port} missing from the top")
        for bit in netlist.ports[port]["bits"]:
            netlist.reset_bits.setdefault(bit, port)
    if not any(name not in reset_ports for name in netlist.reset_bits.values()):
        raise InputError("no reset synchronizer output found")
    sources = sorted({netlist.name(bit) for bit in netlist.reset_bits})
    copies = add_reset_copies(netlist)
    gates = sorted(name for name, cell in netlist.cells.items() if cell["type"] == GATE_CELL)
    print(f"gated-reset: {len(gates)} clock gates, reset sources {', '.join(sources)} "
          f"and {copies} flop bits that copy them")
    if not gates:
        raise InputError(f"no {GATE_CELL} cell in the netlist")

    # GATED FLOPS
    clock_memo = {}
    path_memo = {}
    bits_per_gate = collections.Counter()
    macros_per_gate = collections.Counter()
    errors = []
    total = 0
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in netlist.blackboxes and kind != GATE_CELL:
            for pin in ("clk", "CLK", "clock"):
                for bit in connections.get(pin, []):
                    for gate in gate_of_clock(netlist, bit, clock_memo):
                        macros_per_gate[gate] += 1
            continue
        if kind not in STORAGE and kind not in RESET_STORAGE:
            continue
        clock, pins = STORAGE.get(kind) or RESET_STORAGE[kind]
        found = gate_of_clock(netlist, connections[clock][0], clock_memo)
        if not found:
            continue

        label = "+".join(sorted(found))
        for index in range(len(connections["Q"])):
            flop = netlist.flop_name(name, index)
            total += 1
            bits_per_gate[label] += 1
            if kind in RESET_STORAGE:
                errors.append(f"ERROR {flop} (behind {label}) is a {kind} with its own reset")
                continue
            for pin in pins:
                bits = connections[pin]
                picked = [bits[index]] if len(bits) == len(connections["Q"]) and pin in ("D", "AD") else bits
                paths = [reset_path(netlist, bit, path_memo) for bit in picked if isinstance(bit, int)]
                path = next((path for path in paths if path), None)
                if path:
                    errors.append(f"ERROR {flop} (behind {label}) pin {pin} reaches reset {path[0]}: "
                                  + " <- ".join([pin] + path[::-1]))
                    break

    # TEST ENABLES
    # Every gate must open in scan shift, so its test enable is the scan enable port itself.
    if SCAN_ENABLE not in netlist.ports:
        raise InputError(f"scan enable port {SCAN_ENABLE} missing from the top")
    scan_bits = netlist.ports[SCAN_ENABLE]["bits"]
    for gate in gates:
        test_enable = netlist.cells[gate]["connections"].get(GATE_TEST_ENABLE)
        if test_enable != scan_bits:
            source = netlist.name(test_enable[0]) if test_enable and isinstance(test_enable[0], int) else test_enable
            errors.append(f"ERROR {gate} pin {GATE_TEST_ENABLE} is {source}, not the port {SCAN_ENABLE}")

    for gate in gates:
        line = f"  {gate}: {bits_per_gate[gate]} flop bits"
        if macros_per_gate[gate]:
            line += f", {macros_per_gate[gate]} macros"
        print(line)
    for label in sorted(set(bits_per_gate) - set(gates)):
        print(f"  {label}: {bits_per_gate[label]} flop bits")
    if total == 0:
        raise InputError("no flop is clocked through a clock gate")
    return total, len(gates), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", nargs="*", help="RTL files, by default those of the design file")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="file of a blackboxed cell")
    parser.add_argument("--build", default="build/checks/gated")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    started = time.monotonic()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        args.top = design["top"]
        args.rtl = args.rtl or design["files"]
        reset_ports = [entry["port"] for entry in [design["reset"]] + design.get("more_resets", [])]
        netlist = Netlist(run_yosys(args, build), args.top)
        failures = check(netlist, reset_ports)
    except InputError as error:
        print(f"gated-reset: {error}")
        print("FAIL gated-reset")
        return 1
    except Exception as error:
        print(f"gated-reset: cannot read the input: {error!r}")
        print("FAIL gated-reset")
        return 1

    seconds = time.monotonic() - started
    total, gates, errors = failures
    for line in errors[:20]:
        print(line)
    if len(errors) > 20:
        print(f"... {len(errors) - 20} more")
    if errors:
        print(f"FAIL gated-reset ({len(errors)} errors, {total} gated flop bits, {seconds:.0f} s)")
        return 1
    print(f"PASS gated-reset ({total} gated flop bits behind {gates} clock gates, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
