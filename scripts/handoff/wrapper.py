# Wrapper netlist that places a hardened level as a macro

import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
CLOCK_PINS = ("clk", "pclk")
APB_PINS = re.compile(r"^(apb_|presetn$|scan_(in|out)\[35\]$)")


def read_pins(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not macro:
        sys.exit("wrapper: %s has no MACRO %s" % (path, top))
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins.append((pin.group(1), direction.group(1).lower() if direction else "input"))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write a wrapper that drives and samples every pin of a macro")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pins = read_pins(args.lef, args.top)
    clocks = [name for name, _ in pins if name in CLOCK_PINS]
    if "clk" not in clocks:
        sys.exit("wrapper: %s has no clk pin" % args.top)

    # group bus bits by their base name
    ports = {}
    for name, direction in pins:
        bit = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        ports.setdefault(base, {"direction": direction, "bits": []})["bits"].append((index, name))

    # a launch flop on each input and a capture flop on each output
    lines = ["module %s_wrapper (%s, feed);" % (args.top, ", ".join(clocks))]
    lines += ["  input %s;" % clock for clock in clocks]
    lines.append("  input feed;")
    flops = []
    connections = []
    count = 0
    for base, port in sorted(ports.items()):
        if base in CLOCK_PINS:
            connections.append("    .%s(%s)" % (base, base))
            continue
        nets = []
        for index, name in sorted(port["bits"], key=lambda bit: -1 if bit[0] is None else bit[0]):
            net = "w_%s" % re.sub(r"\W", "_", name)
            clock = "pclk" if APB_PINS.match(name) and "pclk" in clocks else "clk"
            lines.append("  wire %s;" % net)
            if port["direction"] == "output":
                lines.append("  wire q_%s;" % net)
                flops.append("  %s capture_%d (.CLK(%s), .D(%s), .QN(q_%s));" % (FLOP, count, clock, net, net))
            else:
                flops.append("  %s launch_%d (.CLK(%s), .D(feed), .QN(%s));" % (FLOP, count, clock, net))
            count += 1
            nets.append((index, net))
        if nets[0][0] is None:
            connections.append("    .%s(%s)" % (base, nets[0][1]))
        else:
            connections.append("    .%s({%s})" % (base, ", ".join(net for _, net in sorted(nets, reverse=True))))
    lines += flops
    lines.append("  %s u_block (\n%s\n  );" % (args.top, ",\n".join(connections)))
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrapper: %s with %d flops around %s, clocks %s" % (args.out, count, args.top, " ".join(clocks)))


if __name__ == "__main__":
    main()
