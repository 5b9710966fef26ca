# Hand-off abstract of a hardened level

import argparse
import re
import sys
import tempfile

SIGNAL_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
EDGE_TOLERANCE = 0.001


class Failed(Exception):
    pass


# read the macro's outline and pins
def read_macro(text, top):
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not macro:
        raise Failed("no MACRO %s" % top)
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failed("MACRO %s has no SIZE" % top)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) != 5:
                    raise Failed("pin %s: unparsed shape '%s'" % (name, line.strip()))
                shapes.append((layer, tuple(float(value) for value in fields[1:])))
        if not shapes:
            raise Failed("pin %s has no shape" % name)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise Failed("MACRO %s has no pins" % top)
    return macro, float(size.group(1)), float(size.group(2)), pins


# Give the edge that a shape touches, or None.
def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if abs(x0) <= EDGE_TOLERANCE:
        return "west"
    if abs(x1 - width) <= EDGE_TOLERANCE:
        return "east"
    if abs(y0) <= EDGE_TOLERANCE:
        return "south"
    if abs(y1 - height) <= EDGE_TOLERANCE:
        return "north"
    return None


def check_pins(pins, width, height):
    faults = []
    counts = {}
    supplies = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            if layers != [SUPPLY_LAYER]:
                faults.append("supply pin %s on %s, not %s alone" % (name, " ".join(layers), SUPPLY_LAYER))
            supplies[name] = [box for _, box in pin["shapes"]]
            continue
        placed = False
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            if edge is None:
                continue
            if layer != SIGNAL_LAYERS[edge]:
                faults.append("pin %s on the %s edge on %s, not %s" % (name, edge, layer, SIGNAL_LAYERS[edge]))
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
            placed = True
            break
        if not placed:
            faults.append("pin %s touches no edge of the outline" % name)
    if sorted(supplies) != ["VDD", "VSS"]:
        faults.append("supply pins %s, not VDD and VSS" % (" ".join(sorted(supplies)) or "none"))
    return faults, counts, supplies


# Give the pitch of a supply's stripes, from the centres across their long side.
def stripe_pitch(boxes):
    vertical = sum(1 for x0, y0, x1, y1 in boxes if y1 - y0 > x1 - x0)
    if vertical >= len(boxes) / 2:
        centres = sorted({round((x0 + x1) / 2, 3) for x0, _, x1, _ in boxes})
    else:
        centres = sorted({round((y0 + y1) / 2, 3) for _, y0, _, y1 in boxes})
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    direction = "vertical" if vertical >= len(boxes) / 2 else "horizontal"
    return direction, len(centres), steps


def write_abstract(text, macro, width, height, out):
    obstructions = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        obstructions.append("    LAYER %s ;" % layer)
        obstructions.append("     RECT  0 0 %g %g ;" % (width, height))
    obstructions.append("  END")
    body = macro.group(0)
    start = body.find("\n  OBS")
    if start < 0:
        raise Failed("the raw abstract has no OBS section")
    end = body.find("\n  END", start + 1)
    new_body = body[:start + 1] + "\n".join(obstructions) + body[end + len("\n  END"):]
    with open(out, "w") as handle:
        handle.write("# Hand-off abstract, written by the abstract script of scripts/handoff from the router's\n")
        handle.write("# abstract with obstructions on %s to %s over the whole outline.\n" % (BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1]))
        handle.write(text[:macro.start()] + new_body + text[macro.end():])


def run(raw, top, out):
    with open(raw) as handle:
        text = handle.read()
    macro, width, height, pins = read_macro(text, top)
    print("abstract of %s from %s: %.3f x %.3f um, %d pins" % (top, raw, width, height, len(pins)))
    faults, counts, supplies = check_pins(pins, width, height)
    for (edge, layer), count in sorted(counts.items()):
        print("  %-6s %-3s %4d signal pins" % (edge, layer, count))
    for name, boxes in sorted(supplies.items()):
        direction, stripes, steps = stripe_pitch(boxes)
        print("  %-6s %-3s %4d %s stripes, centre steps %s um" % (
            name, SUPPLY_LAYER, stripes, direction, ", ".join("%g" % step for step in steps[:4]) or "none"))
    for fault in faults[:20]:
        print("  FAULT %s" % fault)
    if faults:
        print("FAIL abstract of %s: %d faults" % (top, len(faults)))
        return 1
    write_abstract(text, macro, width, height, out)
    print("PASS abstract of %s: wrote %s with obstructions on %s to %s" % (top, out, BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1]))
    return 0


# Make a small raw abstract, with one pin away from the edges if asked.
def probe_lef(floating):
    y = 5.0 if floating else 0.0
    return """VERSION 5.8 ;
MACRO probe
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4 0.084 4.024 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 %g 10.024 %g ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0 3.6 10 ;
        RECT  12 0 13.6 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7 0 8.6 10 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
  END
END probe
END LIBRARY
""" % (y, y + 0.084)


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, floating, expected in (("pins on the edges", False, 0), ("a pin inside the outline", True, 1)):
            raw = scratch + "/probe.raw.lef"
            with open(raw, "w") as handle:
                handle.write(probe_lef(floating))
            print("\nself-test case: %s" % name)
            result = run(raw, "probe", scratch + "/probe.lef")
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the router's abstract of a level and write the hand-off LEF")
    parser.add_argument("--raw", help="abstract written by the router")
    parser.add_argument("--top", help="macro name")
    parser.add_argument("--out", help="hand-off LEF to write")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not (args.raw and args.top and args.out):
            parser.error("--raw, --top and --out, or --self-test, are needed")
        return run(args.raw, args.top, args.out)
    except (Failed, OSError) as error:
        print("CANNOT RUN abstract: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
