# Scan shift simulation of a routed level

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]
SCAN_CELL = re.compile(r"^\s*(SDFH\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(")
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")
SHIFT_PERIOD_NS = 10

# The clock tree stage links the chains along the clock leaves, so the routed netlist and that
# stage's report are read.
FINAL_NETLIST = ("final", "6_final.v")
CHAIN_REPORT = ("cts", "scan_chains.txt")
MARGIN_CYCLES = 200

# Inputs held high during the shift, and the engines whose chains the top's scan bits reach,
# engine k on bits 8k to 8k+7
ENGINE_CHAINS = 8
LEVELS = {
    "fec_engine": {
        "inputs_high": ["scan_en", "rst_n"],
        "engines": [],
    },
    "canberra_fec": {
        "inputs_high": ["scan_en", "test_mode", "rst_n", "presetn"],
        "engines": [0, 1, 2, 3],
    },
}


class CheckError(Exception):
    pass


def say(message):
    print("scan-sim: " + message, flush=True)


# Read a stitching report
def read_report(path):
    if not os.path.isfile(path):
        raise CheckError("missing stitching report " + path)
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.match(r"^chain (\S+) (\S+) (\S+) (\d+)$", text)
            if header:
                chains.append({"in": header.group(1), "out": header.group(2), "clock": header.group(3),
                               "length": int(header.group(4)), "cells": []})
                continue
            cell = re.match(r"^  (\S+)$", text)
            if cell and chains:
                chains[-1]["cells"].append(cell.group(1).replace("\\", ""))
                continue
            raise CheckError("%s:%d: line not understood: %r" % (path, number, text[:80]))
    if not chains:
        raise CheckError("no chain in " + path)
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise CheckError("%s: chain %s lists %d cells but its header says %d" %
                             (path, chain["in"], len(chain["cells"]), chain["length"]))
    return chains


# Match the listed cells with the scan flops of the netlist
def check_cells(netlist, chains, label):
    if not os.path.isfile(netlist):
        raise CheckError("missing netlist " + netlist)
    flops = set()
    with open(netlist) as source:
        for line in source:
            found = SCAN_CELL.match(line)
            if found:
                flops.add(found.group(2).lstrip("\\"))
    # Spare flops stay off the chains, with SE, SI and D tied low in their group.
    spares = {name for name in flops if SPARE_FLOP.match(name)}
    flops -= spares
    listed = [name for chain in chains for name in chain["cells"]]
    chained_spares = [name for name in listed if name in spares]
    if chained_spares:
        raise CheckError("%s: spare flop %s is on a chain" % (label, chained_spares[0]))
    missing = [name for name in listed if name not in flops]
    if missing:
        raise CheckError("%s: %d listed cells are not scan flops of the netlist, first %s" %
                         (label, len(missing), missing[0]))
    if len(set(listed)) != len(listed):
        raise CheckError("%s: a cell is listed on more than one chain" % label)
    off_chain = len(flops) - len(listed)
    say("%s: %d scan flops in the netlist, %d on %d chains, %d off every chain, and %d spare flops" %
        (label, len(flops), len(listed), len(chains), off_chain, len(spares)))
    if off_chain:
        raise CheckError("%s: %d scan flops are on no chain" % (label, off_chain))


# Name the low- and super-low-threshold cells after the regular ones
def write_flavour_cells(path):
    modules = []
    for name in CELL_FILES:
        with open(os.path.join(CELL_DIR, name)) as source:
            text = source.read()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule",
                                 text, re.M | re.S):
            base = found.group(1)
            ports = [port.strip() for port in (found.group(3) or "").split(",") if port.strip()]
            body = found.group(4)
            declarations = []
            for direction in ("input", "output"):
                for declared in re.finditer(r"^\s*%s\s+([^;]*);" % direction, body, re.M):
                    declarations.append("    %s %s;" % (direction, declared.group(1).strip()))
            modules.append((base, ports, declarations))
    with open(path, "w") as cells:
        cells.write("// Generated by scripts/scan/scan_sim.py: low- and super-low-threshold\n")
        cells.write("// names for the kit's regular-threshold cell models.\n\n")
        for base, ports, declarations in modules:
            for flavour in FLAVOURS:
                cells.write("module %s_ASAP7_75t_%s (%s);\n" % (base, flavour, ", ".join(ports)))
                cells.write("\n".join(declarations) + ("\n" if declarations else ""))
                connections = ", ".join(".%s(%s)" % (port, port) for port in ports)
                cells.write("    %s_ASAP7_75t_R u_cell (%s);\n" % (base, connections))
                cells.write("endmodule\n\n")


