# Floorplan and scan check of a placed level

import argparse
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

# Targets of each level. The engine's pin sides are those of the copy at R0 (north-west).
TARGETS = {
    "fec_engine": {
        "utilization": 54.0,
        "utilization_tolerance": 0.5,
        "aspect_ratio": 1.6,
        "aspect_tolerance": 0.1,
        "max_routing_layer": "M6",
        "macro_count": 9,
        "keep_out": 1.08,
        "logic_column": 4.0,
        "pin_sides": [
            ("in_", "north", None),
            ("out_", "north", None),
            ("scan_", "north", "west"),
            ("clk", "south", "east"),
            ("rst_n", "south", "east"),
            ("mon_", "south", "east"),
            ("norm_", "south", "east"),
            ("cfg_", "south", "east"),
        ],
        "chains": [("scan_in[%d]" % bit, "scan_out[%d]" % bit, "clk") for bit in range(8)],
        "max_chain": 1000,
    },
    "canberra_fec": {
        "utilization": 52.0,
        "utilization_tolerance": 0.5,
        "aspect_ratio": 1.6,
        "aspect_tolerance": 0.1,
        "max_routing_layer": "M7",
        "macro_count": 9,
        "keep_out": 1.08,
        "logic_column": 4.0,
        "max_channel": 12.0,
        "engines": {"u_engine0": ("N", "north", "west"), "u_engine1": ("FN", "north", "east"),
                    "u_engine2": ("FS", "south", "west"), "u_engine3": ("S", "south", "east")},
        "pin_sides": [
            ("llr_", "west", None),
            ("clk", "west", None),
            ("rst_n", "west", None),
            ("dec_", "east", None),
            ("apb_", "south", None),
            ("pclk", "south", None),
            ("presetn", "south", None),
        ] + [("scan_%s[%d]" % (kind, 8 * engine + bit), "south", "west" if engine in (0, 2) else "east")
             for engine in range(4) for bit in range(8) for kind in ("in", "out")] + [
            ("scan_", "south", None),
            ("test_mode", "south", None),
        ],
        "chains": [("scan_in[%d]" % bit, "scan_out[%d]" % bit, "clk") for bit in (32, 33, 34)]
                  + [("scan_in[35]", "scan_out[35]", "pclk")],
        "max_chain": 1000,
        "engine_chains": [("scan_in[%d]" % (8 * k + bit), "scan_out[%d]" % (8 * k + bit), "u_engine%d" % k, bit)
                          for k in range(4) for bit in range(8)],
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failed(Exception):
    pass


# read the LEF views
def read_lef(path, masters):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            rects = [tuple(float(v) for v in r.groups())
                     for r in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        masters[name] = {
            "width": float(size.group(1)) if size else 0.0,
            "height": float(size.group(2)) if size else 0.0,
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
        }


# read the DEF of a stage
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failed("%s has no UNITS line" % path)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Failed("%s has no DIEAREA" % path)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failed("%s has no COMPONENTS section" % path)
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        design["components"][fields[1]] = {
            "master": fields[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failed("%s has no PINS section" % path)
    for entry in section.group(1).split(";\n"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        design["pins"][fields[1]] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "use": "POWER" if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry) else "SIGNAL",
        }
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                design["blockages"].append({
                    "box": tuple(int(v) / scale for v in rect.groups()),
                    "soft": "SOFT" in entry,
                })
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failed("%s has no NETS section" % path)
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][fields[1]] = connections
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Place a master's box and its signal pin edge for a DEF orientation.
def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, master):
    xs = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            xs.append((rect[0], rect[2]))
    if not xs:
        return None
    if all(low <= 0.001 for low, _ in xs):
        edge = "west"
    elif all(abs(high - master["width"]) <= 0.001 for _, high in xs):
        edge = "east"
    else:
        return "several"
    flipped = component["orient"] in ("FN", "S")
    if flipped:
        edge = "east" if edge == "west" else "west"
    return edge


# What a design variant changes in the targets: the derivative's engine holds one 256x256 per
# bank in place of two 256x128.
VARIANT_TARGETS = {"wide": {"fec_engine": {"macro_count": 7}}}


def read_settings(level, variant=None):
    settings = {}
    names = [level + ".tcl"] + ([level + "-" + variant + ".tcl"] if variant else [])
    for name in names:
        with open(os.path.join(ROOT, "flow", name)) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.misses = 0
        self.missed = []
        self.missed_chains = set()

    def check(self, passed, text, chain=None):
        print("%s  %s" % ("pass" if passed else "MISS", text))
        if not passed:
            self.misses += 1
            self.missed.append(text)
            if chain:
                self.missed_chains.add(chain)
        return passed


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# List the loads and ports that a net reaches through buffers and inverters.
def through_buffers(design, loads, net):
    frontier = [net]
    seen = set()
    found = []
    while frontier:
        current = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        found.extend(("PIN", name) for kind, name in design["nets"].get(current, []) if kind == "PIN")
        for inst, pin in loads.get(current, []):
            found.append((inst, pin))
            if pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
                frontier.append(design["outputs"].get((inst, "Y")))
    return found


# trace the scan chains through the placed netlist
def trace_chain(design, loads, scan_in, scan_out):
    pin = design["pins"].get(scan_in)
    if pin is None or pin["net"] is None:
        raise Failed("no net on port %s" % scan_in)
    net = pin["net"]
    order = []
    seen = set()
    while True:
        found = through_buffers(design, loads, net)
        flops = [inst for inst, pin in found if pin == "SI"]
        at_port = ("PIN", scan_out) in found
        if len(flops) == 0 and at_port:
            return order
        if len(flops) != 1 or at_port:
            raise Failed("forks or stops after %d flops, at net %s" % (len(order), net))
        inst = flops[0]
        if inst in seen:
            raise Failed("loops at %s" % inst)
        seen.add(inst)
        order.append(inst)
        net = design["outputs"].get((inst, "QN"))


def index_nets(design, masters):
    loads = {}
    outputs = {}
    inputs = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            if component is None:
                raise Failed("net %s names unknown instance %s" % (net, inst))
            master = masters.get(component["master"])
            if master is None:
                raise Failed("no LEF for %s" % component["master"])
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                outputs[(inst, pin)] = net
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))
                inputs[(inst, pin)] = net
    design["outputs"] = outputs
    design["inputs"] = inputs
    return loads, drivers


