#!/usr/bin/env python3
import re
import sys


# The miter's clock becomes a register that toggles on every step of the formal global clock.
def main():
    source, module, clock, target = sys.argv[1:5]
    text = open(source).read()
    start = text.find("module %s(" % module)
    if start < 0:
        sys.exit("toggle_clock: %s holds no module %s" % (source, module))
    header = text[start + len("module %s(" % module):text.index(");", start)]
    body = text[start:text.index("endmodule", start)]
    ports = []
    for name in (item.strip() for item in header.split(",")):
        match = re.search(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*%s\s*;" % re.escape(name), body, re.M)
        if not match:
            sys.exit("toggle_clock: no declaration of port %s" % name)
        ports.append((match.group(1), match.group(2) or "", name))
    if clock not in [name for _, _, name in ports]:
        sys.exit("toggle_clock: %s has no port %s" % (module, clock))
    kept = [port for port in ports if port[2] != clock]
    if [name for direction, _, name in kept if direction == "output"] != ["trigger"]:
        sys.exit("toggle_clock: %s must have the single output trigger" % module)

    lines = ["module toggled(%s);" % ", ".join(name for _, _, name in kept)]
    lines += ["  %s %s %s;" % port for port in kept]
    lines += ["  reg %s = 1'b0;" % clock,
              "  always @($global_clock) %s <= !%s;" % (clock, clock),
              "  %s u_miter (%s);" % (module, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)),
              "endmodule"]
    open(target, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
