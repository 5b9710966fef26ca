# Utilization and channel widths of the final layout

import argparse
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import TARGETS, Failed, load_masters, placed_box, read_def  # noqa: E402

LEFT_OUT = re.compile(r"^(FILLER|DECAP)")
ENGINE_MASTER = "fec_engine"


# Measure the core, the counted area and the engines' boxes of a DEF.
def measure(def_path, masters):
    if not os.path.exists(def_path):
        raise Failed("missing %s" % def_path)
    design = read_def(def_path)
    rows = design["rows"]
    if not rows:
        raise Failed("%s has no rows" % def_path)
    levels = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(levels, levels[1:])) if len(levels) > 1 else 0.27
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + row_height)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "left out": 0.0}
    engines = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failed("no LEF for %s" % component["master"])
        if component["x"] is None:
            raise Failed("%s is not placed" % name)
        area = master["width"] * master["height"]
        if LEFT_OUT.match(component["master"]):
            areas["left out"] += area
        elif component["master"].startswith("TAPCELL"):
            areas["taps"] += area
        elif master["class"] == "BLOCK":
            areas["macros"] += area
            if component["master"] == ENGINE_MASTER:
                engines[name.replace("\\", "")] = placed_box(component, master)
        else:
            areas["cells"] += area
    return core, areas, engines


# Find the channels between engines that face each other.
def channels(engines):
    found = []
    for first, a in sorted(engines.items()):
        for second, b in sorted(engines.items()):
            if a[2] <= b[0] and a[1] < b[3] and b[1] < a[3]:
                found.append(("vertical", first, second, b[0] - a[2]))
            if a[3] <= b[1] and a[0] < b[2] and b[0] < a[2]:
                found.append(("horizontal", first, second, b[1] - a[3]))
    return found


def check(level, def_path, masters):
    targets = TARGETS[level]
    print("utilization of %s from %s" % (level, def_path))
    core, areas, engines = measure(def_path, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counted = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * counted / core_area
    print("  core %.2f x %.2f um, %.0f um2" % (core[2] - core[0], core[3] - core[1], core_area))
    for name in ("cells", "taps", "macros"):
        print("  %-8s %12.1f um2" % (name, areas[name]))
    print("  fill and decap cells, %.1f um2, are left out" % areas["left out"])
    print("  utilization %.2f%%, planned %.1f%% (%+.2f points)"
          % (utilization, targets["utilization"], utilization - targets["utilization"]))
    misses = 0
    if "max_channel" in targets:
        expected = len(targets["engines"])
        if len(engines) != expected:
            raise Failed("%d engines placed, %d expected" % (len(engines), expected))
        found = channels(engines)
        if not found:
            raise Failed("no two engines face each other across a channel")
        for kind, first, second, gap in found:
            passed = gap <= targets["max_channel"]
            misses += 0 if passed else 1
            print("  %s %s channel between %s and %s: %.2f um, at most %.1f"
                  % ("pass" if passed else "MISS", kind, first, second, gap, targets["max_channel"]))
    print("%s utilization %s: %.2f%%%s" % ("PASS" if not misses else "FAIL", level, utilization,
                                           ", %d channel misses" % misses if misses else ""))
    return 1 if misses else 0


# Make a small top DEF with four engines around channels of the given widths.
def write_probe(path, vertical, horizontal):
    width, height = 100.0, 60.0
    places = {"u_engine0": (0.0, height + horizontal, "N"), "u_engine1": (width + vertical, height + horizontal, "FN"),
              "u_engine2": (0.0, 0.0, "FS"), "u_engine3": (width + vertical, 0.0, "S")}
    components = "\n".join("    - %s fec_engine + FIXED ( %d %d ) %s ;" % (name, x * 1000, y * 1000, orient)
                           for name, (x, y, orient) in sorted(places.items()))
    sites = int((2 * width + vertical) / 0.054)
    rows = "\n".join("ROW ROW_%d asap7sc7p5t 0 %d N DO %d BY 1 STEP 54 0 ;" % (k, 270 * k, sites)
                     for k in range(int((2 * height + horizontal) / 0.27)))
    text = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( %d %d ) ;
%s
COMPONENTS 4 ;
%s
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
""" % ((2 * width + vertical) * 1000, (2 * height + horizontal) * 1000, rows, components)
    with open(path, "w") as handle:
        handle.write(text)
    return {"width": width, "height": height, "class": "BLOCK", "pins": {}}


def self_test():
    masters = load_masters("fec_engine", os.path.join(ROOT, "build"))
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, vertical, expected in (("channels of 10.8 um", 10.8, 0), ("a vertical channel of 13 um", 13.0, 1)):
            path = os.path.join(scratch, "probe.def")
            masters[ENGINE_MASTER] = write_probe(path, vertical, 10.8)
            print("\nself-test case: %s" % name)
            result = check("canberra_fec", path, masters)
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Utilization and channel widths of a final DEF")
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not args.level or not args.def_path:
            parser.error("--level and --def, or --self-test, are needed")
        return check(args.level, args.def_path, load_masters(args.level, args.build))
    except Failed as error:
        print("CANNOT RUN utilization: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