# Find the port whose clock reaches a flop, through buffers, inverters and clock gates.
def clock_port(design, drivers, inst):
    net = design["inputs"].get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        ports = [name for kind, name in design["nets"].get(net, []) if kind == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        net = design["inputs"].get((driver, "CLK" if master.startswith("ICG") else "A"))
    return None


def first_stage(name, components):
    match = re.match(r"^(.*[./])stage1([$./].*)?$", name.replace("\\", ""))
    if not match:
        return False
    sibling = match.group(1) + "stage2" + (match.group(2) or "")
    return any(other.replace("\\", "") == sibling for other in components)


def check_level(level, floorplan_def, placed_def, masters, settings):
    targets = TARGETS[level]
    report = Report()
    print("floorplan and scan check of %s" % level)
    print("  floorplan %s" % floorplan_def)
    print("  placement %s" % placed_def)

    # utilization and shape at the floorplan
    floorplan = read_def(floorplan_def)
    rows = floorplan["rows"]
    if not rows:
        raise Failed("%s has no rows" % floorplan_def)
    levels = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(levels, levels[1:])) if len(levels) > 1 else 0.27
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failed("no LEF for %s" % component["master"])
        area += master["width"] * master["height"]
    utilization = 100.0 * area / core_area
    report.check(abs(utilization - targets["utilization"]) <= targets["utilization_tolerance"],
                 "utilization at the floorplan %.2f%%, target %.1f%% +- %.1f"
                 % (utilization, targets["utilization"], targets["utilization_tolerance"]))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check(abs(aspect - targets["aspect_ratio"]) <= targets["aspect_tolerance"],
                 "aspect ratio %.3f (core %.2f x %.2f um), target %.1f +- %.1f"
                 % (aspect, core[2] - core[0], core[3] - core[1], targets["aspect_ratio"], targets["aspect_tolerance"]))
    report.check(float(settings.get("utilization", "nan")) == targets["utilization"],
                 "flow setting utilization %s" % settings.get("utilization"))

    # routing layers
    limit = targets["max_routing_layer"]
    report.check(settings.get("max_routing_layer") == limit,
                 "flow setting max_routing_layer %s, limit %s" % (settings.get("max_routing_layer"), limit))
    design = read_def(placed_def)
    high = [name for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and pin["layer"] in LAYERS
            and LAYERS.index(pin["layer"]) > LAYERS.index(limit)]
    report.check(not high, "signal pins at or below %s%s" % (limit, (", above: " + " ".join(high[:5])) if high else ""))

    # macros: placed, oriented with the pin edge to logic, with keep-outs
    die = design["die"]
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"] == "BLOCK"}
    report.check(len(macros) == targets["macro_count"],
                 "%d macros, %d expected" % (len(macros), targets["macro_count"]))
    boxes = {name: placed_box(c, masters[c["master"]]) for name, c in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        master = masters[component["master"]]
        report.check(component["status"] in ("FIXED", "FIRM"),
                     "macro %s %s at %.3f %.3f is %s" % (name, component["orient"], box[0], box[1], component["status"]))
        if "engines" in targets and name.replace("\\", "") in targets["engines"]:
            continue
        edge = pin_edge(component, master)
        reach = targets["keep_out"] + targets["logic_column"]
        if edge == "west":
            front = (box[0] - reach, box[1], box[0], box[3])
        elif edge == "east":
            front = (box[2], box[1], box[2] + reach, box[3])
        else:
            report.check(False, "macro %s has no single pin edge" % name)
            continue
        clear = core[0] <= front[0] and front[2] <= core[2] and not any(
            overlaps(front, other) for other_name, other in boxes.items() if other_name != name)
        report.check(clear, "macro %s pins face %s onto a logic column of %.1f um or more"
                     % (name, edge, targets["logic_column"]))
        halo = targets["keep_out"]
        ring = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        intruders = [cell for cell, c in design["components"].items()
                     if cell not in macros and c["x"] is not None
                     and overlaps(ring, placed_box(c, masters[c["master"]]))]
        report.check(not intruders, "macro %s keeps %.2f um clear of cells%s"
                     % (name, halo, (", inside: " + intruders[0]) if intruders else ""))
        strip = [b for b in design["blockages"] if b["soft"] and overlaps(
            b["box"], (front[0], box[1], front[2], box[3]))]
        report.check(bool(strip), "macro %s has a hold-buffer strip beside its pins" % name)

    # engine array at the top
    if "engines" in targets:
        middle_x = (die[0] + die[2]) / 2
        middle_y = (die[1] + die[3]) / 2
        for name, (orient, row, column) in targets["engines"].items():
            found = [n for n in macros if n.replace("\\", "") == name]
            if not found:
                report.check(False, "engine %s is placed" % name)
                continue
            box = boxes[found[0]]
            where = ("north" if box[1] >= middle_y - 0.01 * (die[3] - die[1]) else "south",
                     "east" if box[0] >= middle_x - 0.01 * (die[2] - die[0]) else "west")
            report.check(macros[found[0]]["orient"] == orient and where == (row, column),
                         "engine %s %s in the %s-%s, target %s in the %s-%s"
                         % (name, macros[found[0]]["orient"], where[0], where[1], orient, row, column))
        engine_boxes = [boxes[n] for n in macros if n.replace("\\", "") in targets["engines"]]
        for a in engine_boxes:
            for b in engine_boxes:
                if a[2] <= b[0] and a[1] < b[3] and b[1] < a[3]:
                    gap = b[0] - a[2]
                    report.check(gap <= targets["max_channel"], "vertical channel %.2f um, at most %.1f"
                                 % (gap, targets["max_channel"]))
                if a[3] <= b[1] and a[0] < b[2] and b[0] < a[2]:
                    gap = b[1] - a[3]
                    report.check(gap <= targets["max_channel"], "horizontal channel %.2f um, at most %.1f"
                                 % (gap, targets["max_channel"]))

    # pin sides by prefix
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        plain = name.replace("\\", "")
        rule = next((r for r in targets["pin_sides"] if plain.startswith(r[0])), None)
        if rule is None:
            report.check(False, "pin %s has no side in the targets" % plain)
            continue
        side = side_of(pin, die)
        end_ok = True
        if rule[2] == "east":
            end_ok = pin["x"] > (die[0] + die[2]) / 2
        elif rule[2] == "west":
            end_ok = pin["x"] < (die[0] + die[2]) / 2
        if side != rule[1] or not end_ok:
            report.check(False, "pin %s on the %s edge at %.2f %.2f, target %s%s"
                         % (plain, side, pin["x"], pin["y"], rule[1], (" " + rule[2] + " end") if rule[2] else ""))
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL":
            plain = name.replace("\\", "")
            rule = next((r for r in targets["pin_sides"] if plain.startswith(r[0])), None)
            if rule:
                counts.setdefault(rule, 0)
                counts[rule] += 1
    for rule in targets["pin_sides"]:
        report.check(counts.get(rule, 0) > 0, "pins %s* on the %s edge%s: %d"
                     % (rule[0], rule[1], (" " + rule[2] + " end") if rule[2] else "", counts.get(rule, 0)))

    # scan chains
    loads, drivers = index_nets(design, masters)
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if re.match(r"spare_g\d+_flop_\d+$", name)}
    scan_flops -= spare_flops
    chained = set()
    lengths = {}
    for scan_in, scan_out, clock in targets["chains"]:
        try:
            order = trace_chain(design, loads, scan_in, scan_out)
        except Failed as miss:
            report.check(False, "chain %s to %s: %s" % (scan_in, scan_out, miss), scan_in)
            continue
        lengths.setdefault(clock, []).append(len(order))
        report.check(0 < len(order) <= targets["max_chain"], "chain %s to %s on %s: %d flops, at most %d"
                     % (scan_in, scan_out, clock, len(order), targets["max_chain"]), scan_in)
        strays = [inst for inst in order if clock_port(design, drivers, inst) != clock]
        report.check(not strays, "chain %s holds only flops clocked from %s%s"
                     % (scan_in, clock, (", first other: " + strays[0]) if strays else ""), scan_in)
        if order:
            report.check(not first_stage(order[-1], design["components"]),
                         "chain %s ends on %s, which must be no first synchronizer stage" % (scan_in, order[-1]),
                         scan_in)
        chained.update(order)

    # Chains of one clock differ by one flop at most, as the stitching cuts one order into equal parts.
    for clock, counts in sorted(lengths.items()):
        report.check(max(counts) - min(counts) <= 1, "%d chains on %s balanced, %d to %d flops"
                     % (len(counts), clock, min(counts), max(counts)))
    report.check(not spare_flops & chained, "%d spare flops, none on a chain" % len(spare_flops))
    missing = sorted(scan_flops - chained)
    report.check(not missing, "%d scan flops, %d on a chain%s"
                 % (len(scan_flops), len(chained & scan_flops), (", first off: " + missing[0]) if missing else ""))
    plain_flops = [name for name, c in design["components"].items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check(not plain_flops, "no flop outside scan%s" % ((", first: " + plain_flops[0]) if plain_flops else ""))
    for scan_in, scan_out, engine, bit in targets.get("engine_chains", []):
        inst = next((name for name in design["components"] if name.replace("\\", "") == engine), None)
        net_in = design["pins"].get(scan_in, {}).get("net")
        pin_in, pin_out = "scan_in[%d]" % bit, "scan_out[%d]" % bit
        reached = inst is not None and net_in is not None and (inst, pin_in) in through_buffers(design, loads, net_in)
        report.check(reached, "%s reaches %s/%s" % (scan_in, engine, pin_in), scan_in)
        net_out = design["outputs"].get((inst, pin_out))
        ports = {name for kind, name in through_buffers(design, loads, net_out) if kind == "PIN"} if net_out else set()
        report.check(scan_out in ports, "%s/%s reaches %s" % (engine, pin_out, scan_out), scan_in)

    print("%s: %d misses" % (level, report.misses))
    return report


def load_masters(level, build):
    if not os.environ.get("FLOW_HOME"):
        raise Failed("FLOW_HOME is not set, so the kit's LEF views cannot be read")
    masters = {}
    read_lef(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"), masters)
    for flavour in ("R", "L", "SL"):
        read_lef(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour), masters)
    for name in sorted(os.listdir(os.path.join(PLATFORM, "lef"))):
        if name.startswith("fake"):
            read_lef(os.path.join(PLATFORM, "lef", name), masters)
    if level == "canberra_fec":
        abstract = os.path.join(build, "fec_engine", "views", "fec_engine.lef")
        if not os.path.exists(abstract):
            raise Failed("missing engine abstract %s" % abstract)
        read_lef(abstract, masters)
    return masters


# Make a bad copy of a DEF by one edit, for the self-test.
def mutate(source, target, kind, masters):
    with open(source) as handle:
        text = handle.read()
    if kind == "rotated macro":
        text, count = re.subn(r"(- \S*u_app0_lo\S* fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FN",
                              r"\1N", text, count=1)
    elif kind == "pin on another side":
        top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
        text, count = re.subn(r"(- cfg_start \+ NET cfg_start[^;]*?\+ PLACED \( -?\d+ )-?\d+( \) )\w+",
                              lambda match: match.group(1) + top + match.group(2) + "S", text, count=1)
    elif kind == "scan pin at the other end":
        right = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1)
        text, count = re.subn(r"(- scan_out\[7\] \+ NET scan_out\[7\][^;]*?\+ PLACED \( )-?\d+( -?\d+ \) )",
                              lambda match: match.group(1) + str(int(right) - 2000) + match.group(2), text, count=1)
    elif kind == "broken chain":
        text, count = re.subn(r"\( (\S+) SI \)", "", text, count=1)
    elif kind == "short chain":
        # Take the middle flop of the shortest chain out: its successor's SI moves to the net before it.
        design = read_def(source)
        loads, _ = index_nets(design, masters)
        order = min((trace_chain(design, loads, scan_in, scan_out)
                     for scan_in, scan_out, _ in TARGETS["fec_engine"]["chains"]), key=len)
        middle = len(order) // 2
        before = design["inputs"][(order[middle], "SI")]
        after = design["inputs"][(order[middle + 1], "SI")]
        count = 0
        for net, old, new in ((before, "( %s SI ) " % order[middle], ""),
                              (after, "( %s SI ) " % order[middle + 1], ""),
                              (before, "", "( %s SI ) " % order[middle + 1])):
            entry = re.search(r"^\s+- %s (.*?);" % re.escape(net), text, re.M | re.S)
            body = entry.group(1).replace(old, new, 1) if old else new + entry.group(1)
            count += body != entry.group(1)
            text = text[:entry.start(1)] + body + text[entry.end(1):]
        count = 1 if count == 3 else 0
    else:
        raise ValueError(kind)
    if count != 1:
        raise Failed("self-test could not make the %s case" % kind)
    with open(target, "w") as handle:
        handle.write(text)


