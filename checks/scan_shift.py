#!/usr/bin/env python3
import argparse
import re
import sys

CLK_CHAINS = 8
RING_CHAINS = 1
MARGIN_CYCLES = 64


def fail(message):
    print(f"scan-shift: {message}")
    print("FAIL scan-shift")
    sys.exit(1)


def read_chains(report):
    chains = {}
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    for line in lines:
        match = re.match(r"chain (\d+) clock (\S+) \S+ \S+ length (\d+) end_inverter (\d)", line)
        if match:
            chains[int(match.group(1))] = {"clock": match.group(2), "length": int(match.group(3))}
    if not chains:
        fail(f"{report} lists no chain")
    clocks = [chain["clock"] for chain in chains.values()]
    if clocks.count("clk") != CLK_CHAINS or clocks.count("ring_clk") != RING_CHAINS:
        fail(f"{report} lists {clocks.count('clk')} clk and {clocks.count('ring_clk')} ring_clk chains, "
             f"expected {CLK_CHAINS} and {RING_CHAINS}")
    return chains


def count_scan_flops(netlist):
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    return len(re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", text, re.MULTILINE))


# Liberty describes the clock gates by a state table, which the derived models leave out, so
# each gate that the netlist uses gets a latch model here.
CLOCK_GATE_MODEL = """module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def prepare(arguments):
    chains = read_chains(arguments.report)
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN_CYCLES
    with open(arguments.plusargs, "w") as output:
        output.write(f"+cycles={cycles}\n")

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    gates = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE)))
    with open(arguments.clock_gates, "w") as output:
        for name in gates:
            output.write(CLOCK_GATE_MODEL.format(name=name))


def read_streams(log):
    streams = {"in": {}, "out": {}}
    done = False
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    for line in lines:
        match = re.match(r"SCAN (IN|OUT) (\d+) ([01x]+)$", line.strip())
        if match:
            streams[match.group(1).lower()][int(match.group(2))] = match.group(3)
        elif line.strip() == "SCAN DONE":
            done = True
    if not done:
        fail(f"{log} has no complete shift record")
    return streams


def delay_of(shifted_in, shifted_out, inverted):
    flip = str.maketrans("01", "10")
    expected_in = shifted_in.translate(flip) if inverted else shifted_in
    for delay in range(1, len(shifted_out) - MARGIN_CYCLES + 1):
        if shifted_out[delay:] == expected_in[:len(shifted_out) - delay]:
            return delay
    return None


def judge(arguments):
    chains = read_chains(arguments.report)
    streams = read_streams(arguments.log)
    failures = 0

    # Every scan flop must sit on a chain
    flops = count_scan_flops(arguments.netlist)
    stitched = sum(chain["length"] for chain in chains.values())
    print(f"scan flops in netlist {flops}, on chains {stitched}")
    if flops != stitched:
        print(f"  {flops - stitched} scan flops are on no chain")
        failures += 1

    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'measured':>8} {'polarity':>9}")
    for index in sorted(chains):
        chain = chains[index]
        shifted_in = streams["in"].get(index)
        shifted_out = streams["out"].get(index)
        if shifted_in is None or shifted_out is None:
            print(f"{index:>5} {chain['clock']:>8} {chain['length']:>6}  no stream in the log")
            failures += 1
            continue
        length = chain["length"]
        measured = delay_of(shifted_in, shifted_out, False)
        polarity = "true"
        if measured is None:
            measured = delay_of(shifted_in, shifted_out, True)
            polarity = "inverted" if measured is not None else "-"
        unknown = shifted_out[length:].count("x")
        shown = measured if measured is not None else "none"
        note = ""
        if unknown:
            note = f"  FAIL ({unknown} unknown samples after {length} cycles)"
        elif measured != length or polarity != "true":
            note = "  FAIL"
        print(f"{index:>5} {chain['clock']:>8} {length:>6} {shown:>8} {polarity:>9}{note}")
        if note:
            failures += 1

    if failures:
        print(f"FAIL scan-shift ({failures} failed)")
        sys.exit(1)
    print(f"PASS scan-shift ({len(chains)} chains, {stitched} flops)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("report")
    prepare_parser.add_argument("netlist")
    prepare_parser.add_argument("plusargs")
    prepare_parser.add_argument("clock_gates")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("report")
    judge_parser.add_argument("netlist")
    judge_parser.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
