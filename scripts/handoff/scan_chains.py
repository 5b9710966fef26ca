# Scan chain table of the top, from the stitching reports of both levels

import argparse
import os
import re
import sys
import tempfile

PASSING = re.compile(r"^(BUF|HB|INV)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)(?:\[(\d+)\])?$")


class Failed(Exception):
    pass


# read the chains of a stitching report
def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                if len(fields) != 5 or not fields[4].isdigit():
                    raise Failed("%s: unparsed chain line '%s'" % (path, line.strip()))
                chains.append({"in": fields[1], "out": fields[2], "clock": fields[3], "flops": int(fields[4])})
    if not chains:
        raise Failed("%s lists no chain" % path)
    return chains


# Read the cells of a netlist with their pin connections, single nets only.
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2)
        cells.append((master, name, pins))
    return cells


# Follow a net through buffers and inverters to a top port, in the given direction.
def trace(net, cells, backward):
    drivers = {}
    loads = {}
    for master, _, pins in cells:
        if PASSING.match(master) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = pins["A"]
            loads.setdefault(pins["A"], []).append(pins["Y"])
    seen = set()
    while net not in seen:
        seen.add(net)
        if PORT_BIT.match(net.lstrip("\\").strip()):
            return net.lstrip("\\").strip()
        if backward:
            if net not in drivers:
                return None
            net = drivers[net]
        else:
            onward = loads.get(net, [])
            if len(onward) != 1:
                return None
            net = onward[0]
    return None


def build(top_report, engine_report, netlist, engines):
    top_chains = read_chains(top_report)
    engine_chains = {chain["in"]: chain for chain in read_chains(engine_report)}
    cells = read_netlist(netlist)
    rows = []
    faults = []
    for chain in top_chains:
        rows.append((chain["in"], chain["out"], chain["clock"], "top, %s domain" % chain["clock"], chain["flops"]))
    for engine in engines:
        instance = [pins for master, name, pins in cells if name == engine]
        if len(instance) != 1:
            raise Failed("the netlist has no single instance %s" % engine)
        for pin, net in sorted(instance[0].items()):
            if not pin.startswith("scan_in"):
                continue
            port = trace(net, cells, backward=True)
            out_pin = "scan_out" + pin[len("scan_in"):]
            out_port = trace(instance[0].get(out_pin, ""), cells, backward=False)
            chain = engine_chains.get(pin)
            if port is None or out_port is None or chain is None:
                faults.append("%s/%s reaches no top scan port or has no chain in the engine's report" % (engine, pin))
                continue
            rows.append((port, out_port, chain["clock"], "%s, chain %s" % (engine, pin), chain["flops"]))

    def bit(row):
        match = PORT_BIT.match(row[0])
        return int(match.group(2)) if match and match.group(2) else -1
    rows.sort(key=bit)
    seen = {}
    for row in rows:
        if row[0] in seen:
            faults.append("%s feeds two chains" % row[0])
        seen[row[0]] = row
    return rows, faults


def write_table(rows, out):
    header = ("Scan in", "Scan out", "Clock", "Chain", "Flops")
    cells = [header] + [(r[0], r[1], r[2], r[3], "{:,}".format(r[4])) for r in rows]
    widths = [max(len(str(row[k])) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def run(top_report, engine_report, netlist, engines, out):
    print("scan chains of the top from %s, %s and %s" % (top_report, engine_report, netlist))
    rows, faults = build(top_report, engine_report, netlist, engines)
    for fault in faults:
        print("  FAULT %s" % fault)
    if faults:
        print("FAIL scan chain table: %d faults" % len(faults))
        return 1
    write_table(rows, out)
    print("PASS scan chain table: %d port pairs, %s flops, wrote %s"
          % (len(rows), "{:,}".format(sum(row[4] for row in rows)), out))
    return 0


# Write a small top with one engine, whose chain input is left unconnected if asked.
def probe(scratch, broken):
    with open(os.path.join(scratch, "top.txt"), "w") as handle:
        handle.write("chain scan_in[1] scan_out[1] clk 10\n")
    with open(os.path.join(scratch, "engine.txt"), "w") as handle:
        handle.write("chain scan_in scan_out clk 20\n")
    source = "net_floating" if broken else "net_in"
    with open(os.path.join(scratch, "top.v"), "w") as handle:
        handle.write("""module probe (scan_in, scan_out);
  input [1:0] scan_in;
  output [1:0] scan_out;
  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(net_in));
  fec_engine u_engine0 (.clk(clk),
    .scan_in(%s),
    .scan_out(net_out));
  BUFx2_ASAP7_75t_R output_buffer (.A(net_out), .Y(scan_out[0]));
endmodule
""" % source)


def self_test():
    failures = 0
    for name, broken, expected in (("engine chain on a port", False, 0), ("engine chain unconnected", True, 1)):
        with tempfile.TemporaryDirectory() as scratch:
            probe(scratch, broken)
            print("\nself-test case: %s" % name)
            result = run(os.path.join(scratch, "top.txt"), os.path.join(scratch, "engine.txt"),
                         os.path.join(scratch, "top.v"), ["u_engine0"], os.path.join(scratch, "table.rst"))
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Table of the top's scan port pairs and their chains")
    parser.add_argument("--top-report", help="stitching report of the top")
    parser.add_argument("--engine-report", help="stitching report of the engine")
    parser.add_argument("--netlist", help="placed netlist of the top")
    parser.add_argument("--engines", nargs="*", default=["u_engine0", "u_engine1", "u_engine2", "u_engine3"])
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not (args.top_report and args.engine_report and args.netlist and args.out):
            parser.error("--top-report, --engine-report, --netlist and --out, or --self-test, are needed")
        return run(args.top_report, args.engine_report, args.netlist, args.engines, args.out)
    except (Failed, OSError) as error:
        print("CANNOT RUN scan chain table: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
