# Core reset synchronizer's port paths

import argparse
import math
import os
import re
import sys
import tempfile
import textwrap

COLUMNS = ("corner", "check", "register", "instance", "master", "port", "slack_ps", "start_pin", "end_pin",
           "top_worst_ps", "top_start_pin", "top_end_pin")
CHECKS = {"SS": "setup", "FF": "hold"}
HEADER = re.compile(r"^# canberra_fec func (SS|FF) (setup|hold), .*core_clk mean arrival (-?[\d.]+) ps$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}
# Equal slacks within the tables' two decimals
TIE_PS = 0.005


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is no finite number")
    return value


def plain_name(name):
    return name[1:].replace("\\", "") if name.startswith("\\") else name.replace("\\", "")


# rows of one corner's session table, checked for its corner, check, header and end line
def read_table(path, corner):
    if not os.path.isfile(path):
        raise InputError(f"missing table {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3:
        raise InputError(f"{path}: no rows")
    found = HEADER.match(lines[0])
    if not found or found.group(1) != corner or found.group(2) != CHECKS[corner]:
        raise InputError(f"{path}: the first line names no func {corner} {CHECKS[corner]} session")
    mean = number(found.group(3), f"{path} line 1")
    if tuple(lines[1].split("\t")) != COLUMNS:
        raise InputError(f"{path}: the second line is not the table's header")
    if lines[-1] != "# end":
        raise InputError(f"{path}: the table stops before its end line")
    rows = {}
    for index, line in enumerate(lines[2:-1], 3):
        where = f"{path} line {index}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner or row["check"] != CHECKS[corner]:
            raise InputError(f"{where}: {row['corner']} {row['check']} in the {corner} table")
        row["slack"] = number(row["slack_ps"], where)
        row["top_worst"] = number(row["top_worst_ps"], where)
        key = (row["register"], row["port"])
        if key in rows:
            raise InputError(f"{where}: a second row for {key[0]} to {key[1]}")
        rows[key] = row
    if not rows:
        raise InputError(f"{path}: no rows")
    if len({row["top_worst_ps"] for row in rows.values()}) != 1:
        raise InputError(f"{path}: the rows give different worst slacks of the top")
    return mean, rows


# the size in um of each named master, from the LEF files
def read_sizes(paths, masters):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro in masters and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (number(words[1], path), number(words[3].rstrip(";"), path))
    for master in masters:
        if master not in sizes:
            raise InputError(f"no LEF gives the size of {master}")
    return sizes


# the master, origin and orientation of each named instance, and the centre of each named pin, in um
def read_def(path, instances, pins):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    units = None
    section = None
    cells = {}
    places = {}
    pending = None
    pin_shape = None
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("PINS "):
                    section = "PINS"
                continue
            if line.startswith(f"END {section}"):
                section = None
                pending = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                found = COMPONENT.match(stripped)
                if not found:
                    raise InputError(f"{path}:{index}: unparsed {section} line: {stripped[:80]}")
                name = plain_name(found.group(1))
                wanted = instances if section == "COMPONENTS" else pins
                pending = name if name in wanted else None
                pin_shape = None
                if pending and section == "COMPONENTS":
                    cells[name] = found.group(2)
            if pending is None:
                continue
            if section == "PINS":
                shape = PIN_LAYER.search(stripped)
                if shape:
                    pin_shape = [int(value) for value in shape.groups()]
            placed = PLACED.search(stripped)
            if placed:
                x, y = int(placed.group(2)), int(placed.group(3))
                places[pending] = (x, y, placed.group(4), pin_shape)
                pending = None
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    for name in instances:
        if name not in cells:
            raise InputError(f"{path}: no component {name}")
        if name not in places:
            raise InputError(f"{path}: component {name} is not placed")
    for name in pins:
        if name not in places or places[name][3] is None:
            raise InputError(f"{path}: no placed pin {name} with a shape")
    placement = {name: (cells[name], places[name][0] / units, places[name][1] / units, places[name][2])
                 for name in instances}
    centres = {}
    for name in pins:
        x, y, orientation, (left, bottom, right, top) = places[name]
        middle_x, middle_y = (left + right) / 2.0, (bottom + top) / 2.0
        offset = {"N": (middle_x, middle_y), "S": (-middle_x, -middle_y), "FN": (-middle_x, middle_y),
                  "FS": (middle_x, -middle_y), "E": (middle_y, -middle_x), "W": (-middle_y, middle_x),
                  "FE": (middle_y, middle_x), "FW": (-middle_y, -middle_x)}[orientation]
        centres[name] = ((x + offset[0]) / units, (y + offset[1]) / units)
    return placement, centres


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def merge(arguments):
    registers = arguments.registers.split()
    required = arguments.ports.split()
    if not registers or not required:
        raise InputError("no registers or no ports named")
    means = {}
    tables = {}
    for corner, path in (("SS", arguments.ss), ("FF", arguments.ff)):
        means[corner], tables[corner] = read_table(path, corner)
        print(f"reset sync: read {len(tables[corner])} {CHECKS[corner]} paths at {corner} from {path}")
    if sorted(tables["SS"]) != sorted(tables["FF"]):
        raise InputError("the SS and FF tables list other paths")
    for register in registers:
        for port in required:
            if (register, port) not in tables["SS"]:
                raise InputError(f"no path from {register} to {port} in the tables")
    listed = sorted({register for register, _ in tables["SS"]})
    if listed != sorted(registers):
        raise InputError(f"the tables list the registers {', '.join(listed)}, not {', '.join(registers)}")
    instances = {}
    for (register, port), row in tables["SS"].items():
        other = tables["FF"][(register, port)]
        if (other["instance"], other["master"]) != (row["instance"], row["master"]):
            raise InputError(f"{register} is {row['instance']} at SS and {other['instance']} at FF")
        instances[register] = (row["instance"], row["master"])
    ports = sorted({port for _, port in tables["SS"]})

    placement, centres = read_def(arguments.def_file, {instance for instance, _ in instances.values()}, ports)
    print(f"reset sync: placed {len(instances)} registers and {len(ports)} pins from {arguments.def_file}")
    sizes = read_sizes(arguments.lef, {master for _, master in instances.values()})
    rows = []
    for register in registers:
        instance, master = instances[register]
        placed_master, x, y, orientation = placement[instance]
        if placed_master != master:
            raise InputError(f"{instance} is a {master} in the netlist and a {placed_master} in the DEF")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        centre_x, centre_y = x + width / 2.0, y + height / 2.0
        for port in sorted(port for name, port in tables["SS"] if name == register):
            setup = tables["SS"][(register, port)]
            hold = tables["FF"][(register, port)]
            pin_x, pin_y = centres[port]
            rows.append({"register": register, "instance": instance, "master": master, "x": x, "y": y,
                         "orientation": orientation, "centre_x": centre_x, "centre_y": centre_y, "port": port,
                         "pin_x": pin_x, "pin_y": pin_y,
                         "distance": abs(pin_x - centre_x) + abs(pin_y - centre_y),
                         "setup": setup["slack"], "hold": hold["slack"],
                         "top_setup": setup["top_worst"], "top_hold": hold["top_worst"],
                         "worst": abs(setup["slack"] - setup["top_worst"]) <= TIE_PS})
    top = {corner: next(iter(tables[corner].values())) for corner in tables}
    return rows, top, means


def verdicts(rows, top, quote=str):
    setup_worst = top["SS"]
    lines = []
    for register in dict.fromkeys(row["register"] for row in rows):
        own = [row for row in rows if row["register"] == register]
        nearest = min(own, key=lambda row: row["setup"])
        if any(row["worst"] for row in own):
            lines.append(f"A path from {quote(register)} is the top's worst setup path at SS, "
                         f"{nearest['setup']:+.2f} ps to {quote(nearest['port'])} against the top's worst slack of "
                         f"{setup_worst['top_worst']:+.2f} ps.")
        else:
            lines.append(f"No path from {quote(register)} to a port is the top's worst setup path at SS. Its worst "
                         f"is {nearest['setup']:+.2f} ps to {quote(nearest['port'])}, and the top's worst is "
                         f"{setup_worst['top_worst']:+.2f} ps from {quote(setup_worst['top_start_pin'])} to "
                         f"{quote(setup_worst['top_end_pin'])}.")
    return lines


def write_tsv(path, rows, top, means, source):
    fields = ["register", "instance", "master", "x_um", "y_um", "orientation", "port", "pin_x_um", "pin_y_um",
              "distance_um", "setup_SS_ps", "hold_FF_ps", "top_worst_setup_SS_ps", "worst_setup_of_top_SS"]
    lines = [f"# canberra_fec func, {source}; core_clk mean arrival {means['SS']:.2f} ps at SS and "
             f"{means['FF']:.2f} ps at FF; distance is Manhattan from the register's centre to the pin's",
             f"# top worst setup at SS {top['SS']['top_worst']:+.2f} ps, {top['SS']['top_start_pin']} to "
             f"{top['SS']['top_end_pin']}; top worst hold at FF {top['FF']['top_worst']:+.2f} ps, "
             f"{top['FF']['top_start_pin']} to {top['FF']['top_end_pin']}",
             "\t".join(fields)]
    for row in rows:
        lines.append("\t".join([row["register"], row["instance"], row["master"], f"{row['x']:.3f}",
                                f"{row['y']:.3f}", row["orientation"], row["port"], f"{row['pin_x']:.3f}",
                                f"{row['pin_y']:.3f}", f"{row['distance']:.1f}", f"{row['setup']:.2f}",
                                f"{row['hold']:.2f}", f"{row['top_setup']:.2f}", "yes" if row["worst"] else "no"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def render(rows, top, means, source, ports):
    registers = list(dict.fromkeys(row["register"] for row in rows))
    names = " and ".join(f"``{register}``" for register in registers)
    gated = " and ".join(f"``{port}``" for port in ports)
    parts = ["Core reset synchronizer's port paths", "-" * 36, ""]
    parts += paragraph(f"The core reset synchronizer gates {gated} through {names}, so the ports' margin "
                       f"depends on where the placer puts these registers. The tables give each register's "
                       f"place and the worst slack of its path to each port that it reaches. The paths were "
                       f"timed flat on {source}, with the top's functional constraints, setup at SS and hold "
                       f"at FF. The port budgets count from the mean clock arrival over every register, the "
                       f"engines' included, which is {means['SS']:.1f} ps at SS and {means['FF']:.1f} ps at FF.")
    placed = []
    for register in registers:
        row = next(row for row in rows if row["register"] == register)
        placed.append([f"``{row['instance']}``", row["master"], f"{row['x']:.3f}, {row['y']:.3f}",
                       row["orientation"]])
    parts.append(table(["Register", "Master", "Lower left corner, um", "Orientation"], placed))
    parts.append("")
    parts += paragraph("The distance is the Manhattan distance from the register's centre to the port's pin.")
    timed = [[f"``{row['register']}``", f"``{row['port']}``", f"{row['pin_x']:.1f}, {row['pin_y']:.1f}",
              f"{row['distance']:.1f}", f"{row['setup']:+.2f}", f"{row['hold']:+.2f}",
              "yes" if row["worst"] else "no"] for row in rows]
    parts.append(table(["Register", "Port", "Pin at, um", "Distance, um", "Setup at SS, ps", "Hold at FF, ps",
                        "Top's worst at SS"], timed))
    parts.append("")
    parts += paragraph(f"The top's worst setup slack at SS is {top['SS']['top_worst']:+.2f} ps, from "
                       f"``{top['SS']['top_start_pin']}`` to ``{top['SS']['top_end_pin']}``, and its worst "
                       f"hold slack at FF is {top['FF']['top_worst']:+.2f} ps, from "
                       f"``{top['FF']['top_start_pin']}`` to ``{top['FF']['top_end_pin']}``.")
    for line in verdicts(rows, top, lambda name: f"``{name}``"):
        parts += paragraph(line)
    return "\n".join(parts).rstrip() + "\n"


def run(arguments):
    rows, top, means = merge(arguments)
    for row in rows:
        print(f"reset sync: {row['instance']} ({row['master']}) at {row['x']:.3f}, {row['y']:.3f} um, "
              f"{row['distance']:.1f} um from {row['port']}, setup {row['setup']:+.2f} ps at SS, "
              f"hold {row['hold']:+.2f} ps at FF")
    for line in verdicts(rows, top):
        print(f"reset sync: {line}")
    os.makedirs(arguments.out, exist_ok=True)
    write_tsv(os.path.join(arguments.out, "reset_sync.tsv"), rows, top, means, arguments.source)
    with open(os.path.join(arguments.out, "reset_sync.rst"), "w") as handle:
        handle.write(render(rows, top, means, arguments.source, arguments.ports.split()))
    print(f"reset sync: wrote {os.path.join(arguments.out, 'reset_sync.tsv')} and reset_sync.rst")
    return rows


# a probe of two registers, two ports and a third port of one register, and its broken copies
def write_probe(root, fault=None):
    registers = {"u_sync.last": ("u_sync.last$_DFF_P_", "SDFHx1_ASAP7_75t_SL", 100000, 50000),
                 "u_sync.middle": ("u_sync.middle$_DFF_P_", "SDFHx1_ASAP7_75t_SL", 101350, 50000)}
    paths = [("u_sync.last", "east_ready"), ("u_sync.last", "west_ready"), ("u_sync.middle", "east_ready"),
             ("u_sync.middle", "west_ready"), ("u_sync.middle", "probe_out")]
    for corner in CHECKS:
        top_worst = 12.5 if corner == "SS" else 8.0
        lines = [f"# canberra_fec func {corner} {CHECKS[corner]}, probe, core_clk mean arrival 440.00 ps",
                 "\t".join(COLUMNS)]
        for index, (register, port) in enumerate(paths):
            instance, master = registers[register][:2]
            slack = top_worst if index == 2 else top_worst + 5.0 * index + 1.0
            lines.append("\t".join([corner, CHECKS[corner], register, instance, master, port, f"{slack:.2f}",
                                    f"{instance}/QN", port, f"{top_worst:.2f}", "u_other.launch$_DFF_P_/QN",
                                    "u_other.capture$_DFF_P_/D"]))
        lines.append("# end")
        if corner == "FF":
            if fault == "unparsed":
                lines[3] = lines[3].replace("\t", " ", 1)
            elif fault == "truncated":
                lines.pop()
            elif fault == "unmatched":
                lines = [line for line in lines if "probe_out" not in line]
            elif fault == "check":
                lines[2] = lines[2].replace("\thold\t", "\tsetup\t")
        if fault == "port":
            lines = [line for line in lines if not ("u_sync.last\t" in line and "west_ready" in line)]
        if corner == "SS":
            if fault == "missing":
                continue
            if fault == "slack":
                lines[4] = lines[4].replace("\t12.50\tu_sync.middle", "\tinf\tu_sync.middle", 1)
        with open(os.path.join(root, f"{corner}.tsv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    components = []
    for instance, master, x, y in registers.values():
        if fault == "def" and instance.startswith("u_sync.last"):
            continue
        placement = "+ UNPLACED" if fault == "unplaced" and instance.startswith("u_sync.last") else \
            f"+ PLACED ( {x} {y} ) FS"
        placed_master = "SDFHx2_ASAP7_75t_R" if fault == "master" and instance.startswith("u_sync.middle") \
            else master
        components.append(f"    - {instance} {placed_master} {placement} ;")
    pins = []
    for name, x, y in [("east_ready", 200000, 60000), ("west_ready", 0, 60000), ("probe_out", 100000, 0)]:
        if fault == "pin" and name == "east_ready":
            continue
        pins += [f"    - {name} + NET {name} + DIRECTION OUTPUT + USE SIGNAL", "      + PORT",
                 "        + LAYER M4 ( -42 -12 ) ( 42 12 )", f"        + PLACED ( {x} {y} ) N ;"]
    text = ["VERSION 5.8 ;", "DESIGN canberra_fec ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins) // 4} ;", *pins, "END PINS", "END DESIGN"]
    with open(os.path.join(root, "probe.def"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(root, "cells.lef"), "w") as handle:
        handle.write("MACRO SDFHx1_ASAP7_75t_SL\n  SIZE 1.35 BY 0.27 ;\nEND SDFHx1_ASAP7_75t_SL\n"
                     "MACRO SDFHx2_ASAP7_75t_R\n  SIZE 1.458 BY 0.27 ;\nEND SDFHx2_ASAP7_75t_R\n")


def probe_arguments(root):
    return argparse.Namespace(ss=os.path.join(root, "SS.tsv"), ff=os.path.join(root, "FF.tsv"),
                              def_file=os.path.join(root, "probe.def"), lef=[os.path.join(root, "cells.lef")],
                              registers="u_sync.last u_sync.middle", ports="west_ready east_ready",
                              source="the probe", out=os.path.join(root, "out"))


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        write_probe(root)
        rows = run(probe_arguments(root))
        found = {(row["register"], row["port"]): row for row in rows}
        last_west = found[("u_sync.last", "west_ready")]
        if abs(last_west["distance"] - (100.675 + 9.865)) > 1e-6 or last_west["x"] != 100.0:
            print(f"self-test: the good probe's distance is {last_west['distance']:.3f} um, not 110.540 um")
            failures += 1
        if [key for key, row in found.items() if row["worst"]] != [("u_sync.middle", "east_ready")]:
            print("self-test: the good probe's worst setup path is not u_sync.middle to east_ready")
            failures += 1
        if len(rows) != 5:
            print(f"self-test: the good probe gave {len(rows)} rows, not 5")
            failures += 1
        print("self-test: the good probe gave its tables" if not failures else "self-test: the good probe failed")
    for fault in ["missing", "unparsed", "truncated", "unmatched", "check", "port", "slack", "def", "unplaced",
                  "master", "pin"]:
        with tempfile.TemporaryDirectory() as root:
            write_probe(root, fault)
            try:
                run(probe_arguments(root))
            except InputError as error:
                print(f"self-test: the {fault} probe fails as expected: {error}")
                continue
            print(f"self-test: the {fault} probe gave tables, it should fail")
            failures += 1
    print(f"self-test: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Tabulate the core reset synchronizer's port paths")
    parser.add_argument("--ss", help="table of the SS session")
    parser.add_argument("--ff", help="table of the FF session")
    parser.add_argument("--def", dest="def_file", help="the top's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the registers' sizes, repeated")
    parser.add_argument("--registers", default="u_core_reset.distribution u_core_reset.stage2")
    parser.add_argument("--ports", default="llr_ready dec_valid", help="ports every register must reach")
    parser.add_argument("--source", default="the sign-off runs in the build", help="the runs the tables came from")
    parser.add_argument("--out", help="folder for reset_sync.tsv and reset_sync.rst")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not (arguments.ss and arguments.ff and arguments.def_file and arguments.lef and arguments.out):
        parser.error("--ss, --ff, --def, --lef and --out are needed")
    try:
        run(arguments)
    except (InputError, OSError) as error:
        print(f"reset sync: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
