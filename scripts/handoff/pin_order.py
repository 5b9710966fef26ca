# Pin order of a level from its final DEF

import argparse
import os
import re
import sys
import tempfile

EDGE_ORDER = ["west", "north", "east", "south"]
ALONG = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}
INTERFACES = [
    (r"llr_", "LLR input (clk)"),
    (r"dec_", "decoded output (clk)"),
    (r"apb_", "APB slave (pclk)"),
    (r"clk$", "core clock"),
    (r"rst_n$", "core reset"),
    (r"pclk$", "APB clock"),
    (r"presetn$", "APB reset"),
    (r"scan_en$", "scan enable"),
    (r"test_mode$", "test mode"),
    (r"scan_(in|out)\[(\d+)\]$", "scan chain {2}"),
    (r"scan_(in|out)$", "scan chain"),
]
TRANSFORMS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Failed(Exception):
    pass


# Read the outline and the PINS section, which stand near the head of the DEF.
def read_pins(path):
    units = None
    die = None
    lines = []
    count = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Failed("DIEAREA is no rectangle: %s" % line.strip())
                die = values
            elif line.startswith("PINS"):
                count = int(line.split()[1])
            elif count is not None:
                if line.startswith("END PINS"):
                    break
                lines.append(line)
    if units is None or die is None or count is None:
        raise Failed("%s lacks UNITS, DIEAREA or PINS" % path)
    pins = []
    for entry in " ".join(lines).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            if entry.strip():
                raise Failed("unparsed pin entry: %s" % entry.strip()[:80])
            continue
        name = head.group(1)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if not layers or not place:
            raise Failed("pin %s has no shape or placement" % name)
        orientation = place.group(3)
        if orientation not in TRANSFORMS:
            raise Failed("pin %s has orientation %s" % (name, orientation))
        shapes = []
        for layer, x0, y0, x1, y1 in layers:
            corners = [TRANSFORMS[orientation](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(int(place.group(1)) + dx for dx, _ in corners)
            ys = sorted(int(place.group(2)) + dy for _, dy in corners)
            shapes.append((layer, (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else "", "shapes": shapes})
    if len(pins) != count:
        raise Failed("PINS says %d pins, %d read" % (count, len(pins)))
    outline = [value / units for value in die]
    return outline, pins


def interface_of(name):
    for pattern, text in INTERFACES:
        match = re.match(pattern, name)
        if match:
            return text.format(*([name] + list(match.groups())))
    return None


def edge_of(box, outline):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    if x0 <= left + 1e-3:
        return "west"
    if x1 >= right - 1e-3:
        return "east"
    if y0 <= bottom + 1e-3:
        return "south"
    if y1 >= top - 1e-3:
        return "north"
    return None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def build(def_path, top):
    outline, pins = read_pins(def_path)
    faults = []
    edges = {edge: [] for edge in EDGE_ORDER}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        interface = interface_of(pin["name"])
        if interface is None:
            faults.append("pin %s belongs to no interface" % pin["name"])
        layer, box = pin["shapes"][0]
        edge = edge_of(box, outline)
        if edge is None:
            faults.append("pin %s at (%.3f, %.3f) touches no edge" % (pin["name"], box[0], box[1]))
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edges[edge].append((pin["name"], layer, centre, interface, pin["direction"].lower()))
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]

    # write the document
    title = "Pin order of %s" % top
    lines = [title, "=" * len(title), "",
             "This file is generated by the pin order script of scripts/handoff from the final DEF",
             "of %s, with ``make pin-order``. Edit the layout's pin settings, not this file." % top, "",
             "The outline is %.3f um wide and %.3f um high, with its origin at the south-west" % (width, height),
             "corner. Pins on the west and east edges are listed from south to north, and those",
             "on the south and north edges from west to east. Centres are in um.", "",
             "Edges", "-----", ""]
    rows = []
    for edge in EDGE_ORDER:
        found = edges[edge]
        layers = ", ".join(sorted({entry[1] for entry in found})) or "--"
        axis = 1 if edge in ("west", "east") else 0
        span = "%.3f to %.3f" % (min(e[2][axis] for e in found), max(e[2][axis] for e in found)) if found else "--"
        rows.append((edge, len(found), layers, span))
    lines += table(("Edge", "Pins", "Layer", "Span (um)"), rows)
    lines.append("")
    if supplies:
        lines += ["Supply pins", "-----------", ""]
        rows = []
        for pin in sorted(supplies, key=lambda p: p["name"]):
            boxes = [box for _, box in pin["shapes"]]
            layers = ", ".join(sorted({layer for layer, _ in pin["shapes"]}))
            centres = sorted((b[0] + b[2]) / 2 for b in boxes)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append((pin["name"], layers, len(boxes), "%.3f" % (boxes[0][2] - boxes[0][0]),
                         "%.3f" % centres[0], "%.3f" % centres[-1], ", ".join("%g" % s for s in steps) or "--"))
        lines += table(("Pin", "Layer", "Stripes", "Width", "First x", "Last x", "Pitch"), rows)
        lines.append("")
    for edge in EDGE_ORDER:
        found = edges[edge]
        if not found:
            continue
        axis = 1 if edge in ("west", "east") else 0
        found.sort(key=lambda entry: (entry[2][axis], entry[0]))
        heading = "%s edge" % edge.capitalize()
        lines += [heading, "-" * len(heading), "",
                  "%d pins, from %s." % (len(found), ALONG[edge]), ""]
        rows = [(k + 1, "``%s``" % name, direction, layer, "%.3f" % centre[0], "%.3f" % centre[1], interface or "--")
                for k, (name, layer, centre, interface, direction) in enumerate(found)]
        lines += table(("Order", "Pin", "Dir", "Layer", "x", "y", "Interface"), rows)
        lines.append("")
    return "\n".join(lines), faults, sum(len(found) for found in edges.values())


def run(def_path, top, out):
    print("pin order of %s from %s" % (top, def_path))
    text, faults, count = build(def_path, top)
    for fault in faults[:20]:
        print("  FAULT %s" % fault)
    if faults:
        print("FAIL pin order of %s: %d faults" % (top, len(faults)))
        return 1
    with open(out, "w") as handle:
        handle.write(text)
    print("PASS pin order of %s: %d signal pins on the edges, wrote %s" % (top, count, out))
    return 0


# Make a small DEF with two pins, one of them away from the edges if asked.
def probe_def(path, floating):
    y = 5000 if floating else 42
    with open(path, "w") as handle:
        handle.write("""VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 2 ;
    - llr_valid + NET llr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 %d ) N ;
END PINS
END DESIGN
""" % y)


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, floating, expected in (("pins on the edges", False, 0), ("a pin inside the outline", True, 1)):
            path = os.path.join(scratch, "probe.def")
            probe_def(path, floating)
            print("\nself-test case: %s" % name)
            result = run(path, "probe", os.path.join(scratch, "probe.rst"))
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a level from its final DEF")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not (args.def_path and args.top and args.out):
            parser.error("--def, --top and --out, or --self-test, are needed")
        return run(args.def_path, args.top, args.out)
    except (Failed, OSError) as error:
        print("CANNOT RUN pin order: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