def self_test(build):
    level = "fec_engine"
    floorplan_def = os.path.join(build, level, "floorplan", "1_floorplan.def")
    placed_def = os.path.join(build, level, "place", "3_place.def")
    masters = load_masters(level, build)
    settings = read_settings(level)
    print("self-test on %s" % placed_def)
    if check_level(level, floorplan_def, placed_def, masters, settings).misses:
        print("self-test: the placed design itself misses, so the bad cases prove nothing")
        return 1

    # Each case must miss on the line it names, and a chain case on one chain alone.
    cases = [
        ("rotated macro", "macro u_app.u_app0_lo", None),
        ("pin on another side", "pin cfg_start", None),
        ("scan pin at the other end", "pin scan_out[7]", None),
        ("broken chain", "chain ", 1),
        ("short chain", "8 chains on clk balanced", None),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for kind, expected, chains in cases:
            bad = os.path.join(scratch, kind.replace(" ", "_") + ".def")
            mutate(placed_def, bad, kind, masters)
            print("\nself-test case: %s" % kind)
            report = check_level(level, floorplan_def, bad, masters, settings)
            named = [text for text in report.missed if text.startswith(expected)]
            if not named:
                print("self-test case %s: PASSES, the check misses it (%d other misses)" % (kind, report.misses))
                failures += 1
            elif chains is not None and len(report.missed_chains) != chains:
                print("self-test case %s: %d chains miss, %d expected" % (kind, len(report.missed_chains), chains))
                failures += 1
            else:
                print("self-test case %s: fails as it should (%d misses)" % (kind, report.misses))
    print("self-test: %d of %d bad cases caught" % (len(cases) - failures, len(cases)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="placed", help="placed DEF to check in place of the build's")
    parser.add_argument("--variant", choices=sorted(VARIANT_TARGETS), help="a design variant's targets")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.build)
        if not args.level:
            parser.error("--level or --self-test is needed")
        floorplan_def = os.path.join(args.build, args.level, "floorplan", "1_floorplan.def")
        placed_def = args.placed or os.path.join(args.build, args.level, "place", "3_place.def")
        for path in (floorplan_def, placed_def):
            if not os.path.exists(path):
                raise Failed("missing %s" % path)
        masters = load_masters(args.level, args.build)
        if args.variant:
            TARGETS[args.level].update(VARIANT_TARGETS[args.variant].get(args.level, {}))
        report = check_level(args.level, floorplan_def, placed_def, masters,
                             read_settings(args.level, args.variant))
        return 1 if report.misses else 0
    except Failed as error:
        print("check failed to run: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
