# Cell counts by kind at each stage

import argparse
import os
import re
import sys
import tempfile

STAGES = [
    ("synth", "synth/synth.v"),
    ("floorplan", "floorplan/2_scan.def"),
    ("global", "place/3_1_global.def"),
    ("place", "place/3_place.def"),
    ("tree", "cts/4_1_tree.def"),
    ("cts", "cts/4_cts.def"),
    ("route", "route/5_route.def"),
    ("eco", "route/5_2_eco.def"),
    ("final", "final/6_final.def"),
]

KINDS = [
    ("macros", "SRAMs and engines"),
    ("taps", "taps"),
    ("row_ends", "row end caps"),
    ("fillers", "fillers"),
    ("decaps", "decaps"),
    ("ties", "tie cells"),
    ("port_buffers", "port buffers"),
    ("scan_buffers", "scan out buffers"),
    ("flops", "flops, plain"),
    ("scan_flops", "flops, scan swapped"),
    ("clock_gates", "clock gates"),
    ("clock_buffers", "clock tree buffers"),
    ("design_repair", "slew and fanout repair"),
    ("timing_repair", "timing repair"),
    ("hold_buffers", "hold buffers"),
    ("logic", "synthesized logic"),
]

LAYOUT_ONLY = {"taps", "row_ends", "fillers", "decaps", "macros"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
VERILOG_SKIP = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|assign|\)|\.|/[/*]|\*|$)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(\s|$)")

CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clock_repeater|delaybuf)|_clock_buffer$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"_port\d*$")
SCAN_BUFFER = re.compile(r"^scan_buffer_")
DESIGN_REPAIR = re.compile(r"^(load_slew|wire|fanout|max_length|max_cap)\d+$")
REBUFFER = re.compile(r"^(rebuffer|split)\d+$")
TIMING_REPAIR = re.compile(r"^(remap|clone|gate)\d+$")


class InputError(Exception):
    pass


# Name an instance as the DEF writes it, without escapes.
def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def base_name(name):
    return re.split(r"[./]", name)[-1]


# Read the instances of the synthesized netlist.
def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    instances = {}
    modules = 0
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*module\s", line):
                modules += 1
                header = True
            if header:
                header = ";" not in line
                continue
            if VERILOG_SKIP.match(line):
                continue
            found = VERILOG_INSTANCE.match(line)
            if not found:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            instances[plain_name(found.group(2))] = found.group(1)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist has one")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# Read the COMPONENTS section of a DEF and check its count.
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    instances = {}
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("COMPONENTS"):
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not found:
                    raise InputError(f"{path}:{number}: unparsed COMPONENTS line")
                declared = int(found.group(1))
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if line.lstrip().startswith("+") or not line.strip():
                continue
            found = DEF_COMPONENT.match(line)
            if not found:
                raise InputError(f"{path}:{number}: unparsed component line: {line.strip()[:80]}")
            instances[plain_name(found.group(1))] = found.group(2)
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if inside:
        raise InputError(f"{path}: COMPONENTS section does not end")
    if len(instances) != declared:
        raise InputError(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


# Tell the kind of one instance from its master, its name and the stage it first appears at.
def kind_of(name, master, synthesized, first_stage):
    if not STANDARD_CELL.search(master):
        return "macros"
    if master.startswith("TAPCELL"):
        return "row_ends" if name.startswith("PHY_EDGE_ROW") else "taps"
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if name in synthesized:
        if master.startswith("ICG"):
            return "clock_gates"
        if master.startswith("SDF"):
            return "scan_flops"
        if master.startswith(("DFF", "DHL", "DLL")):
            return "flops"
        return "logic"
    base = base_name(name)
    if CLOCK_BUFFER.search(base):
        return "clock_buffers"
    if HOLD_BUFFER.match(base):
        return "hold_buffers"
    if SCAN_BUFFER.match(base):
        return "scan_buffers"
    if PORT_BUFFER.search(base) and master.startswith("BUF"):
        return "port_buffers"
    if DESIGN_REPAIR.match(base):
        return "design_repair"

    # Buffers that the placer's timing-driven rounds and repair_design add are named like those
    # of repair_timing, so the stage tells them apart.
    if REBUFFER.match(base):
        return "design_repair" if first_stage == "global" else "timing_repair"
    if TIMING_REPAIR.match(base):
        return "timing_repair"
    raise InputError(f"instance {name} of {master} has no known origin (first at {first_stage})")


# Count the kinds of every stage of a level.
def count_level(build, level, last="final"):
    root = os.path.join(build, level)
    synthesized = read_netlist(os.path.join(root, STAGES[0][1]))
    first_seen = {name: "synth" for name in synthesized}
    table = {}
    for stage, relative in STAGES:
        path = os.path.join(root, relative)
        instances = synthesized if stage == "synth" else read_def(path)
        counts = {kind: 0 for kind, _ in KINDS}
        for name, master in instances.items():
            first_seen.setdefault(name, stage)
            counts[kind_of(name, master, synthesized, first_seen[name])] += 1
        counts["total"] = len(instances)
        table[stage] = counts
        print(f"cell kinds: {level} {stage}: {len(instances)} instances from {path}", file=sys.stderr)
        if stage == last:
            break
    check_summary(root, table["synth"])
    return table


# Check the synthesized count against the synthesis summary, where one was written.
def check_summary(root, counts):
    path = os.path.join(root, "synth", "summary.txt")
    if not os.path.isfile(path):
        raise InputError(f"missing synthesis summary {path}")
    with open(path) as handle:
        found = re.search(r"^standard_cells\s+(\d+)\s*$", handle.read(), re.M)
    if not found:
        raise InputError(f"{path}: no standard_cells line")
    standard = counts["total"] - counts["macros"]
    if int(found.group(1)) != standard:
        raise InputError(f"{path}: {found.group(1)} standard cells, the netlist holds {standard}")


# Count cells as the stage reports do: taps, row ends, fillers, decaps and macros aside.
def cell_count(counts):
    return counts["total"] - sum(counts[kind] for kind in LAYOUT_ONLY)


def format_table(level, table, rst):
    stages = [stage for stage, _ in STAGES if stage in table]
    rows = [(label, [table[stage][kind] for stage in stages]) for kind, label in KINDS]
    rows.append(("cells, taps, fill and macros aside", [cell_count(table[stage]) for stage in stages]))
    rows.append(("all instances", [table[stage]["total"] for stage in stages]))
    width = max(len(label) for label, _ in rows)
    columns = [max([len(stage)] + [len(f"{values[index]:,}") for _, values in rows])
               for index, stage in enumerate(stages)]
    rule = "=" * width + "  " + "  ".join("=" * column for column in columns)
    lines = [rule] if rst else []
    lines.append(f"{'kind':<{width}}  " + "  ".join(f"{stage:>{column}}" for stage, column in zip(stages, columns)))
    if rst:
        lines.append(rule)
    for label, values in rows:
        lines.append(f"{label:<{width}}  " + "  ".join(f"{value:>{column},}" for value, column in zip(values, columns)))
    if rst:
        lines.append(rule)
    return f"{level}\n\n" + "\n".join(lines) + "\n"


def run(build, levels, out, rst, last):
    text = []
    for level in levels:
        table = count_level(build, level, last)
        text.append(format_table(level, table, rst))
    report = "\n".join(text)
    print(report, end="")
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(report)
        print(f"cell kinds: wrote {out}", file=sys.stderr)


# Write a small level with one cell of each kind to a folder.
def write_probe(root, level, broken=None):
    netlist = ["module probe(clk, a, y);", "  input clk;", "  input a;", "  output y;",
               "  DFFHQNx1_ASAP7_75t_R \\u_core.held$_DFF_P_  (.CLK(clk), .D(a), .QN(n1));",
               "  ICGx1_ASAP7_75t_R \\u_core.u_icg  (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(g));",
               "  NAND2xp5_ASAP7_75t_R _1_ (.A(n1), .B(a), .Y(y));",
               "  TIELOx1_ASAP7_75t_R _2_ (.L(z));",
               "  fakeram_256x128 \\u_core.u_macro  (.clk(clk));",
               "endmodule"]
    if broken == "netlist":
        netlist.insert(5, "  this line is no instance")
    placed = [("u_core.held\\$_DFF_P_", "SDFHx1_ASAP7_75t_R"), ("u_core.u_icg", "ICGx1_ASAP7_75t_R"),
              ("_1_", "NAND2xp5_ASAP7_75t_R"), ("_2_", "TIELOx1_ASAP7_75t_R"),
              ("u_core.u_macro", "fakeram_256x128"), ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R"),
              ("PHY_EDGE_ROW_0_Left_2", "TAPCELL_ASAP7_75t_R")]
    stages = {
        "floorplan": placed,
        "global": placed + [("rebuffer1", "BUFx2_ASAP7_75t_R"), ("load_slew2", "BUFx3_ASAP7_75t_R"),
                            ("u_core.u_macro_3", "TIEHIx1_ASAP7_75t_R")],
        "place": placed + [("rebuffer1", "BUFx2_ASAP7_75t_R"), ("load_slew2", "BUFx3_ASAP7_75t_R"),
                           ("u_core.u_macro_3", "TIEHIx1_ASAP7_75t_R"), ("remap4", "AO21x1_ASAP7_75t_R"),
                           ("rebuffer5", "BUFx4_ASAP7_75t_R")],
    }
    stages["tree"] = stages["place"] + [("clkbuf_0_clk", "BUFx12f_ASAP7_75t_SL"), ("a_port", "BUFx4_ASAP7_75t_R"),
                                        ("scan_buffer_scan_out", "BUFx2_ASAP7_75t_R"), ("hold6", "BUFx3_ASAP7_75t_R")]
    stages["cts"] = stages["tree"] + [("hold7", "BUFx4_ASAP7_75t_R")]
    stages["route"] = stages["cts"]
    stages["eco"] = stages["cts"] + [("hold8", "BUFx3_ASAP7_75t_R")]
    stages["final"] = stages["eco"] + [("FILLER_1", "FILLER_ASAP7_75t_R"), ("FILLER_2", "FILLERxp5_ASAP7_75t_R")]
    if broken == "unknown":
        stages["route"] = stages["route"] + [("mystery9", "BUFx2_ASAP7_75t_R")]
    level_root = os.path.join(root, level)
    os.makedirs(os.path.join(level_root, "synth"), exist_ok=True)
    with open(os.path.join(level_root, "synth", "synth.v"), "w") as handle:
        handle.write("\n".join(netlist) + "\n")
    with open(os.path.join(level_root, "synth", "summary.txt"), "w") as handle:
        handle.write("level probe\nstandard_cells 4\n" if broken != "summary" else "level probe\n")
    for stage, relative in STAGES[1:]:
        if broken == "missing" and stage == "cts":
            continue
        path = os.path.join(level_root, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        components = stages[stage]
        declared = len(components) + (1 if broken == "count" and stage == "place" else 0)
        lines = ["VERSION 5.8 ;", "DESIGN probe ;", f"COMPONENTS {declared} ;"]
        lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
        if broken == "component" and stage == "tree":
            lines.append("    - truncated")
        lines += ["END COMPONENTS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        write_probe(root, "probe")
        table = count_level(root, "probe")
        expected = {
            ("synth", "flops"): 1, ("synth", "clock_gates"): 1, ("synth", "ties"): 1, ("synth", "logic"): 1,
            ("synth", "macros"): 1, ("floorplan", "scan_flops"): 1, ("floorplan", "flops"): 0,
            ("floorplan", "taps"): 1, ("floorplan", "row_ends"): 1, ("global", "design_repair"): 2,
            ("global", "ties"): 2, ("place", "design_repair"): 2, ("place", "timing_repair"): 2,
            ("tree", "clock_buffers"): 1, ("tree", "port_buffers"): 1, ("tree", "scan_buffers"): 1,
            ("tree", "hold_buffers"): 1, ("cts", "hold_buffers"): 2, ("eco", "hold_buffers"): 3,
            ("final", "fillers"): 2, ("final", "total"): 20,
        }
        for (stage, kind), value in expected.items():
            if table[stage][kind] != value:
                print(f"self-test: {stage} {kind} counted {table[stage][kind]}, expected {value}")
                failures += 1
        if cell_count(table["final"]) != 15:
            print(f"self-test: final cells counted {cell_count(table['final'])}, expected 15")
            failures += 1
        print("self-test: the good probe counted as expected" if failures == 0 else "self-test: the good probe miscounted")
    for broken in ["netlist", "component", "count", "missing", "unknown", "summary"]:
        with tempfile.TemporaryDirectory() as root:
            write_probe(root, "probe", broken)
            try:
                count_level(root, "probe")
            except InputError as error:
                print(f"self-test: the {broken} probe fails as expected: {error}")
                continue
            print(f"self-test: the {broken} probe was counted, it should fail")
            failures += 1
    print(f"self-test: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each stage by kind")
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", action="append", help="level to count, repeated for more")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--rst", action="store_true", help="write reStructuredText tables")
    parser.add_argument("--last", default="final", choices=[stage for stage, _ in STAGES],
                        help="last stage to count, for a build that stops before it")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        run(args.build, args.level or ["fec_engine", "canberra_fec"], args.out, args.rst, args.last)
    except (InputError, OSError) as error:
        print(f"cell kinds: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
