# Spare cell reach

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402
import power_groups  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+(?:_lo|_hi)?)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TIE_KINDS = {"tie_lo", "tie_hi"}


class InputError(Exception):
    pass


# Read each component's master and lower left corner from a DEF, in um.
def read_placement(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    units = None
    cells = {}
    declared = None
    inside = False
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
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
            stripped = line.strip()
            if stripped.startswith("- "):
                found = cell_kinds.DEF_COMPONENT.match(line)
                if not found:
                    raise InputError(f"{path}:{number}: unparsed component line: {stripped[:80]}")
                pending = (cell_kinds.plain_name(found.group(1)), found.group(2))
                cells[pending[0]] = (pending[1], None)
            placed = PLACED.search(stripped)
            if placed and pending is not None:
                cells[pending[0]] = (pending[1], (int(placed.group(2)), int(placed.group(3))))
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if inside:
        raise InputError(f"{path}: COMPONENTS section does not end")
    if len(cells) != declared:
        raise InputError(f"{path}: {len(cells)} components read, {declared} declared")
    return {name: (master, None if at is None else (at[0] / units, at[1] / units))
            for name, (master, at) in cells.items()}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Measure the distance from each register to its nearest spare group, and the spares within reach
# of the register block.
def measure(cells, block_prefixes, reach):
    groups = {}
    spares = {}
    registers = {}
    block = []
    for name, (master, at) in cells.items():
        found = SPARE.match(name)
        if found:
            if at is None:
                raise InputError(f"spare {name} has no placement")
            groups.setdefault(found.group(1), []).append(at)
            spares[name] = (found.group(2), master, at)
            continue
        if at is None:
            continue
        if REGISTER.match(master):
            registers[name] = at
        if block_prefixes and name.split(".")[0] in block_prefixes:
            block.append(at)
    if not groups:
        raise InputError("no spare cells (names spare_gNN_<kind>_<k>) in the DEF")
    if not registers:
        raise InputError("no registers in the DEF")
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in groups.items()}
    nearest = {name: min(distance(at, centre) for centre in centres.values()) for name, at in registers.items()}
    worst_name = max(nearest, key=nearest.get)
    result = {
        "groups": len(groups), "spares": len(spares),
        "logic_spares": sum(1 for kind, _, _ in spares.values() if kind not in TIE_KINDS),
        "sizes": sorted({len(points) for points in groups.values()}),
        "registers": len(registers), "worst": nearest[worst_name], "worst_register": worst_name,
        "mean": sum(nearest.values()) / len(nearest), "kinds": {},
    }
    for kind, master, _ in spares.values():
        result["kinds"].setdefault((kind, master), 0)
        result["kinds"][(kind, master)] += 1
    if block_prefixes:
        if not block:
            raise InputError(f"no cells of {', '.join(block_prefixes)} in the DEF")
        within = [name for name, (kind, _, at) in spares.items()
                  if kind not in TIE_KINDS and min(distance(at, point) for point in block) <= reach]
        result["within"] = len(within)
        result["block_cells"] = len(block)
    return result, spares


# Sum the spares' leakage and total power from a per-instance power report of sign-off.
def spare_power(path, spares):
    rows = power_groups.read_instances(path)
    missing = [name for name in spares if name not in rows]
    if missing:
        raise InputError(f"{path}: {len(missing)} spares are not in the power report, first {missing[0]}")
    leakage = sum(rows[name][2] for name in spares)
    total = sum(rows[name][1] for name in spares)
    return leakage, total


def report(level, result, args, power):
    lines = [f"spare reach of {level} from {args.def_path}",
             f"groups {result['groups']} of {', '.join(str(size) for size in result['sizes'])} cells, "
             f"{result['spares']} spares, {result['logic_spares']} of them besides the tie cells",
             f"registers {result['registers']}, distance to the nearest group centre (Manhattan) "
             f"worst {result['worst']:.1f} um ({result['worst_register']}), mean {result['mean']:.1f} um"]
    for (kind, master), count in sorted(result["kinds"].items()):
        lines.append(f"  {kind:8s} {master:24s} {count}")
    if "within" in result:
        lines.append(f"spares besides the ties within {args.reach:.1f} um of {', '.join(args.block)} "
                     f"({result['block_cells']} cells): {result['within']}")
    if power is not None:
        lines.append(f"spare power from {args.power}: leakage {power[0] * 1e6:.3f} uW, "
                     f"total {power[1] * 1e6:.3f} uW")
    else:
        lines.append("spare power: no power report given, not measured")
    return lines


