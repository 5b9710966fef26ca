#!/usr/bin/env python3
"""Routing usage map of a routed level

Reads a routed DEF, adds up the signal wire on each routing layer in square tiles, and divides
it by the tile's track length in the layer's direction. The map shows the larger of the
horizontal and the vertical usage of each tile, with the macros outlined and the global route's
overflowed edges from its congestion report marked. Supply stripes are left out of the demand,
so a tile under dense straps reads lower than its true fill.

    congestion_map.py --def ROUTED.def --congestion GLOBAL.congestion.rpt --out MAP.png
    congestion_map.py --self-test
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
# Colour steps of the usage, from empty to full
STEPS = [(0.0, (0, 0, 0)), (0.2, (20, 40, 140)), (0.4, (20, 140, 160)), (0.6, (60, 180, 60)),
         (0.8, (230, 210, 40)), (1.0, (230, 40, 30))]


class InputError(Exception):
    pass


def read_def(path):
    """Die, tracks, macros and signal wire segments of a DEF."""
    units = None
    die = None
    pitches = {}
    macros = []
    segments = []
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("TRACKS"):
                parts = line.split()
                # TRACKS X gives vertical tracks, Y horizontal ones
                pitches[(parts[-2], parts[1])] = int(parts[6])
            elif line.startswith("COMPONENTS"):
                for line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    match = re.match(r"\s*- (\S+) (fakeram\S*|fakeregfile\S*|fec_engine)\b.*?\( (-?\d+) (-?\d+) \) (\S+)",
                                     line)
                    if match:
                        macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                       match.group(5)))
            elif line.startswith("NETS"):
                read_nets(lines, segments)
    if units is None or die is None:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    if not segments:
        raise InputError("%s has no routed signal wire" % path)
    return units, die, pitches, macros, segments


def read_nets(lines, segments):
    for line in lines:
        if line.startswith("END NETS"):
            return
        match = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d) (?:\d+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)",
                         line)
        if not match:
            continue
        layer = match.group(1)
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        segments.append((layer, x1, y1, x2, y2))
    raise InputError("the NETS section does not end")


def usage_grid(units, die, pitches, segments, tile_um):
    tile = int(round(tile_um * units))
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    capacity = {"H": 0.0, "V": 0.0}
    for layer in HORIZONTAL | VERTICAL:
        axis = "Y" if layer in HORIZONTAL else "X"
        if (layer, axis) in pitches:
            capacity["H" if layer in HORIZONTAL else "V"] += tile * (tile / pitches[(layer, axis)])
    for layer, x1, y1, x2, y2 in segments:
        if layer in HORIZONTAL and y1 == y2:
            kind, fixed, low, high = "H", y1, min(x1, x2), max(x1, x2)
        elif layer in VERTICAL and x1 == x2:
            kind, fixed, low, high = "V", x1, min(y1, y2), max(y1, y2)
        else:
            continue
        grid = demand[kind]
        if kind == "H":
            row = min(rows - 1, max(0, (fixed - die[1]) // tile))
        else:
            column = min(columns - 1, max(0, (fixed - die[0]) // tile))
        origin = die[0] if kind == "H" else die[1]
        start = low
        while start < high:
            index = (start - origin) // tile
            end = min(high, origin + (index + 1) * tile)
            index = min(index, (columns if kind == "H" else rows) - 1)
            if kind == "H":
                grid[row, index] += end - start
            else:
                grid[index, column] += end - start
            start = end
    if capacity["H"] == 0 or capacity["V"] == 0:
        raise InputError("the DEF gives no tracks for the horizontal or the vertical routing layers")
    return tile, demand["H"] / capacity["H"], demand["V"] / capacity["V"]


def read_overflow(path):
    boxes = []
    if path is None:
        return boxes
    with open(path) as handle:
        for line in handle:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(STEPS, STEPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return STEPS[-1][1]


def render(path, units, die, tile, usage, macros, overflow, scale):
    rows, columns = usage.shape
    image = numpy.zeros((rows * scale, columns * scale, 3), dtype=numpy.uint8)
    for row in range(rows):
        for column in range(columns):
            image[(rows - 1 - row) * scale:(rows - row) * scale, column * scale:(column + 1) * scale] = \
                colour(usage[row, column])

    def pixel(x, y):
        return (int((x - die[0]) / tile * scale), int((rows * tile - (y - die[1])) / tile * scale))

    def outline(x1, y1, x2, y2, value):
        left, top = pixel(x1, y2)
        right, bottom = pixel(x2, y1)
        left, right = max(0, left), min(columns * scale - 1, right)
        top, bottom = max(0, top), min(rows * scale - 1, bottom)
        image[top, left:right + 1] = value
        image[bottom, left:right + 1] = value
        image[top:bottom + 1, left] = value
        image[top:bottom + 1, right] = value

    for name, master, x, y, _ in macros:
        width, height = macro_size(master)
        if width is None:
            continue
        outline(x, y, x + int(width * units), y + int(height * units), (200, 200, 200))
    for x1, y1, x2, y2 in overflow:
        outline(int(x1 * units) - tile, int(y1 * units) - tile, int(x2 * units) + tile, int(y2 * units) + tile,
                (255, 0, 255))
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
        handle.write(b"P6 %d %d 255\n" % (columns * scale, rows * scale))
        handle.write(image.tobytes())
        ppm = handle.name
    try:
        subprocess.run(["convert", ppm, path], check=True)
    finally:
        os.unlink(ppm)


MACRO_SIZES = {}


def macro_size(master):
    if master in MACRO_SIZES:
        return MACRO_SIZES[master]
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", master + ".lef")
    size = (None, None)
    if os.path.isfile(lef):
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match:
                    size = (float(match.group(1)), float(match.group(2)))
                    break
    MACRO_SIZES[master] = size
    return size


def run(args):
    units, die, pitches, macros, segments = read_def(args.def_file)
    tile, horizontal, vertical = usage_grid(units, die, pitches, segments, args.tile)
    usage = numpy.maximum(horizontal, vertical)
    overflow = read_overflow(args.congestion)
    render(args.out, units, die, tile, usage, macros, overflow, args.scale)
    cells = usage.size
    print("congestion-map: %d tiles of %.1f um, %d segments" % (cells, args.tile, len(segments)))
    for limit in (0.6, 0.8, 0.9):
        print("congestion-map: %.1f%% of the tiles above %d%% of their tracks"
              % (100.0 * (usage > limit).sum() / cells, 100 * limit))
    row, column = numpy.unravel_index(numpy.argmax(usage), usage.shape)
    print("congestion-map: fullest tile %.0f%% at %.1f %.1f um; horizontal %.0f%%, vertical %.0f%% at most"
          % (100 * usage[row, column], (die[0] + (column + 0.5) * tile) / units, (die[1] + (row + 0.5) * tile) / units,
             100 * horizontal.max(), 100 * vertical.max()))
    print("congestion-map: %d overflowed global-route edges marked; wrote %s" % (len(overflow), args.out))
    return 0


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.def")
        with open(good, "w") as handle:
            handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
                         "TRACKS Y 0 DO 100 STEP 100 LAYER M2 ;\nTRACKS X 0 DO 100 STEP 100 LAYER M3 ;\n"
                         "COMPONENTS 0 ;\nEND COMPONENTS\nNETS 1 ;\n- a ( x A ) ( y B )\n"
                         "  + ROUTED M2 ( 0 1000 ) ( 10000 * )\n  NEW M3 ( 500 0 ) ( * 10000 ) ;\nEND NETS\n")
        report = os.path.join(folder, "congestion.rpt")
        with open(report, "w") as handle:
            handle.write("\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer -\n")
        out = os.path.join(folder, "map.png")
        arguments = argparse.Namespace(def_file=good, congestion=report, out=out, tile=5.0, scale=4)
        units, die, pitches, macros, segments = read_def(good)
        tile, horizontal, vertical = usage_grid(units, die, pitches, segments, 5.0)
        # one wire on 50 horizontal tracks of a 5 um tile is 2% of it
        if abs(horizontal[0, 0] - 0.02) > 1e-9 or abs(vertical[0, 0] - 0.02) > 1e-9 or horizontal[1, 0] != 0:
            print("congestion-map self-test: FAIL, usage %s %s" % (horizontal.tolist(), vertical.tolist()))
            return 1
        if run(arguments) != 0 or not os.path.isfile(out):
            print("congestion-map self-test: FAIL, no map written")
            return 1
        bad = os.path.join(folder, "bad.def")
        with open(bad, "w") as handle:
            handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\nNETS 0 ;\nEND NETS\n")
        try:
            read_def(bad)
        except InputError as error:
            print("congestion-map self-test: a DEF without routes is refused (%s)" % error)
        else:
            print("congestion-map self-test: FAIL, a DEF without routes was read")
            return 1
    print("congestion-map self-test: pass")
    return 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="Routing usage map of a routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", help="global route's congestion report, whose overflowed edges are marked")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=2.0, help="tile edge in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()
    try:
        return run(args)
    except (InputError, OSError, subprocess.CalledProcessError) as error:
        print("congestion-map: cannot run: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
