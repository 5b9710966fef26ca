# Cell counts by kind at each stage

import argparse
import glob
import os
import re
import sys
import tempfile

STAGES = [
    ("synth", "synth/synth.v"),
    ("floorplan", "floorplan/2_scan.def"),
    ("spares", "floorplan/2_spares.def"),
    ("global", "place/3_1_global.def"),
    ("place", "place/3_place.def"),
    ("tree", "cts/4_1_tree.def"),
    ("cts", "cts/4_cts.def"),
    ("route", "route/5_route.def"),
    ("eco", "route/5_2_eco.def"),
    ("setup", "route/5_3_setup.def"),
    ("final", "final/6_final.def"),
]

KINDS = [
    ("macros", "SRAMs and engines"),
    ("taps", "taps"),
    ("row_ends", "row end caps"),
    ("fillers", "fillers"),
    ("decaps", "decaps"),
    ("spares", "spare cells"),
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
DISTRIBUTION = re.compile(r"^clock_(trunk_\w+|hub|\w+_start|\w+_tap|\w+_repeater_\d+)$")
DELAY_CELL = re.compile(r"_delay\d*$")
BANDS = ["west", "east", "south", "north", "channel_west", "channel_east", "channel_south", "channel_north"]
REPAIR_CHAIN = re.compile(r"^(load_slew|wire|fanout|max_length|max_cap|rebuffer|split)\d+$")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
SPARE = re.compile(r"^spare_g\d+_\w+_\d+$")

HOLD_CLASSES = [
    ("scan", "scan inputs only"),
    ("sram", "SRAM inputs only"),
    ("engine", "engine inputs only"),
    ("data", "data inputs only"),
    ("port", "output ports only"),
    ("mixed", "mixed"),
]

DRIVER_CLASSES = [
    ("flop", "flop output"),
    ("adder", "adder"),
    ("buffer", "inverter or buffer from synthesis"),
    ("logic", "other synthesized logic"),
    ("port", "input port"),
    ("macro", "SRAM or engine output"),
    ("tie", "tie cell"),
    ("inserted", "other inserted cell"),
    ("untraced", "not a buffer or inverter"),
]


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
    if SPARE.match(name):
        return "spares"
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
    if CLOCK_BUFFER.search(base) or DISTRIBUTION.match(base) or DELAY_CELL.search(base):
        return "clock_buffers"

    # The top's clock distribution copies a clock gate for each band its registers lie in.
    if master.startswith("ICG"):
        for band in BANDS:
            if name.endswith("_" + band) and synthesized.get(name[:-len(band) - 1], "").startswith("ICG"):
                return "clock_gates"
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


# Read cell sizes and pin directions from LEF files.
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}, "lef": path}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    try:
                        masters[macro]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                        pin = None
    return masters


def cell_area(master, masters):
    if master not in masters or masters[master]["size"] is None:
        raise InputError(f"cell {master} has no SIZE in the LEF files")
    width, height = masters[master]["size"]
    return width * height


# Read the ports and the net pins of a DEF, leaving out the routes after each net's first '+'.
def read_connections(path, instances, masters):
    ports = {}
    nets = {}
    section = None
    port = None
    net = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END PINS") or line.startswith("END NETS"):
                if section == "NETS":
                    ended = True
                    break
                section = None
                continue
            stripped = line.strip()
            if section == "PINS":
                if stripped.startswith("- "):
                    port = plain_name(stripped.split()[1])
                    ports[port] = None
                found = re.search(r"\+\s+DIRECTION\s+(\w+)", stripped)
                if found and port is not None:
                    ports[port] = found.group(1)
                continue
            if stripped.startswith("- "):
                words = stripped.split()
                net = plain_name(words[1])
                nets[net] = []
                words = words[2:]
            elif net is not None:
                words = stripped.split()
            else:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    net = None
                    break
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise InputError(f"{path}:{number}: unparsed net pins: {stripped[:80]}")
                nets[net].append((plain_name(words[index + 1]), words[index + 2]))
                index += 4
    if not ended:
        raise InputError(f"{path}: no complete NETS section")
    return connect(path, nets, ports, instances, masters)


