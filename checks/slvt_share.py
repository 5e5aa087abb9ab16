#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Taps, fillers and decaps have no threshold voltage that leaks in standby, and counting them
# would dilute the share, so they are left out of both counts. Macros are left out too.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                 "supply1", "tri", "parameter", "localparam"}


def def_masters(path):
    masters = []
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    return masters


def verilog_masters(path):
    masters = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = statement.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = verilog_masters(arguments.design)
    except OSError as error:
        print(f"slvt-share: cannot read {arguments.design}: {error}")
        print("FAIL slvt-share")
        sys.exit(1)

    flavours = collections.Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            flavours["physical"] += 1
            continue
        match = VT_SUFFIX.search(master)
        flavours[match.group(1) if match else "macro"] += 1

    counted = flavours["SL"] + flavours["L"] + flavours["R"] + flavours["SRAM"]
    if counted == 0:
        print(f"slvt-share: no standard cell found in {arguments.design}")
        print("FAIL slvt-share")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / counted
    print(f"design {arguments.design}")
    print(f"cells {counted}: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}, "
          f"SRAM Vt {flavours['SRAM']} (left out: {flavours['physical']} physical-only, {flavours['macro']} macros)")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict} slvt-share {share:.2f}% (limit {arguments.limit_pct:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
