# Clock skew split into derate and raw spread

import argparse
import os
import re
import sys
import tempfile
import textwrap

COLUMNS = ["pin", "parent", "kind", "cell", "early_ps", "late_ps", "credit_ps", "nominal_early_ps",
           "nominal_late_ps"]
KINDS = {"port", "input", "output", "hierarchical", "sink"}
HEADER = re.compile(r"^# corner (\S+) mode (\S+) parasitics (\S+) stage (\S+) port (\S+)$")
DERATES = re.compile(r"^# derate late ([0-9.]+) early ([0-9.]+)$")
DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?=\s|;)")
DEF_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ENGINE = re.compile(r"^(u_engine\d+)/")

PARASITICS = {"extracted": "sign-off's extracted parasitics", "flow": "the layout flow's parasitics",
              "estimated": "parasitics estimated from the placement"}

SKEW_LIMIT = 100.0
PAIRS = 20

# The derated arrivals are the nominal ones times the derate, to the table's rounding.
DERATE_TOLERANCE = 0.01

# Group labels in the order of the tables, with the bands of the main tree last.
BANDS = ["west", "east", "north", "south-west", "south-centre", "south-east", "channels"]

# Half the width of the strip under the vertical channel that the south band's middle group takes.
SOUTH_CENTRE_HALF_WIDTH = 60.0