# Resolve each net pin to a direction, and index the nets by instance pin.
def connect(path, nets, ports, instances, masters):
    drivers = {}
    sinks = {}
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in ports:
                    raise InputError(f"{path}: net {net} names port {pin}, which the PINS section lacks")
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin], ports[pin])
            else:
                if instance not in instances:
                    raise InputError(f"{path}: net {net} names instance {instance}, which COMPONENTS lacks")
                master = instances[instance]
                if master not in masters or pin not in masters[master]["pins"]:
                    raise InputError(f"{path}: net {net} names pin {pin} of {master}, which the LEF files lack")
                direction = masters[master]["pins"][pin]
                pins_of.setdefault(instance, {})[pin] = net
            if direction == "OUTPUT":
                if net in drivers:
                    raise InputError(f"{path}: net {net} has two drivers, {drivers[net]} and {(instance, pin)}")
                drivers[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    return {"drivers": drivers, "sinks": sinks, "pins": pins_of}


def output_nets(instance, master, masters, connections):
    pins = connections["pins"].get(instance, {})
    return [net for pin, net in pins.items() if masters[master]["pins"].get(pin) == "OUTPUT"]


# Class each hold buffer by the sinks it reaches through further hold buffers.
def hold_loads(instances, kinds, masters, connections):
    classes = {}
    for start, kind in kinds.items():
        if kind != "hold_buffers":
            continue
        found = set()
        seen = {start}
        pending = [start]
        while pending:
            current = pending.pop()
            for net in output_nets(current, instances[current], masters, connections):
                for instance, pin in connections["sinks"].get(net, []):
                    if instance == "PIN":
                        found.add("port")
                    elif kinds[instance] == "hold_buffers":
                        if instance not in seen:
                            seen.add(instance)
                            pending.append(instance)
                    elif pin == "SI":
                        found.add("scan")
                    elif SRAM.match(instances[instance]):
                        found.add("sram")
                    elif not STANDARD_CELL.search(instances[instance]):
                        found.add("engine")
                    else:
                        found.add("data")
        if not found:
            raise InputError(f"hold buffer {start} reaches no sink")
        classes[start] = found.pop() if len(found) == 1 else "mixed"
    return classes


# Class each repair buffer by the driver it serves, through further repair buffers.
def repair_drivers(instances, kinds, synthesized, masters, connections):
    classes = {}
    for start, kind in kinds.items():
        if kind not in ("design_repair", "timing_repair"):
            continue
        if not instances[start].startswith(("BUF", "INV")):
            classes[start] = "untraced"
            continue
        current = start
        seen = set()
        while True:
            seen.add(current)
            inputs = [net for pin, net in connections["pins"].get(current, {}).items()
                      if masters[instances[current]]["pins"].get(pin) == "INPUT"]
            if len(inputs) != 1:
                raise InputError(f"repair buffer {current} has {len(inputs)} connected inputs")
            if inputs[0] not in connections["drivers"]:
                raise InputError(f"net {inputs[0]} at repair buffer {current} has no driver")
            driver, pin = connections["drivers"][inputs[0]]
            if driver == "PIN":
                classes[start] = "port"
                break
            master = instances[driver]
            if (kinds[driver] in ("design_repair", "timing_repair") and master.startswith(("BUF", "INV"))
                    and REPAIR_CHAIN.match(base_name(driver))):
                if driver in seen:
                    raise InputError(f"repair buffers loop at {driver}")
                current = driver
                continue
            classes[start] = driver_class(driver, master, kinds[driver], synthesized)
            break
    return classes


def driver_class(name, master, kind, synthesized):
    if not STANDARD_CELL.search(master):
        return "macro"
    if kind == "ties":
        return "tie"
    if name not in synthesized:
        return "inserted"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if master.startswith(("FA", "HA", "MAJ")):
        return "adder"
    if master.startswith(("INV", "BUF")):
        return "buffer"
    return "logic"


# Count the kinds and standard-cell area of every stage of a level, and split the repair and
# hold buffers of the last stage by what they serve.
def count_level(build, level, masters, last="final", trace=True):
    root = os.path.join(build, level)
    synthesized = read_netlist(os.path.join(root, STAGES[0][1]))
    first_seen = {name: "synth" for name in synthesized}
    table = {}
    areas = {}
    for stage, relative in STAGES:
        path = os.path.join(root, relative)
        instances = synthesized if stage == "synth" else read_def(path)
        counts = {kind: 0 for kind, _ in KINDS}
        area = {kind: 0.0 for kind, _ in KINDS}
        kinds = {}
        for name, master in instances.items():
            first_seen.setdefault(name, stage)
            kind = kind_of(name, master, synthesized, first_seen[name])
            kinds[name] = kind
            counts[kind] += 1
            if kind != "macros":
                area[kind] += cell_area(master, masters)
        counts["total"] = len(instances)
        table[stage] = counts
        areas[stage] = area
        print(f"cell kinds: {level} {stage}: {len(instances)} instances from {path}", file=sys.stderr)
        if stage == last:
            break
    check_summary(root, table["synth"])
    result = {"counts": table, "areas": areas, "stage": stage, "instances": instances, "kinds": kinds,
              "synthesized": synthesized, "masters": masters}
    if trace and stage != "synth":
        print(f"cell kinds: {level} {stage}: tracing the hold and repair buffers in {path}", file=sys.stderr)
        connections = read_connections(path, instances, masters)
        result["hold"] = hold_loads(instances, kinds, masters, connections)
        result["repair"] = repair_drivers(instances, kinds, synthesized, masters, connections)
    return result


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


# Lay out rows of text as a table, the first column to the left and the others to the right.
def format_rows(header, rows, rst):
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]

    def line(row):
        return "  ".join(f"{value:<{widths[0]}}" if index == 0 else f"{value:>{widths[index]}}"
                         for index, value in enumerate(row)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule, line(header), rule] if rst else [line(header)]
    lines += [line(row) for row in rows]
    if rst:
        lines.append(rule)
    return "\n".join(lines) + "\n"