# Read the ports of the netlist's top module
def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise CheckError("no module %s in %s" % (top, netlist))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for found in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(found.group(3)) - int(found.group(4)) + 1 if found.group(2) else 1
        ports.append((found.group(1), found.group(5), width))
    if not ports:
        raise CheckError("no ports read from module %s" % top)
    return ports


# Write the bench that shifts a pattern through every chain
def write_bench(path, top, ports, chains, cycles, settings):
    names = {name for _, name, _ in ports}
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if re.sub(r"\[\d+\]$", "", port) not in names:
                raise CheckError("chain port %s is not a port of %s" % (port, top))
    lines = ["// Generated by scripts/scan/scan_sim.py: scan shift bench of %s" % top,
             "`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append("    localparam int CHAINS = %d;" % len(chains))
    lines.append("    localparam int CYCLES = %d;" % cycles)
    lines.append("")
    for direction, name, width in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "input":
            value = "'1" if name in settings["inputs_high"] else "'0"
            lines.append("    logic %s%s = %s;" % (vector, name, value))
        else:
            lines.append("    wire %s%s;" % (vector, name))
    lines += ["", "    %s dut (" % top]
    lines.append(",\n".join("        .%s(%s)" % (name, name) for _, name, _ in ports))
    lines += ["    );", ""]
    clocks = sorted({chain["clock"] for chain in chains})
    lines.append("    // run the shift clocks in phase")
    lines.append("    initial begin")
    lines.append("        forever begin")
    lines.append("            #%g;" % (SHIFT_PERIOD_NS / 2))
    for clock in clocks:
        lines.append("            %s = ~%s;" % (clock, clock))
    lines += ["        end", "    end", ""]
    lines.append("    logic pattern [0:CHAINS-1][0:CYCLES-1];")
    lines.append("    logic observed [0:CHAINS-1][0:CYCLES-1];")
    lines.append("    logic [31:0] state [0:CHAINS-1];")
    lines.append("")
    lines.append("    // shift a pseudo-random pattern into every chain")
    lines.append("    initial begin")
    lines.append("        for (int c = 0; c < CHAINS; c++)")
    lines.append("            state[c] = 32'h2545F491 + 32'h9E3779B9 * c;")
    lines.append("        for (int t = 0; t < CYCLES; t++) begin")
    lines.append("            @(negedge %s);" % clocks[0])
    for index, chain in enumerate(chains):
        lines.append("            observed[%d][t] = %s;" % (index, chain["out"]))
    lines.append("            for (int c = 0; c < CHAINS; c++) begin")
    lines.append("                state[c] = state[c] ^ (state[c] << 13);")
    lines.append("                state[c] = state[c] ^ (state[c] >> 17);")
    lines.append("                state[c] = state[c] ^ (state[c] << 5);")
    lines.append("                pattern[c][t] = state[c][0];")
    lines.append("            end")
    for index, chain in enumerate(chains):
        lines.append("            %s = pattern[%d][t];" % (chain["in"], index))
    lines.append("            if (t % 1000 == 0)")
    lines.append("                $display(\"scan_tb: shift cycle %0d of %0d\", t, CYCLES);")
    lines.append("        end")
    lines.append("")
    lines.append("        // print what went in and what came out")
    lines.append("        for (int c = 0; c < CHAINS; c++) begin")
    lines.append("            $write(\"scan_tb: chain %0d in \", c);")
    lines.append("            for (int t = 0; t < CYCLES; t++)")
    lines.append("                $write(\"%b\", pattern[c][t]);")
    lines.append("            $write(\"\\nscan_tb: chain %0d out \", c);")
    lines.append("            for (int t = 0; t < CYCLES; t++)")
    lines.append("                $write(\"%b\", observed[c][t]);")
    lines.append("            $write(\"\\n\");")
    lines.append("        end")
    lines.append("        $display(\"scan_tb: done\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# Find the delay and polarity at which the output repeats the input
def measure(pattern, observed):
    cycles = len(pattern)
    for delay in range(1, cycles - 64):
        for inverted in (0, 1):
            good = True
            for t in range(delay, cycles):
                expected = "1" if (pattern[t - delay] == "1") != bool(inverted) else "0"
                if observed[t] != expected:
                    good = False
                    break
            if good:
                return delay, inverted
    return None, None


def run_level(level, build, simulator, timeout, work, netlist_override=None, engine_netlist_override=None):
    settings = LEVELS[level]
    netlist = netlist_override or os.path.join(build, level, *FINAL_NETLIST)
    report = os.path.join(build, level, *CHAIN_REPORT)

    # read the reports and match them with the netlists
    say("reading %s" % report)
    chains = read_report(report)
    check_cells(netlist, chains, level)
    files = [netlist]
    expected = [dict(chain) for chain in chains]
    if settings["engines"]:
        engine_netlist = engine_netlist_override or os.path.join(build, "fec_engine", *FINAL_NETLIST)
        engine_report = os.path.join(build, "fec_engine", *CHAIN_REPORT)
        say("reading %s" % engine_report)
        engine_chains = {chain["in"]: chain for chain in read_report(engine_report)}
        check_cells(engine_netlist, list(engine_chains.values()), "fec_engine")
        wanted = ["scan_in[%d]" % bit for bit in range(ENGINE_CHAINS)]
        if sorted(engine_chains) != sorted(wanted):
            raise CheckError("the engine's chains start at %s, the top expects %s" %
                             (" ".join(sorted(engine_chains)), " ".join(wanted)))
        files.insert(0, engine_netlist)
        for engine in settings["engines"]:
            for bit in range(ENGINE_CHAINS):
                chain = engine_chains["scan_in[%d]" % bit]
                top_bit = ENGINE_CHAINS * engine + bit
                expected.append({"in": "scan_in[%d]" % top_bit, "out": "scan_out[%d]" % top_bit,
                                 "clock": chain["clock"], "length": chain["length"],
                                 "cells": ["u_engine%d" % engine]})
    expected.sort(key=lambda chain: [int(part) if part.isdigit() else part
                                     for part in re.split(r"(\d+)", chain["in"])])

    # write the bench and the file list
    os.makedirs(work, exist_ok=True)
    ports = read_ports(netlist, level)
    cycles = max(chain["length"] for chain in expected) + MARGIN_CYCLES
    bench = os.path.join(work, "scan_tb.sv")
    write_bench(bench, level, ports, expected, cycles, settings)
    flavours = os.path.join(work, "flavour_cells.v")
    write_flavour_cells(flavours)
    # the benches' macro models, with the derivative's 256x256
    macros = sorted(os.path.join(ROOT, "tb", folder, name) for folder in ("macros", "wide")
                    for name in os.listdir(os.path.join(ROOT, "tb", folder)) if name.endswith(".v"))
    for name in CELL_FILES:
        if not os.path.isfile(os.path.join(CELL_DIR, name)):
            raise CheckError("missing cell model " + os.path.join(CELL_DIR, name))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join([os.path.join(CELL_DIR, name) for name in CELL_FILES] + [flavours] + macros +
                                files + [bench]) + "\n")

    # run the simulator
    command = simulator.replace("{files}", file_list).replace("{top}", "scan_tb").replace("{work}", work)
    log_path = os.path.join(work, "sim.log")
    say("simulating %d chains for %d shift cycles, log %s" % (len(expected), cycles, log_path))
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("simulation timed out after %d s" % timeout)
        except OSError as error:
            raise CheckError("simulator could not start: %s" % error)
    seconds = time.time() - start
    say("simulation ended with status %d after %.1f s" % (status, seconds))
    if status != 0:
        raise CheckError("simulator exited with %d, see %s" % (status, log_path))

    # compare the output of each chain with its input
    patterns = {}
    outputs = {}
    with open(log_path) as log:
        text = log.read()
    for found in re.finditer(r"^scan_tb: chain (\d+) (in|out) ([01xzXZ]+)$", text, re.M):
        (patterns if found.group(2) == "in" else outputs)[int(found.group(1))] = found.group(3).lower()
    if "scan_tb: done" not in text:
        raise CheckError("the bench did not reach its end, see " + log_path)
    failures = []
    for index, chain in enumerate(expected):
        if index not in patterns or index not in outputs or len(outputs[index]) != cycles:
            raise CheckError("no complete output of chain %s in %s" % (chain["in"], log_path))
        length, inverted = measure(patterns[index], outputs[index])
        want_inverted = chain["length"] % 2
        if length == chain["length"] and inverted == want_inverted:
            say("chain %s to %s on %s: %d stages, %s, as the report says" %
                (chain["in"], chain["out"], chain["clock"], length, "inverted" if inverted else "not inverted"))
            continue
        failures.append(chain["in"])
        if length is None:
            unknown = outputs[index][chain["length"]:].count("x") + outputs[index][chain["length"]:].count("z")
            say("FAIL chain %s to %s: the output never repeats the pattern (%d unknown bits after %d cycles)" %
                (chain["in"], chain["out"], unknown, chain["length"]))
        else:
            say("FAIL chain %s to %s: %d stages %s, the report says %d stages (%s)" %
                (chain["in"], chain["out"], length, "inverted" if inverted else "not inverted", chain["length"],
                 "inverted" if want_inverted else "not inverted"))
    return failures, len(expected), seconds


# Cut the scan input of one flop in the middle of the first chain
def cut_link(netlist, chain, copy):
    victim = chain["cells"][len(chain["cells"]) // 2]
    with open(netlist) as source:
        text = source.read()
    start = text.find("\\" + victim + " ")
    if start < 0:
        raise CheckError("self-test: cell %s not found in %s" % (victim, netlist))
    end = text.index(";", start)
    instance = text[start:end]
    cut = re.sub(r"\.SI\(([^)]*)\)", ".SI(1'b0)", instance, count=1)
    if cut == instance:
        raise CheckError("self-test: no SI pin on %s" % victim)
    with open(copy, "w") as target:
        target.write(text[:start] + cut + text[end:])
    return victim


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {top} and {work} in place of the file list, top and folder")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--self-test", action="store_true",
                        help="cut one chain link in a copy of the netlist and expect the check to fail")
    parser.add_argument("--netlist", help="the level's netlist in place of its final one, e.g. after an ECO")
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    work = os.path.join(build, "verif", "scan", options.level)
    start = time.time()

    try:
        if not options.self_test:
            failures, total, seconds = run_level(options.level, build, options.simulator, options.timeout, work,
                                                 netlist_override=options.netlist and os.path.abspath(options.netlist))
            say("%s: %d of %d chains deliver the pattern at their reported length (%.0f s in all)" %
                (options.level, total - len(failures), total, time.time() - start))
            return 1 if failures else 0

        # run on a netlist copy with one link cut
        work = work + "_selftest"
        os.makedirs(work, exist_ok=True)
        chains = read_report(os.path.join(build, options.level, *CHAIN_REPORT))
        copy = os.path.join(work, "6_final_cut.v")
        victim = cut_link(os.path.join(build, options.level, *FINAL_NETLIST), chains[0], copy)
        say("self-test: scan input of %s on chain %s tied to 0 in %s" % (victim, chains[0]["in"], copy))
        failures, total, seconds = run_level(options.level, build, options.simulator, options.timeout, work,
                                             netlist_override=copy)
        if failures == [chains[0]["in"]]:
            say("self-test: the cut chain %s failed and the other %d passed, as intended" % (failures[0], total - 1))
            return 0
        say("self-test FAILED: chains %s failed on the cut netlist, expected %s alone" %
            (" ".join(failures) or "none", chains[0]["in"]))
        return 1
    except CheckError as error:
        say("FAIL " + str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