class InputError(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: '{text}' is no number") from None


# Read a clock tree table of the timing script.
def read_table(path, corner):
    if not os.path.isfile(path):
        raise InputError(f"missing clock tree table {path}")
    rows = {}
    info = None
    derates = None
    header = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                found = HEADER.match(line)
                if found:
                    info = dict(zip(["corner", "mode", "parasitics", "stage", "port"], found.groups()))
                    continue
                found = DERATES.match(line)
                if found:
                    derates = (float(found.group(1)), float(found.group(2)))
                    continue
                raise InputError(f"{path}:{line_number}: unparsed comment: {line[:80]}")
            fields = line.split("\t")
            if not header:
                if fields != COLUMNS:
                    raise InputError(f"{path}:{line_number}: columns are not {' '.join(COLUMNS)}")
                header = True
                continue
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{line_number}: unparsed line of {len(fields)} fields: {line[:80]}")
            row = dict(zip(COLUMNS, fields))
            if row["kind"] not in KINDS:
                raise InputError(f"{path}:{line_number}: unknown kind {row['kind']}")
            if row["pin"] in rows:
                raise InputError(f"{path}:{line_number}: pin {row['pin']} listed twice")
            if row["kind"] == "port" and row["parent"] != "-":
                raise InputError(f"{path}:{line_number}: the port has a parent")
            if row["kind"] != "port" and row["parent"] not in rows:
                raise InputError(f"{path}:{line_number}: parent {row['parent']} of {row['pin']} is not listed above it")
            if row["kind"] != "port" and rows[row["parent"]]["kind"] in ("sink", "hierarchical"):
                raise InputError(f"{path}:{line_number}: {row['pin']} hangs below {rows[row['parent']]['kind']} "
                                 f"{row['parent']}, so its pairs cannot be resolved")
            if row["cell"].startswith("INV"):
                raise InputError(f"{path}:{line_number}: inverting cell {row['cell']} at {row['pin']}, "
                                 "so a rise above it belongs to the other edge")
            values = fields[4:]
            if "-" in values:
                if row["kind"] != "hierarchical":
                    raise InputError(f"{path}:{line_number}: {row['kind']} {row['pin']} has no arrival")
                row["time"] = None
            else:
                row["time"] = [number(value, path, line_number) for value in values]
            row["line"] = line_number
            rows[row["pin"]] = row
    if info is None or derates is None:
        raise InputError(f"{path}: no corner or derate line in the header")
    if not header:
        raise InputError(f"{path}: no column line")
    if info["corner"] != corner:
        raise InputError(f"{path}: table of corner {info['corner']}, expected {corner}")
    ports = [pin for pin, row in rows.items() if row["kind"] == "port"]
    if ports != [info["port"]]:
        raise InputError(f"{path}: expected the one port {info['port']}, found {ports}")
    if not any(row["kind"] == "sink" for row in rows.values()):
        raise InputError(f"{path}: no sinks")
    check_derates(path, rows, derates)
    return {"path": path, "info": info, "derates": derates, "rows": rows}


# Check that every arrival is its nominal figure times the corner's derate, on which the split rests.
def check_derates(path, rows, derates):
    late_derate, early_derate = derates
    for row in rows.values():
        if row["time"] is None:
            continue
        early, late, _, nominal_early, nominal_late = row["time"]
        if abs(late - late_derate * nominal_late) > DERATE_TOLERANCE or \
                abs(early - early_derate * nominal_early) > DERATE_TOLERANCE:
            raise InputError(f"{path}:{row['line']}: arrivals at {row['pin']} are not the nominal ones "
                             f"times {late_derate} and {early_derate}")


# Read the component places of a DEF, and the sizes of the masters that the LEF files give.
def read_layout(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        if not os.path.isfile(lef):
            raise InputError(f"missing LEF {lef}")
        macro = None
        with open(lef) as handle:
            for line in handle:
                found = re.match(r"^\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    if not os.path.isfile(def_path):
        raise InputError(f"missing DEF {def_path}")
    places = {}
    scale = None
    inside = False
    declared = None
    statement = ""
    with open(def_path) as handle:
        for line_number, line in enumerate(handle, 1):
            if scale is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if found:
                    scale = float(found.group(1))
            if line.startswith("COMPONENTS"):
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if not found:
                    raise InputError(f"{def_path}:{line_number}: unparsed COMPONENTS line")
                declared = int(found.group(1))
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            # Gather each component's statement up to its semicolon, which may span lines.
            statement = (statement + " " + line.strip()) if statement else line.strip()
            if not statement:
                continue
            if not statement.startswith("- "):
                raise InputError(f"{def_path}:{line_number}: unparsed component line: {line.strip()[:80]}")
            if not statement.endswith(";"):
                continue
            found = DEF_COMPONENT.match(statement)
            place = DEF_PLACE.search(statement)
            statement = ""
            if not found:
                raise InputError(f"{def_path}:{line_number}: unparsed component line: {line.strip()[:80]}")
            name, master = found.groups()
            if place:
                _, x, y, orient = place.groups()
                places[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                places[name.replace("\\", "")] = (master, None, None, None)
    if scale is None or declared is None:
        raise InputError(f"{def_path}: no UNITS or COMPONENTS section")
    if inside:
        raise InputError(f"{def_path}: COMPONENTS section does not end")
    if len(places) != declared:
        raise InputError(f"{def_path}: {len(places)} components read, {declared} declared")
    layout = {}
    for name, (master, x, y, orient) in places.items():
        if x is None:
            layout[name] = {"master": master, "box": None, "sized": master in sizes}
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout[name] = {"master": master, "box": (x / scale, y / scale, x / scale + width, y / scale + height),
                        "sized": master in sizes}
    return layout


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Tree:
    def __init__(self, table):
        self.rows = table["rows"]
        self.children = {}
        for pin, row in self.rows.items():
            if row["parent"] != "-":
                self.children.setdefault(row["parent"], []).append(pin)
        self.sinks = [pin for pin, row in self.rows.items() if row["kind"] == "sink"]

    def path(self, pin):
        chain = []
        while pin != "-":
            if pin not in self.rows:
                raise InputError(f"pin {pin} is not in the tree")
            chain.append(pin)
            if len(chain) > len(self.rows):
                raise InputError(f"the tree walk from {chain[0]} does not end")
            pin = self.rows[pin]["parent"]
        return chain

    def time(self, pin):
        time = self.rows[pin]["time"]
        if time is None:
            raise InputError(f"pin {pin} has no arrival")
        return time

    def parting(self, first, second):
        above = set(self.path(first))
        for pin in self.path(second):
            if pin in above and pin != first and pin != second:
                return pin
        raise InputError(f"no pin where {first} and {second} part")

    def common_root(self, pins):
        paths = [self.path(pin)[::-1] for pin in pins]
        common = None
        for level in zip(*paths):
            if len(set(level)) != 1:
                break
            common = level[0]
        if common is None:
            raise InputError("the sinks share no root")
        return common


# Sort the sinks into groups: each engine's own sinks, the top sinks behind each engine's clock
# buffer, and the main tree's sinks by band round the engine array.
def group_sinks(tree, layout):
    engines = sorted({found.group(1) for pin in tree.sinks for found in [ENGINE.match(pin)] if found})
    if not engines:
        raise InputError("no engine sinks in the table")
    buffers = {}
    boxes = {}
    for engine in engines:
        pin = f"{engine}/clk"
        if pin not in tree.rows:
            raise InputError(f"no hierarchical pin {pin} in the table")
        buffers.setdefault(tree.rows[pin]["parent"], []).append(engine)
        if engine not in layout or not layout[engine]["sized"] or layout[engine]["box"] is None:
            raise InputError(f"no place or size for {engine} in the DEF and LEF")
        boxes[engine] = layout[engine]["box"]
    # A driver shared by several engines' pins, such as a hub, is no engine's own buffer.
    buffers = {pin: found[0] for pin, found in buffers.items() if len(found) == 1}
    west = min(box[0] for box in boxes.values())
    south = min(box[1] for box in boxes.values())
    east = max(box[2] for box in boxes.values())
    north = max(box[3] for box in boxes.values())
    middle = (west + east) / 2
    groups = {}
    modules = {}
    for sink in tree.sinks:
        engine = ENGINE.match(sink)
        if engine:
            groups[sink] = f"{engine.group(1)} tree"
            continue
        behind = [buffers[pin] for pin in tree.path(sink) if pin in buffers]
        instance = sink.rsplit("/", 1)[0]
        if instance not in layout:
            raise InputError(f"sink {sink} has no component {instance} in the DEF")
        if layout[instance]["box"] is None:
            raise InputError(f"sink {sink} has no place in the DEF")
        if not layout[instance]["sized"] and "_ASAP7_75t_" not in layout[instance]["master"]:
            raise InputError(f"no LEF gives the size of {layout[instance]['master']} at sink {sink}")
        x, y = centre(layout[instance]["box"])
        if behind:
            label = f"{behind[0]} buffer"
        elif x < west:
            label = "west"
        elif x > east:
            label = "east"
        elif y > north:
            label = "north"
        elif y < south:
            if abs(x - middle) <= SOUTH_CENTRE_HALF_WIDTH:
                label = "south-centre"
            else:
                label = "south-west" if x < middle else "south-east"
        else:
            inside = [engine for engine, box in boxes.items()
                      if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if inside:
                raise InputError(f"top sink {sink} lies inside {inside[0]}")
            label = "channels"
        groups[sink] = label
        module = instance.split(".")[0] if "." in instance else "top level"
        modules.setdefault(label, set()).add(module)
    order = [f"{engine} tree" for engine in engines] + [f"{engine} buffer" for engine in engines] + BANDS
    return groups, modules, [label for label in order if label in set(groups.values())]


# Find the worst pairs below every pin where branches part, late at one sink against early at the
# other, less the credit of that pin. The late sink may be held to a set.
def worst_pairs(tree, count, launches=None):
    latest = {}
    earliest = {}
    found = []
    order = []
    stack = [next(pin for pin, row in tree.rows.items() if row["kind"] == "port")]
    while stack:
        pin = stack.pop()
        order.append(pin)
        stack.extend(tree.children.get(pin, []))
    for pin in reversed(order):
        row = tree.rows[pin]
        if row["kind"] == "sink":
            early, late = row["time"][0], row["time"][1]
            latest[pin] = [(late, pin)] if launches is None or pin in launches else []
            earliest[pin] = [(early, pin)]
            continue
        branches = [child for child in tree.children.get(pin, []) if child in latest]
        if len(branches) > 1:
            credit = tree.time(pin)[2]
            candidates = []
            for launch_branch in branches:
                for capture_branch in branches:
                    if launch_branch == capture_branch:
                        continue
                    for late, launch in latest[launch_branch]:
                        for early, capture in earliest[capture_branch]:
                            candidates.append((late - early - credit, launch, capture, pin))
            candidates.sort(reverse=True)
            found = sorted(found + candidates[:count], reverse=True)[:count]
        latest[pin] = sorted((item for child in branches for item in latest[child]), reverse=True)[:count]
        earliest[pin] = sorted(item for child in branches for item in earliest[child])[:count]
        for child in branches:
            del latest[child], earliest[child]
    if len(found) < count:
        raise InputError(f"only {len(found)} sink pairs found, {count} asked")
    return found


# Split one pair's skew into the derate term and the raw spread of its unshared branches.
def split_pair(tree, skew, launch, capture, parting, derates):
    late_derate, early_derate = derates
    if tree.parting(launch, capture) != parting:
        raise InputError(f"pair {launch} and {capture} does not part at {parting}")
    top = tree.time(parting)
    late_side = tree.time(launch)
    early_side = tree.time(capture)
    nominal_late = (late_side[1] - top[1]) / late_derate
    nominal_early = (early_side[0] - top[0]) / early_derate
    calculation = (early_side[4] - top[4]) - (early_side[3] - top[3])
    raw = nominal_late - nominal_early
    return {"launch": launch, "capture": capture, "parting": parting, "common": top[1],
            "late_branch": late_side[1] - top[1], "early_branch": early_side[0] - top[0],
            "skew": skew, "derate": skew - raw, "raw": raw, "calculation": calculation}


def spread(values):
    return (min(values), max(values))


# Measure the figures of every group at SS and FF, relative to the port and to the pin where
# all sinks part.
def group_figures(slow, fast, groups, order, root_slow, root_fast):
    figures = {}
    for label in order:
        sinks = [sink for sink, group in groups.items() if group == label]
        for sink in sinks:
            if sink not in fast.rows:
                raise InputError(f"sink {sink} of SS has no row at FF")
        ss_late = [slow.time(sink)[1] for sink in sinks]
        ss_early = [slow.time(sink)[0] for sink in sinks]
        ff_late = [fast.time(sink)[1] for sink in sinks]
        ff_early = [fast.time(sink)[0] for sink in sinks]
        figures[label] = {
            "count": len(sinks), "ss_late": spread(ss_late), "ss_early": spread(ss_early),
            "ff_late": spread(ff_late),
            "ss_below_late": spread([value - slow.time(root_slow)[1] for value in ss_late]),
            "ss_below_early": spread([value - slow.time(root_slow)[0] for value in ss_early]),
            "ff_below_late": spread([value - fast.time(root_fast)[1] for value in ff_late]),
            "ff_below_early": spread([value - fast.time(root_fast)[0] for value in ff_early]),
        }
    return figures


# Find the derate that an engine's own insertion leaves on any two sinks in different engines.
def engine_floor(tree, derates, groups, root):
    late_derate, early_derate = derates
    engines = sorted({label.split()[0] for label in groups.values() if label.endswith(" tree")})
    taps_late = [tree.time(f"{engine}/clk")[4] - tree.time(root)[4] for engine in engines]
    taps_early = [tree.time(f"{engine}/clk")[3] - tree.time(root)[3] for engine in engines]
    late_insertion = []
    early_insertion = []
    gaps = []
    for sink, label in groups.items():
        if not label.endswith(" tree"):
            continue
        pin = tree.time(label.split()[0] + "/clk")
        time = tree.time(sink)
        late_insertion.append(time[4] - pin[4])
        early_insertion.append(time[3] - pin[3])
        gaps.append((time[4] - pin[4]) - (time[3] - pin[3]))
    late_low, late_high = spread(late_insertion)
    early_low, early_high = spread(early_insertion)
    floor = (late_derate - 1) * late_low + (1 - early_derate) * early_low
    tapped = (late_derate - 1) * (late_low + min(taps_late)) + (1 - early_derate) * (early_low + min(taps_early))
    return {"late": (late_low, late_high), "early": (early_low, early_high), "gap": spread(gaps),
            "floor": floor, "raw_left": SKEW_LIMIT - floor, "engine_raw": late_high - early_low,
            "tap": spread(taps_late), "tapped": tapped, "tapped_left": SKEW_LIMIT - tapped}


def cell(value):
    return f"{value:.1f}"


def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``"


# Fold the prose of a record to the width of the project's documents, tables and headings aside.
def fold(chunk):
    lines = chunk.rstrip("\n").split("\n")
    if lines[0].startswith("=") or (len(lines) > 1 and set(lines[1]) <= set("=-~")):
        return chunk
    folded = []
    for line in lines:
        indent = "  " if line.startswith("* ") else ""
        folded.append(textwrap.fill(line, 76, subsequent_indent=indent, break_long_words=False,
                                    break_on_hyphens=False))
    return "\n".join(folded) + "\n"


# Write the record as reStructuredText.
def write_record(slow, fast, grouping, source, target):
    tree_slow = Tree(slow)
    tree_fast = Tree(fast)
    if set(tree_slow.sinks) != set(tree_fast.sinks):
        raise InputError("the SS and FF tables hold different sinks")
    for key in ("mode", "parasitics", "stage", "port"):
        if slow["info"][key] != fast["info"][key]:
            raise InputError(f"the SS and FF tables differ in {key}")
    groups, modules, order = grouping
    root_slow = tree_slow.common_root(tree_slow.sinks)
    root_fast = tree_fast.common_root(tree_fast.sinks)
    if root_slow != root_fast:
        raise InputError(f"the sinks part first at {root_slow} at SS but at {root_fast} at FF")
    figures = group_figures(tree_slow, tree_fast, groups, order, root_slow, root_fast)
    pairs = [split_pair(tree_slow, *pair, slow["derates"]) for pair in worst_pairs(tree_slow, PAIRS)]
    worst_fast = worst_pairs(tree_fast, 1)[0]
    floors = {"SS": engine_floor(tree_slow, slow["derates"], groups, root_slow),
              "FF": engine_floor(tree_fast, fast["derates"], groups, root_fast)}
    group_worst = {}
    for label in order:
        launches = {sink for sink, group in groups.items() if group == label}
        pair = worst_pairs(tree_slow, 1, launches)[0]
        group_worst[label] = split_pair(tree_slow, *pair, slow["derates"])
    engine_labels = [label for label in order if label.endswith(" tree")]
    windows = {}
    for corner, below in (("SS", "ss"), ("FF", "ff")):
        latest = max(figures[label][f"{below}_below_late"][1] for label in engine_labels)
        earliest = min(figures[label][f"{below}_below_early"][0] for label in engine_labels)
        windows[corner] = {"latest": latest, "earliest": earliest, "open": latest - SKEW_LIMIT,
                           "close": earliest + SKEW_LIMIT}
    info = slow["info"]
    port = info["port"]
    late_ss, early_ss = slow["derates"]
    late_ff, early_ff = fast["derates"]
    root_time = tree_slow.time(root_slow)
    worst = pairs[0]
    edge_difference = max(abs(tree_slow.time(pair["parting"])[1] - tree_slow.time(pair["parting"])[0]
                              - tree_slow.time(pair["parting"])[2]) for pair in pairs)
    text = []
    title = f"Clock skew split of {source['title']}"
    text.append(f"{title}\n{'=' * len(title)}\n")
    text.append(
        f"This record is generated by ``make {target}`` from the clock tree tables of {source['text']}, "
        f"timed flat on {PARASITICS.get(info['parasitics'], info['parasitics'] + ' parasitics')} at the "
        f"{info['stage']} stage in mode {info['mode']}. "
        "Do not edit it by hand.\n")
    text.append(
        f"The worst pair of the core clock {literal(port)} reads {worst['skew']:.1f} ps of skew at SS against "
        f"the limit of {SKEW_LIMIT:.0f} ps. Of this, {worst['derate']:.1f} ps is derate on the branches that "
        f"the two sinks do not share and {worst['raw']:.1f} ps is raw spread. "
        f"An engine's own tree alone sets a derate floor of {floors['SS']['floor']:.1f} ps for any two sinks "
        f"in different engines, which leaves {floors['SS']['raw_left']:.1f} ps of raw spread for the whole "
        "block.\n")

    text.append("How the skew is split\n---------------------\n")
    text.append(
        f"For a pair of sinks A (late) and B (early) whose branches part at pin P, the skew is the late "
        f"arrival at A less the early arrival at B, less the credit at P, which is the smaller of "
        f"P's late less early arrivals of both edges. At SS the timer multiplies every cell and net delay of the "
        f"clock path by {late_ss} late and {early_ss} early, and at FF by {late_ff} and {early_ff}. "
        "The port has arrival 0. With nA the nominal delay from P to A and nB that from P to B, the "
        "raw spread is nA less nB and the derate term is the skew less the raw spread. Each table holds "
        "every arrival twice, derated and with unit derates, and the generator stops unless every derated "
        f"arrival is its nominal figure times the derate to within {DERATE_TOLERANCE} ps. The split is "
        "therefore exact but for two points.\n")
    text.append(
        "* nA comes from the timer's late delay calculation and nB from its early one, which differ "
        "even with unit derates, and the late one sees slower edges. The raw spread thus holds this "
        "gap on B's branch, given in the pair table as the calculation gap.\n"
        "* The credit is the smaller of the rise and fall differences at P, while the split takes P's "
        "rising arrivals. The difference stays in the derate term and is "
        + (f"at most {edge_difference:.2f} ps" if edge_difference >= 0.005 else "below 0.01 ps")
        + " at the parting pins of the pairs below.\n")

    text.append("Groups\n------\n")
    text.append(
        f"The engines' own sinks are grouped by engine. The top's flops behind an engine's clock buffer "
        f"form one group a buffer. The main tree's sinks are grouped by the band round the engine array in "
        "which their cell's centre lies, from the DEF. The south band is split at "
        f"{SOUTH_CENTRE_HALF_WIDTH:.0f} um either side of the array's centre line, where the placement "
        "gathers the monitor, the APB registers and the histograms. Arrivals are in ps from the port.\n")
    rows = []
    for label in order:
        group = figures[label]
        held = ", ".join(sorted(modules.get(label, []))) or "engine"
        rows.append([label, f"{group['count']:,}", f"{cell(group['ss_late'][0])} to {cell(group['ss_late'][1])}",
                     f"{cell(group['ss_early'][0])} to {cell(group['ss_early'][1])}",
                     f"{cell(group['ff_late'][0])} to {cell(group['ff_late'][1])}", held])
    text.append(table(["Group", "Sinks", "SS late", "SS early", "FF late", "Top modules"], rows))
    text.append(
        f"All sinks part first at {literal(root_slow)}, which the SS timer reaches at {root_time[1]:.1f} ps "
        f"late and {root_time[0]:.1f} ps early. The same arrivals below that pin are the following.\n")
    rows = []
    for label in order:
        group = figures[label]
        rows.append([label, f"{cell(group['ss_below_late'][0])} to {cell(group['ss_below_late'][1])}",
                     f"{cell(group['ss_below_early'][0])} to {cell(group['ss_below_early'][1])}",
                     f"{cell(group['ff_below_late'][0])} to {cell(group['ff_below_late'][1])}",
                     f"{cell(group['ff_below_early'][0])} to {cell(group['ff_below_early'][1])}"])
    text.append(table(["Group", "SS late", "SS early", "FF late", "FF early"], rows))

    text.append("Derate floor of the engines\n---------------------------\n")
    text.append(
        "Two sinks in different engines share no branch below the top, so each carries at least its "
        "engine's own insertion below the ``clk`` pin unshared. The floor below takes the smallest "
        "nominal insertion of any engine sink, late and early. The tap from the parting pin to an engine's "
        "pin adds its own derate on top.\n")
    rows = []
    labels = ["Nominal insertion below the pin, late calculation", "Nominal insertion below the pin, early calculation",
              "Calculation gap on one engine branch", "Derate floor, two sinks in different engines",
              f"Raw spread left under {SKEW_LIMIT:.0f} ps", "Engine raw spread, latest late less earliest early",
              "Nominal tap from the parting pin to the engine pins", "Derate floor with the shortest tap",
              f"Raw spread left under {SKEW_LIMIT:.0f} ps with that tap"]
    for index, label in enumerate(labels):
        values = []
        for corner in ("SS", "FF"):
            floor = floors[corner]
            values.append([f"{cell(floor['late'][0])} to {cell(floor['late'][1])}",
                           f"{cell(floor['early'][0])} to {cell(floor['early'][1])}",
                           f"{cell(floor['gap'][0])} to {cell(floor['gap'][1])}", cell(floor["floor"]),
                           cell(floor["raw_left"]), cell(floor["engine_raw"]),
                           f"{cell(floor['tap'][0])} to {cell(floor['tap'][1])}", cell(floor["tapped"]),
                           cell(floor["tapped_left"])][index])
        rows.append([label] + values)
    text.append(table(["Figure (ps)", "SS", "FF"], rows))

    text.append("Arrival window\n--------------\n")
    text.append(
        f"Every pair that parts at {literal(root_slow)} meets the limit when every sink arrives late no "
        "later than the latest engine sink and early no earlier than that latest arrival less "
        f"{SKEW_LIMIT:.0f} ps, both taken below that pin. A group may land later than the engines only as "
        f"far as the engines' earliest early arrival plus {SKEW_LIMIT:.0f} ps allows, and then every other "
        "group must move with it. The window holds the engines' tap as built, so a new trunk that moves "
        "the parting pin moves the window by the change of the tap.\n")
    rows = []
    for corner in ("SS", "FF"):
        window = windows[corner]
        rows.append([corner, cell(window["latest"]), cell(window["open"]), cell(window["earliest"]),
                     cell(window["close"])])
    text.append(table(["Corner", "Latest engine late", "Earliest early allowed", "Earliest engine early",
                       "Latest late allowed"], rows))
    rows = []
    for label in order:
        group = figures[label]
        rows.append([label, cell(windows["SS"]["latest"] - group["ss_below_late"][1]),
                     cell(group["ss_below_early"][0] - windows["SS"]["open"]),
                     cell(windows["FF"]["latest"] - group["ff_below_late"][1]),
                     cell(group["ff_below_early"][0] - windows["FF"]["open"])])
    text.append(
        "The margin of each group to that window is below, negative where the group misses it. The late "
        "margin is the latest engine sink's arrival less the group's latest, and the early margin the "
        "group's earliest early arrival less the window's opening.\n")
    text.append(table(["Group", "SS late margin", "SS early margin", "FF late margin", "FF early margin"], rows))

    text.append("Worst pair of each group\n------------------------\n")
    text.append(
        "The worst pair at SS in which a sink of the group is the late one, with its early partner's "
        "group and the split, in ps.\n")
    rows = []
    for label in order:
        pair = group_worst[label]
        rows.append([label, groups[pair["capture"]], literal(pair["parting"]), cell(pair["skew"]),
                     cell(pair["derate"]), cell(pair["raw"]), cell(pair["calculation"])])
    text.append(table(["Late group", "Early group", "Parting pin", "Skew", "Derate", "Raw", "Calculation gap"],
                      rows))

    text.append("Worst pairs at SS\n-----------------\n")
    text.append(
        f"The {PAIRS} worst pairs of the core clock at SS, with the pin where they part. The worst pair at "
        f"FF reads {worst_fast[0]:.1f} ps, between {literal(worst_fast[1])} (late) and "
        f"{literal(worst_fast[2])} (early).\n")
    rows = []
    for index, pair in enumerate(pairs, 1):
        rows.append([index, literal(pair["launch"]), literal(pair["capture"]), literal(pair["parting"])])
    text.append(table(["Pair", "Late sink", "Early sink", "Parting pin"], rows))
    text.append(
        "Common is the late arrival at the parting pin, and the branches are the late arrival of A and the "
        "early arrival of B below it, all in ps.\n")
    rows = []
    for index, pair in enumerate(pairs, 1):
        rows.append([index, groups[pair["launch"]], groups[pair["capture"]], cell(pair["common"]),
                     cell(pair["late_branch"]), cell(pair["early_branch"]), cell(pair["skew"]),
                     cell(pair["derate"]), cell(pair["raw"]), cell(pair["calculation"])])
    text.append(table(["Pair", "Late group", "Early group", "Common", "Late branch", "Early branch", "Skew",
                       "Derate", "Raw", "Calculation gap"], rows))

    text.append("Not covered\n-----------\n")
    text.append(
        f"Only the core clock {literal(port)} in mode {info['mode']} is split, at SS and FF. The APB clock, "
        "the shift mode and TT are not. The gap between the timer's late and early delay calculations is "
        "measured but its cause inside the timer was not traced. The bands come from the centres of the "
        "sinks' cells in the DEF, not from the branches of the tree, and the window holds only for pairs "
        f"that part at {literal(root_slow)} or below it.\n")
    return "\n".join(fold(chunk) for chunk in text)


def run(arguments):
    slow = read_table(arguments.ss, "SS")
    fast = read_table(arguments.ff, "FF")
    print(f"clock split: read {len(slow['rows'])} pins at SS and {len(fast['rows'])} at FF", file=sys.stderr)
    layout = read_layout(arguments.def_file, arguments.lef)
    print(f"clock split: read {len(layout)} components from {arguments.def_file}", file=sys.stderr)
    grouping = group_sinks(Tree(slow), layout)
    print(f"clock split: {len(grouping[2])} groups", file=sys.stderr)
    source = {"title": arguments.title, "text": arguments.source}
    text = write_record(slow, fast, grouping, source, arguments.target)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"clock split: wrote {arguments.out}", file=sys.stderr)
    else:
        print(text, end="")


# Write a small tree of two engines and a few top sinks, whole or with one fault.
def write_probe(root, fault=None):
    derates = {"SS": (1.1235, 0.95), "FF": (1.05, 0.95)}
    nodes = [("clk", "-", "port", "-", 0.0, 0.0),
             ("trunk/A", "clk", "input", "BUFx4_ASAP7_75t_R", 2.0, 2.2),
             ("trunk/Y", "trunk/A", "output", "BUFx4_ASAP7_75t_R", 20.0, 21.0)]
    for engine in range(2):
        buffer = f"u_engine{engine}_clock_buffer"
        nodes += [(f"{buffer}/A", "trunk/Y", "input", "BUFx4_ASAP7_75t_R", 22.0, 23.0),
                  (f"{buffer}/Y", f"{buffer}/A", "output", "BUFx4_ASAP7_75t_R", 40.0 + engine, 42.0 + engine),
                  (f"u_engine{engine}/clk", f"{buffer}/Y", "hierarchical", "fec_engine", 41.0, 43.0)]
        for flop in range(3):
            nodes.append((f"u_engine{engine}/flop{flop}/CLK", f"{buffer}/Y", "sink", "SDFHx1_ASAP7_75t_R",
                          200.0 + 10 * flop + engine, 205.0 + 10 * flop + engine))
        nodes.append((f"u_monitor.seen{engine}$_DFF_P_/CLK", f"{buffer}/Y", "sink", "SDFHx1_ASAP7_75t_R",
                      180.0, 184.0))
    nodes += [("main/A", "trunk/Y", "input", "BUFx4_ASAP7_75t_R", 22.0, 23.0),
              ("main/Y", "main/A", "output", "BUFx4_ASAP7_75t_R", 60.0, 62.0)]
    places = {"u_engine0": (100, 100), "u_engine1": (400, 100), "trunk": (300, 50), "main": (300, 50),
              "u_engine0_clock_buffer": (290, 90), "u_engine1_clock_buffer": (310, 90),
              "u_monitor.seen0$_DFF_P_": (320, 150), "u_monitor.seen1$_DFF_P_": (330, 150)}
    for name, x, y in [("u_stager.word", 20, 120), ("u_reorder.slot", 680, 120), ("u_apb.data", 350, 20),
                       ("u_monitor.sum", 360, 20), ("u_reorder.tail", 500, 20), ("u_monitor.top", 300, 260)]:
        nodes.append((f"{name}$_DFF_P_/CLK", "main/Y", "sink", "SDFHx1_ASAP7_75t_R", 170.0 + x / 100,
                      175.0 + x / 100))
        places[f"{name}$_DFF_P_"] = (x, y)
    for corner in ("SS", "FF"):
        late_derate, early_derate = derates[corner]
        lines = [f"# corner {corner} mode func parasitics probe stage final port clk",
                 f"# derate late {late_derate:.4f} early {early_derate:.4f}", "\t".join(COLUMNS)]
        for pin, parent, kind, master, early, late in nodes:
            if corner == "FF":
                early, late = early * 0.6, late * 0.6
            if kind == "hierarchical" and fault == "orphan":
                parent = "nowhere/Y"
            if pin == "u_engine1/flop1/CLK" and fault == "sink parent":
                parent = "u_engine1/flop0/CLK"
            values = [early * early_derate, late * late_derate, (late * late_derate - early * early_derate),
                      early, late]
            fields = [pin, parent, kind, master] + [f"{value:.3f}" for value in values]
            if corner == "SS" and fault == "arrival" and pin == "u_engine1/flop2/CLK":
                fields[4:] = ["-"] * 5
            if corner == "SS" and fault == "derate" and pin == "main/Y":
                fields[5] = f"{late * late_derate + 3:.3f}"
            if corner == "SS" and fault == "inverter" and pin == "main/A":
                fields[3] = "INVx4_ASAP7_75t_R"
            lines.append("\t".join(fields))
            if corner == "SS" and fault == "unparsed" and pin == "main/Y":
                lines.append("main/Y2\tmain/A\toutput")
        if corner == "SS" and fault == "corner":
            lines[0] = lines[0].replace("corner SS", "corner FF")
        name = "clock_tree.tsv" if corner == "SS" else "clock_tree_FF.tsv"
        if not (fault == "missing" and corner == "FF"):
            with open(os.path.join(root, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    with open(os.path.join(root, "engine.lef"), "w") as handle:
        handle.write("MACRO fec_engine\n  SIZE 190.0 BY 120.0 ;\nEND fec_engine\n")
    components = []
    for name, (x, y) in places.items():
        master = "fec_engine" if re.fullmatch(r"u_engine\d", name) else "SDFHx1_ASAP7_75t_R"
        if fault == "unplaced" and name == "u_apb.data$_DFF_P_":
            components.append(f"    - {name} {master} ;")
            continue
        components.append(f"    - {name} {master} + SOURCE DIST\n      + PLACED ( {x * 1000} {y * 1000} ) N ;")
    with open(os.path.join(root, "top.def"), "w") as handle:
        handle.write("\n".join(["VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 1000 ;",
                                f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "END DESIGN"]) + "\n")


def probe_arguments(root):
    return argparse.Namespace(ss=os.path.join(root, "clock_tree.tsv"), ff=os.path.join(root, "clock_tree_FF.tsv"),
                              def_file=os.path.join(root, "top.def"), lef=[os.path.join(root, "engine.lef")],
                              out=os.path.join(root, "record.rst"), title="probe", source="the probe",
                              target="clock-split")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        write_probe(root)
        run(probe_arguments(root))
        with open(os.path.join(root, "record.rst")) as handle:
            record = handle.read()
        expected = ["u_engine1 buffer", "south-centre", "south-east", "west", "east", "north",
                    "u_engine1/flop2/CLK", "Derate floor, two sinks in different engines"]
        for text in expected:
            if text not in record:
                print(f"self-test: the good probe's record lacks '{text}'")
                failures += 1
        try:
            import docutils.core
            docutils.core.publish_string(record, writer_name="null",
                                         settings_overrides={"report_level": 2, "halt_level": 2})
        except ImportError:
            print("self-test: docutils is missing, so the record's markup went unchecked")
            failures += 1
        except Exception as error:
            print(f"self-test: the good probe's record does not render: {error}")
            failures += 1
        print("self-test: the good probe gave its record" if not failures else "self-test: the good probe failed")
    for fault in ["missing", "unparsed", "arrival", "orphan", "sink parent", "derate", "inverter", "corner", "unplaced"]:
        with tempfile.TemporaryDirectory() as root:
            write_probe(root, fault)
            try:
                run(probe_arguments(root))
            except InputError as error:
                print(f"self-test: the {fault} probe fails as expected: {error}")
                continue
            print(f"self-test: the {fault} probe gave a record, it should fail")
            failures += 1
    print(f"self-test: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Split the flat clock skew into derate and raw spread")
    parser.add_argument("--ss", help="clock tree table at SS")
    parser.add_argument("--ff", help="clock tree table at FF")
    parser.add_argument("--def", dest="def_file", help="the top's DEF at the tables' stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the engine's size, repeated for more")
    parser.add_argument("--out", help="file for the record")
    parser.add_argument("--title", default="current build", help="what the record's title names")
    parser.add_argument("--source", default="the layouts in the build", help="the layouts the tables came from")
    parser.add_argument("--target", default="clock-split", help="make target named in the record")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not (arguments.ss and arguments.ff and arguments.def_file and arguments.lef):
        parser.error("--ss, --ff, --def and --lef are needed")
    try:
        run(arguments)
    except (InputError, OSError) as error:
        print(f"clock split: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