def format_level(level, result, rst):
    table = result["counts"]
    areas = result["areas"]
    stages = [stage for stage, _ in STAGES if stage in table]
    rows = [[label] + [f"{table[stage][kind]:,}" for stage in stages] for kind, label in KINDS]
    rows.append(["cells, taps, fill and macros aside"] + [f"{cell_count(table[stage]):,}" for stage in stages])
    rows.append(["cells outside the spares"] + [f"{cell_count(table[stage]) - table[stage]['spares']:,}"
                                                for stage in stages])
    rows.append(["all instances"] + [f"{table[stage]['total']:,}" for stage in stages])
    parts = [f"{level}\n{'-' * len(level)}\n" if rst else f"{level}\n",
             "Cells by kind and stage.\n", format_rows(["kind"] + stages, rows, rst)]

    rows = [[label] + [f"{areas[stage][kind]:,.1f}" for stage in stages]
            for kind, label in KINDS if kind != "macros"]
    rows.append(["all standard cells"] + [f"{sum(areas[stage].values()):,.1f}" for stage in stages])
    parts += ["Standard-cell area by kind and stage, in um2, from the cell LEF sizes.\n",
              format_rows(["kind"] + stages, rows, rst)]

    if "hold" in result:
        stage = result["stage"]
        parts += [f"Hold buffers at {stage} by the sinks they reach, through further hold buffers.\n",
                  split_table(result, "hold", HOLD_CLASSES, [("hold_buffers", "hold buffers")], rst)]
        parts += [f"Repair buffers at {stage} by the driver they serve, through further repair buffers.\n",
                  split_table(result, "repair", DRIVER_CLASSES,
                              [("design_repair", "slew and fanout"), ("timing_repair", "timing")], rst)]
    return "\n".join(parts)