# Check the figures against the limits given, and name each one missed.
def misses(result, args):
    found = []
    if args.max_distance is not None and result["worst"] > args.max_distance:
        found.append(f"worst register distance {result['worst']:.1f} um is over {args.max_distance:.1f} um")
    if args.min_within is not None and result.get("within", 0) < args.min_within:
        found.append(f"{result.get('within', 0)} spares within reach, fewer than {args.min_within}")
    return found


def run(args):
    cells = read_placement(args.def_path)
    result, spares = measure(cells, args.block, args.reach)
    power = spare_power(args.power, spares) if args.power else None
    lines = report(args.level, result, args, power)
    failed = misses(result, args)
    lines += [f"miss: {text}" for text in failed] or ["every limit given is met"]
    print("\n".join(lines))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


# Write a small DEF: two registers of a block, one far register and two spare groups.
def write_probe(path, broken=None):
    components = [("u_regs.a_reg", "SDFHx1_ASAP7_75t_R", 1000, 1000),
                  ("u_apb.b_reg", "SDFHx1_ASAP7_75t_R", 3000, 1000),
                  ("u_core.c_reg", "SDFHx1_ASAP7_75t_R", 40000, 30000),
                  ("_1_", "NAND2x1_ASAP7_75t_R", 2000, 2000)]
    for group, (x, y) in enumerate([(2000, 5000), (40000, 20000)]):
        for kind, master in [("inv", "INVx2_ASAP7_75t_R"), ("nand2", "NAND2x1_ASAP7_75t_R"),
                             ("flop", "SDFHx1_ASAP7_75t_R"), ("tie_lo", "TIELOx1_ASAP7_75t_R")]:
            components.append((f"spare_g{group:02d}_{kind}_0", master, x, y))
    if broken == "removed":
        components = [entry for entry in components if not entry[0].startswith("spare_")]
    if broken == "far":
        components = [(name, master, x + 30000 if name.startswith("spare_g00") else x, y)
                      for name, master, x, y in components]
    lines = ["VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components) + (1 if broken == 'count' else 0)} ;"]
    for name, master, x, y in components:
        state = "FIXED" if name.startswith("spare_") else "PLACED"
        lines.append(f"    - {name} {master} + {state} ( {x} {y} ) N ;")
    if broken == "component":
        lines.append("    - cut")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        path = os.path.join(root, "probe.def")
        write_probe(path)
        print("self-test: measuring the good probe")
        result, _ = measure(read_placement(path), ["u_regs", "u_apb"], 10.0)
        expected = {"groups": 2, "spares": 8, "logic_spares": 6, "registers": 3, "within": 3}
        for key, value in expected.items():
            if result[key] != value:
                print(f"self-test: {key} is {result[key]}, expected {value}")
                failures += 1
        if abs(result["worst"] - 10.0) > 1e-9 or abs(result["mean"] - 20.0 / 3) > 1e-9:
            print(f"self-test: worst {result['worst']} and mean {result['mean']}, expected 10.0 and 6.67")
            failures += 1
        limits = argparse.Namespace(max_distance=5.0, min_within=4)
        if len(misses(result, limits)) != 2:
            print("self-test: the limits of 5 um and 4 spares were not both missed")
            failures += 1
        for broken in ["removed", "far", "count", "component"]:
            write_probe(path, broken)
            try:
                result, _ = measure(read_placement(path), ["u_regs", "u_apb"], 10.0)
                failed = misses(result, argparse.Namespace(max_distance=12.0, min_within=3))
            except InputError as error:
                print(f"self-test: the {broken} probe fails as expected: {error}")
                continue
            if failed:
                print(f"self-test: the {broken} probe fails as expected: {'; '.join(failed)}")
                continue
            print(f"self-test: the {broken} probe passed, it should fail")
            failures += 1
        write_probe(path)
        try:
            measure(read_placement(path), ["u_missing"], 10.0)
            print("self-test: a block with no cells passed, it should fail")
            failures += 1
        except InputError as error:
            print(f"self-test: the missing block fails as expected: {error}")
    print(f"self-test: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Measure the reach of the spare cells on a DEF")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--level", default="")
    parser.add_argument("--block", action="append", default=[], help="instance prefix of the register block")
    parser.add_argument("--reach", type=float, default=50.0, help="reach round the block in um")
    parser.add_argument("--max-distance", type=float, help="limit on the worst register distance in um")
    parser.add_argument("--min-within", type=int, help="fewest spares within reach of the block")
    parser.add_argument("--power", help="per-instance power report of sign-off")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_path:
        parser.error("--def is needed")
    try:
        return run(args)
    except (InputError, power_groups.InputError, cell_kinds.InputError, OSError) as error:
        print(f"spare reach: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
