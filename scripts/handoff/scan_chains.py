# Scan chain table of the top, from the stitching reports of both levels

import argparse
import os
import re
import sys
import tempfile

PASSING = re.compile(r"^(BUF|HB|INV)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){},]*?)\s*\)")


class Failed(Exception):
    pass


def bare(net):
    return net.lstrip("\\").strip()


# chains of a stitching report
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


# Split a bus connection into one net a bit. A concatenation lists its most
# significant bit first.
def expand(pin, value):
    if not value.startswith("{"):
        return {pin: bare(value)}
    nets = [bare(net) for net in value[1:-1].split(",")]
    return {"%s[%d]" % (pin, len(nets) - 1 - index): net for index, net in enumerate(nets)}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+(scan_in|scan_out)\s*;", text, re.M):
        widths[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    for port in ("scan_in", "scan_out"):
        if port not in widths or widths[port][1] != 0:
            raise Failed("%s declares no bus %s[N:0]" % (path, port))
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in PIN.finditer(body):
            pins.update(expand(pin.group(1), pin.group(2)))
        cells.append((master, name, pins))
    return widths, cells


class Buffers:
    def __init__(self, cells):
        self.drivers = {}
        self.loads = {}
        for master, _, pins in cells:
            if PASSING.match(master) and "A" in pins and "Y" in pins:
                self.drivers[pins["Y"]] = pins["A"]
                self.loads.setdefault(pins["A"], []).append(pins["Y"])

    # Follow a net through buffers and inverters to a top port.
    def trace(self, net, backward):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if PORT_BIT.match(net):
                return net
            if backward:
                net = self.drivers.get(net)
            else:
                onward = self.loads.get(net, [])
                net = onward[0] if len(onward) == 1 else None
        return None


def port_bit(port):
    match = PORT_BIT.match(port or "")
    return int(match.group(2)) if match else None


def build(top_report, engine_report, netlist, engines):
    top_chains = read_chains(top_report)
    engine_chains = read_chains(engine_report)
    widths, cells = read_netlist(netlist)
    buffers = Buffers(cells)
    rows = []
    faults = []
    for chain in top_chains:
        rows.append((chain["in"], chain["out"], chain["clock"], "top, %s domain" % chain["clock"], chain["flops"]))
    for engine in engines:
        print("  tracing the chains of %s" % engine)
        instance = [pins for _, name, pins in cells if name == engine]
        if len(instance) != 1:
            raise Failed("the netlist has no single instance %s" % engine)
        pins = instance[0]
        reported = set()
        for chain in engine_chains:
            reported.update((chain["in"], chain["out"]))
            label = "%s/%s" % (engine, chain["in"])
            if chain["in"] not in pins or chain["out"] not in pins:
                faults.append("%s: the instance has no pin %s or %s" % (label, chain["in"], chain["out"]))
                continue
            port_in = buffers.trace(pins[chain["in"]], backward=True)
            port_out = buffers.trace(pins[chain["out"]], backward=False)
            if port_in is None or not port_in.startswith("scan_in["):
                faults.append("%s is driven by no scan_in port" % label)
                continue
            if port_out is None or not port_out.startswith("scan_out["):
                faults.append("%s/%s drives no single scan_out port" % (engine, chain["out"]))
                continue
            rows.append((port_in, port_out, chain["clock"],
                         "%s, chain %s" % (engine, port_bit(chain["in"])), chain["flops"]))
        for pin in sorted(pins):
            if pin.startswith("scan_") and pin != "scan_en" and pin not in reported:
                faults.append("%s/%s is on no chain of the engine's report" % (engine, pin))

    used = {}
    for row in rows:
        if port_bit(row[0]) is None or port_bit(row[1]) is None:
            faults.append("%s / %s is no scan port pair" % (row[0], row[1]))
            continue
        if port_bit(row[0]) != port_bit(row[1]):
            faults.append("%s comes back on %s" % (row[0], row[1]))
        for port in row[:2]:
            if port in used:
                faults.append("%s is on two chains, %s and %s" % (port, used[port], row[3]))
            used[port] = row[3]
    for port, (high, _) in sorted(widths.items()):
        for index in range(high + 1):
            if "%s[%d]" % (port, index) not in used:
                faults.append("%s[%d] is on no chain" % (port, index))
    for port in used:
        name, index = port.split("[")[0], port_bit(port)
        if index is None or index > widths[name][0]:
            faults.append("%s is not a port of the netlist" % port)
    rows.sort(key=lambda row: (port_bit(row[0]) is None, port_bit(row[0]) or 0))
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


# A top with two engines of two chains each and one chain of its own. Each
# flaw breaks one connection or one report.
def probe(scratch, flaw):
    top_chain = "chain scan_in[4] scan_out[4] clk 10\n"
    engine_chains = "chain scan_in[0] scan_out[0] clk 20\nchain scan_in[1] scan_out[1] clk 21\n"
    if flaw == "short engine report":
        engine_chains = engine_chains.splitlines(True)[0]
    with open(os.path.join(scratch, "top.txt"), "w") as handle:
        handle.write(top_chain)
    with open(os.path.join(scratch, "engine.txt"), "w") as handle:
        handle.write(engine_chains)
    inputs = ["in%d" % bit for bit in range(4)]
    outputs = ["out%d" % bit for bit in range(4)]
    if flaw == "floating input":
        inputs[2] = "floating"
    if flaw == "crossed output":
        outputs[0], outputs[1] = outputs[1], outputs[0]
    lines = ["module probe (scan_in, scan_out);", "  input [4:0] scan_in;", "  output [4:0] scan_out;"]
    for bit in range(4):
        lines.append("  BUFx2_ASAP7_75t_R in_buffer%d (.A(scan_in[%d]), .Y(in%d));" % (bit, bit, bit))
        lines.append("  HB1xp67_ASAP7_75t_R out_buffer%d (.A(%s), .Y(scan_out[%d]));" % (bit, outputs[bit], bit))
    for engine in range(2):
        low, high = 2 * engine, 2 * engine + 1
        lines.append("  fec_engine u_engine%d (.clk(clk),\n    .scan_in({%s,\n    %s}),\n    .scan_out({%s,\n    %s}));"
                     % (engine, inputs[high], inputs[low], "out%d" % high, "out%d" % low))
    lines.append("endmodule")
    with open(os.path.join(scratch, "top.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test():
    failures = 0
    cases = (("every chain on its ports", None, 0), ("engine chain input floating", "floating input", 1),
             ("engine chain outputs crossed", "crossed output", 1),
             ("engine report short of a chain", "short engine report", 1),
             ("netlist missing", "no netlist", 2))
    for name, flaw, expected in cases:
        with tempfile.TemporaryDirectory() as scratch:
            probe(scratch, flaw)
            if flaw == "no netlist":
                os.remove(os.path.join(scratch, "top.v"))
            print("\nself-test case: %s" % name)
            try:
                result = run(os.path.join(scratch, "top.txt"), os.path.join(scratch, "engine.txt"),
                             os.path.join(scratch, "top.v"), ["u_engine0", "u_engine1"],
                             os.path.join(scratch, "table.rst"))
            except (Failed, OSError) as error:
                print("CANNOT RUN scan chain table: %s" % error)
                result = 2
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Table of the top's scan port pairs and their chains")
    parser.add_argument("--top-report", help="stitching report of the top")
    parser.add_argument("--engine-report", help="stitching report of the engine")
    parser.add_argument("--netlist", help="final netlist of the top")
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
