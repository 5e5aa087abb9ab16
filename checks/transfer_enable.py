#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

REGISTER = "u_config_sync.transfer"
RING_CLOCK = "ring_clk"

# Flops whose output changes only at their clock edge
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
OTHER_STORAGE = {
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
    "$sr", "$ff", "$mem", "$mem_v2",
}
IGNORED = {"$scopeinfo", "$print", "$check"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}


class InputError(Exception):
    pass


# YOSYS
def run_yosys(args, build):
    blackboxes = []
    for model in args.model:
        blackboxes += re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M)

    read = ["read_slang", "--threads", "1", "-D", "SYNTHESIS", "--ignore-assertions",
            "--keep-hierarchy", "--no-implicit-memories", "--top", args.top]
    for name in blackboxes:
        read += ["--blackboxed-module", name]
    read += args.model + args.rtl

    # Enables are split from the data so that the walk can start at them
    netlist = build / "transfer_enable.json"
    script = [
        " ".join(read),
        f"hierarchy -check -top {args.top}",
        "proc",
        "flatten",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (build / "transfer_enable.ys").write_text("\n".join(script) + "\n")
    log = build / "yosys.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run([args.yosys, "-q", "-l", str(log), "-s", str(build / "transfer_enable.ys")],
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise InputError(f"cannot run {args.yosys}: {error.strerror}")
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
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.nets = module["netnames"]

        self.names = {}
        for name, net in sorted(self.nets.items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        self.port_bits = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_bits[bit] = name

        self.driver = {}
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions")
            if not directions:
                raise InputError(f"cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            raise InputError(f"net {self.name(bit)} has two drivers")
                        self.driver[bit] = (name, port, index)

    def name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    # Inputs of the combinational cell that drives a bit, or a reason why the walk stops there
    def step(self, bit, ring_clock):
        if not isinstance(bit, int):
            return [], None
        if bit in self.port_bits:
            return None, f"top input {self.port_bits[bit]}"
        if bit not in self.driver:
            return None, "an undriven net"
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in SYNC_FLOPS:
            if connections["CLK"] != [ring_clock]:
                return None, f"a {kind} on another clock"
            return [], None
        if kind in OTHER_STORAGE:
            return None, f"a {kind}, whose output can change between clock edges"
        if not kind.startswith("$"):
            return None, f"an output of cell {kind}"
        if kind in BITWISE:
            picked = []
            for pin in ("A", "B"):
                source = connections.get(pin)
                if source:
                    signed = cell["parameters"].get(pin + "_SIGNED", "0").endswith("1")
                    if index < len(source):
                        picked.append(source[index])
                    elif signed:
                        picked.append(source[-1])
            return picked + connections.get("S", []), None
        return [source for pin, bits in connections.items()
                if cell["port_directions"][pin] == "input" for source in bits], None


def foreign_sources(netlist, starts, ring_clock):
    # Breadth-first from all pins at once, so that each source is reported once with a shortest path
    parent = {start: None for start in starts}
    queue = list(parent)
    found = []
    flops = set()
    for bit in queue:
        sources, reason = netlist.step(bit, ring_clock)
        if reason:
            found.append((bit_path(netlist, parent, bit), reason))
            continue
        if bit in netlist.driver and netlist.cells[netlist.driver[bit][0]]["type"] in SYNC_FLOPS:
            flops.add(netlist.name(bit))
        for source in sources:
            if isinstance(source, int) and source not in parent:
                parent[source] = bit
                queue.append(source)
    return found, flops


# Named nets from the pin to the source
def bit_path(netlist, parent, bit):
    path = []
    while bit is not None:
        name = netlist.name(bit)
        if "$" not in name or not path:
            path.append(name)
        bit = parent[bit]
    return path[::-1]


def check(netlist):
    if RING_CLOCK not in netlist.ports:
        raise InputError(f"clock port {RING_CLOCK} missing from the top")
    ring_clock = netlist.ports[RING_CLOCK]["bits"][0]
    if REGISTER not in netlist.nets:
        raise InputError(f"no net {REGISTER} in the netlist")
    bits = netlist.nets[REGISTER]["bits"]

    errors = []
    flops = set()
    for index, bit in enumerate(bits):
        label = f"{REGISTER}[{index}]"
        if not isinstance(bit, int) or bit not in netlist.driver:
            errors.append(f"ERROR {label} has no driver")
            continue
        name, port, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] != "$dffe" or port != "Q":
            errors.append(f"ERROR {label} is driven by a {cell['type']}, not by an unreset flop with a load enable")
            continue
        if cell["connections"]["CLK"] != [ring_clock]:
            errors.append(f"ERROR {label} is not clocked by {RING_CLOCK}")
            continue
        flops.add(name)

    # Load enable and data of every bit
    reached = {}
    for pin in ("EN", "D"):
        starts = {bit for name in flops for bit in netlist.cells[name]["connections"][pin] if isinstance(bit, int)}
        found, reached[pin] = foreign_sources(netlist, starts, ring_clock)
        for path, reason in found:
            errors.append(f"ERROR {REGISTER} pin {pin} reaches {reason}: " + " <- ".join([pin] + path))

    if not flops:
        raise InputError(f"no unreset flop with a load enable drives {REGISTER}: {errors[0] if errors else 'no bits'}")
    print(f"transfer-enable: {len(bits)} bits of {REGISTER} in {len(flops)} flop cells, "
          f"{len(reached['D'])} {RING_CLOCK} flop bits feed the data")
    print(f"  enable from {', '.join(sorted(reached['EN'])) or 'no flop'}")
    return len(bits), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", nargs="*", help="RTL files, by default those of the design file")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="file of a blackboxed cell or macro")
    parser.add_argument("--build", default="build/checks/transfer")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    started = time.monotonic()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        args.top = design["top"]
        args.rtl = args.rtl or design["files"]
        netlist = Netlist(run_yosys(args, build), args.top)
        width, errors = check(netlist)
    except InputError as error:
        print(f"transfer-enable: {error}")
        print("FAIL transfer-enable")
        return 1
    except Exception as error:
        print(f"transfer-enable: cannot read the input: {error!r}")
        print("FAIL transfer-enable")
        return 1

    seconds = time.monotonic() - started
    for line in errors[:20]:
        print(line)
    if len(errors) > 20:
        print(f"... {len(errors) - 20} more")
    if errors:
        print(f"FAIL transfer-enable ({args.top}, {len(errors)} errors, {seconds:.0f} s)")
        return 1
    print(f"PASS transfer-enable ({args.top}, {width} bits load from {RING_CLOCK} flops only, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