def split_table(result, key, classes, kinds, rst):
    instances = result["instances"]
    header = ["class"]
    for _, label in kinds:
        header += [f"{label}, cells", f"{label}, um2"]
    masters = result["masters"]
    totals = {}
    for name, group in result[key].items():
        entry = totals.setdefault((result["kinds"][name], group), [0, 0.0])
        entry[0] += 1
        entry[1] += cell_area(instances[name], masters)
    rows = []
    for group, label in classes + [("all", "all")]:
        row = [label]
        for kind, _ in kinds:
            if group == "all":
                count = sum(value[0] for (each, _), value in totals.items() if each == kind)
                area = sum(value[1] for (each, _), value in totals.items() if each == kind)
            else:
                count, area = totals.get((kind, group), [0, 0.0])
            row += [f"{count:,}", f"{area:,.1f}"]
        rows.append(row)
    return format_rows(header, rows, rst)


def default_lefs(build, levels):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("FLOW_HOME is not set, so the cell LEF files are unknown")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    lefs = [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lefs += sorted(glob.glob(os.path.join(folder, "fake*.lef")))
    if "canberra_fec" in levels:
        lefs.append(os.path.join(build, "fec_engine", "views", "fec_engine.lef"))
    return lefs


def run(build, levels, out, rst, last, lefs):
    masters = read_lef(lefs or default_lefs(build, levels))
    text = []
    for level in levels:
        result = count_level(build, level, masters, last)
        text.append(format_level(level, result, rst))
    source = f"These tables are generated by scripts/records/cell_kinds.py from the layouts in {build}.\n"
    report = "\n".join([source] + text)
    print(report, end="")
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(report)
        print(f"cell kinds: wrote {out}", file=sys.stderr)


PROBE_CELLS = {
    "DFFHQNx1_ASAP7_75t_R": (1.08, {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": (1.35, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "ICGx1_ASAP7_75t_R": (0.972, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "NAND2xp5_ASAP7_75t_R": (0.162, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "AO21x1_ASAP7_75t_R": (0.216, {"A1": "INPUT", "A2": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_R": (0.108, {"L": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_R": (0.108, {"H": "OUTPUT"}),
    "TAPCELL_ASAP7_75t_R": (0.054, {}),
    "FILLER_ASAP7_75t_R": (0.054, {}),
    "FILLERxp5_ASAP7_75t_R": (0.027, {}),
    "BUFx2_ASAP7_75t_R": (0.162, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx3_ASAP7_75t_R": (0.189, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx4_ASAP7_75t_R": (0.216, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx12f_ASAP7_75t_SL": (0.432, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx24_ASAP7_75t_SL": (0.729, {"A": "INPUT", "Y": "OUTPUT"}),
    "fakeram_256x128": (20.0, {"clk": "INPUT", "wd_in": "INPUT", "rd_out": "OUTPUT"}),
}

# Nets of the probe's last stage as (name, pins, routed), a port written as PIN.
PROBE_NETS = [
    ("clk", [("PIN", "clk"), ("clock_hub", "A")], False),
    ("clock_hub_out", [("clock_hub", "Y"), ("channel_east_delay9", "A")], True),
    ("clock_delayed", [("channel_east_delay9", "Y"), ("clkbuf_0_clk", "A")], False),
    ("clock_tree", [("clkbuf_0_clk", "Y"), ("u_core.u_icg", "CLK"), ("u_core.u_icg_north", "CLK"),
                    ("u_core.u_macro", "clk")], True),
    ("g", [("u_core.u_icg", "GCLK"), ("u_core.held\\$_DFF_P_", "CLK")], True),
    ("a", [("PIN", "a"), ("a_port", "A")], False),
    ("a_buffered", [("a_port", "Y"), ("u_core.u_icg", "ENA"), ("u_core.u_icg_north", "ENA"), ("hold6", "A"),
                    ("_1_", "B"), ("u_core.held\\$_DFF_P_", "D")], True),
    ("sram_data", [("hold6", "Y"), ("u_core.u_macro", "wd_in")], True),
    ("n1", [("u_core.held\\$_DFF_P_", "QN"), ("load_slew2", "A"), ("hold7", "A")], True),
    ("scan_hold", [("hold7", "Y"), ("hold8", "A")], False),
    ("scan_in", [("hold8", "Y"), ("u_core.held\\$_DFF_P_", "SI")], True),
    ("n2", [("load_slew2", "Y"), ("rebuffer1", "A"), ("_1_", "A")], True),
    ("n3", [("rebuffer1", "Y"), ("remap4", "A1")], True),
    ("sram_out", [("u_core.u_macro", "rd_out"), ("rebuffer5", "A")], True),
    ("n4", [("rebuffer5", "Y"), ("remap4", "A2")], True),
    ("z", [("_2_", "L"), ("remap4", "B")], False),
    ("n5", [("remap4", "Y"), ("scan_buffer_scan_out", "A")], True),
    ("scan_out", [("scan_buffer_scan_out", "Y"), ("PIN", "scan_out")], True),
    ("y", [("_1_", "Y"), ("PIN", "y")], True),
    ("scan_enable", [("u_core.u_macro_3", "H"), ("u_core.held\\$_DFF_P_", "SE")], True),
]

PROBE_PORTS = [("clk", "INPUT"), ("a", "INPUT"), ("y", "OUTPUT"), ("scan_out", "OUTPUT")]


# Write the probe's cells as LEF macros.
def write_probe_lef(path):
    lines = ["VERSION 5.8 ;"]
    for master, (width, pins) in PROBE_CELLS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines.append(f"END {master}")
    lines.append("END LIBRARY")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Write the PINS and NETS sections of the probe's last stage, with routes that hold parentheses too.
def probe_connections(broken):
    nets = [(name, list(pins), routed) for name, pins, routed in PROBE_NETS]
    if broken == "net_instance":
        nets[5][1].append(("ghost9", "A"))
    if broken == "net_pin":
        nets[7][1].append(("u_core.u_macro", "wd_out"))
    lines = [f"PINS {len(PROBE_PORTS)} ;"]
    for port, direction in PROBE_PORTS:
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -9 -9 ) ( 9 9 )", "        + PLACED ( 0 0 ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, pins, routed in nets:
        words = [f"( {instance} {pin} )" for instance, pin in pins]
        if len(words) > 3:
            lines += [f"    - {name} " + " ".join(words[:2]), "      " + " ".join(words[2:]) + " + USE SIGNAL"]
        else:
            lines.append(f"    - {name} " + " ".join(words) + " + USE SIGNAL")
        if routed:
            lines += ["      + ROUTED M2 ( 100 200 ) ( 300 * )", "      NEW M1 ( 100 200 ) VIA12 ;"]
        else:
            lines[-1] += " ;"
    if broken != "nets_end":
        lines.append("END NETS")
    return lines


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
    swapped = placed
    placed = placed + [("spare_g00_buf_0", "BUFx2_ASAP7_75t_R"), ("spare_g00_tie_lo_0", "TIELOx1_ASAP7_75t_R")]
    stages = {
        "floorplan": swapped,
        "spares": placed,
        "global": placed + [("rebuffer1", "BUFx2_ASAP7_75t_R"), ("load_slew2", "BUFx3_ASAP7_75t_R"),
                            ("u_core.u_macro_3", "TIEHIx1_ASAP7_75t_R")],
        "place": placed + [("rebuffer1", "BUFx2_ASAP7_75t_R"), ("load_slew2", "BUFx3_ASAP7_75t_R"),
                           ("u_core.u_macro_3", "TIEHIx1_ASAP7_75t_R"), ("remap4", "AO21x1_ASAP7_75t_R"),
                           ("rebuffer5", "BUFx4_ASAP7_75t_R")],
    }
    stages["tree"] = stages["place"] + [("clkbuf_0_clk", "BUFx12f_ASAP7_75t_SL"), ("a_port", "BUFx4_ASAP7_75t_R"),
                                        ("scan_buffer_scan_out", "BUFx2_ASAP7_75t_R"), ("hold6", "BUFx3_ASAP7_75t_R"),
                                        ("clock_hub", "BUFx24_ASAP7_75t_SL"),
                                        ("channel_east_delay9", "BUFx4_ASAP7_75t_R"),
                                        ("u_core.u_icg_north", "ICGx1_ASAP7_75t_R")]
    stages["cts"] = stages["tree"] + [("hold7", "BUFx4_ASAP7_75t_R")]
    stages["route"] = stages["cts"]
    stages["eco"] = stages["cts"] + [("hold8", "BUFx3_ASAP7_75t_R")]
    stages["setup"] = stages["eco"]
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
        lines.append("END COMPONENTS")
        if stage == "final":
            lines += probe_connections(broken)
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return write_probe_lef(os.path.join(root, "probe.lef"))


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        print("self-test: counting the good probe")
        masters = read_lef([write_probe(root, "probe")])
        result = count_level(root, "probe", masters)
        table = result["counts"]
        expected = {
            ("synth", "flops"): 1, ("synth", "clock_gates"): 1, ("synth", "ties"): 1, ("synth", "logic"): 1,
            ("synth", "macros"): 1, ("floorplan", "scan_flops"): 1, ("floorplan", "flops"): 0,
            ("floorplan", "spares"): 0, ("spares", "spares"): 2, ("spares", "ties"): 1, ("final", "spares"): 2,
            ("floorplan", "taps"): 1, ("floorplan", "row_ends"): 1, ("global", "design_repair"): 2,
            ("global", "ties"): 2, ("place", "design_repair"): 2, ("place", "timing_repair"): 2,
            ("tree", "clock_buffers"): 3, ("tree", "clock_gates"): 2, ("tree", "port_buffers"): 1,
            ("tree", "scan_buffers"): 1, ("tree", "hold_buffers"): 1, ("cts", "hold_buffers"): 2,
            ("eco", "hold_buffers"): 3, ("setup", "hold_buffers"): 3, ("final", "fillers"): 2,
            ("final", "total"): 25,
        }
        for (stage, kind), value in expected.items():
            if table[stage][kind] != value:
                print(f"self-test: {stage} {kind} counted {table[stage][kind]}, expected {value}")
                failures += 1
        if cell_count(table["final"]) != 20:
            print(f"self-test: final cells counted {cell_count(table['final'])}, expected 20")
            failures += 1
        expected_areas = {("final", "hold_buffers"): (0.189 + 0.216 + 0.189) * 0.27,
                          ("final", "clock_buffers"): (0.432 + 0.729 + 0.216) * 0.27,
                          ("synth", "flops"): 1.08 * 0.27}
        for (stage, kind), value in expected_areas.items():
            if abs(result["areas"][stage][kind] - value) > 1e-9:
                print(f"self-test: {stage} {kind} area {result['areas'][stage][kind]:.4f}, expected {value:.4f}")
                failures += 1
        expected_classes = {
            ("hold", "hold6"): "sram", ("hold", "hold7"): "scan", ("hold", "hold8"): "scan",
            ("repair", "load_slew2"): "flop", ("repair", "rebuffer1"): "flop",
            ("repair", "rebuffer5"): "macro", ("repair", "remap4"): "untraced",
        }
        for (key, name), value in expected_classes.items():
            if result[key].get(name) != value:
                print(f"self-test: {key} class of {name} is {result[key].get(name)}, expected {value}")
                failures += 1
        if len(result["hold"]) != 3 or len(result["repair"]) != 4:
            print(f"self-test: {len(result['hold'])} hold and {len(result['repair'])} repair cells classed, expected 3 and 4")
            failures += 1
        format_level("probe", result, True)
        print("self-test: the good probe counted as expected" if failures == 0 else "self-test: the good probe miscounted")
    for broken in ["netlist", "component", "count", "missing", "unknown", "summary", "net_instance", "net_pin", "nets_end"]:
        with tempfile.TemporaryDirectory() as root:
            masters = read_lef([write_probe(root, "probe", broken)])
            try:
                count_level(root, "probe", masters)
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
    parser.add_argument("--lef", action="append", help="LEF file of cells and macros, repeated for more")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        run(args.build, args.level or ["fec_engine", "canberra_fec"], args.out, args.rst, args.last, args.lef)
    except (InputError, OSError) as error:
        print(f"cell kinds: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
