# Top probe comparison

import argparse
import math
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds
from cell_kinds import InputError

LEVEL = "canberra_fec"
VARIANTS = ["moved", "added"]
STAGES = [("place", "placement"), ("final", "final")]
KINDS = [("design_repair", "slew and fanout repair cells"), ("timing_repair", "timing repair cells"),
         ("hold_buffers", "hold buffers"), ("clock_buffers", "clock tree buffers"), ("spares", "spare cells")]
CHECKS = [("setup", "SS"), ("hold", "FF")]
TIMING_STAGE = "final, extracted"
STAGE_LINE = re.compile(r"^stage\s+(.+?)\s+\(func mode, corner (\w+)\)\s*$")
SLACK_LINE = re.compile(r"^(setup|hold)\s+worst\s+(-?\d+(?:\.\d+)?)\s+ps,")
GROUP_LINE = re.compile(r"^(spare_g\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s*$")


# Read the worst slack of one check from a final timing report of the given corner.
def read_slack(path, check, corner):
    if not os.path.isfile(path):
        raise InputError(f"missing timing report {path}")
    stage = None
    found = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("stage"):
                match = STAGE_LINE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed stage line: {line.strip()}")
                stage = match.group(1)
                if stage == TIMING_STAGE and match.group(2) != corner:
                    raise InputError(f"{path}: corner {match.group(2)}, expected {corner}")
                continue
            if stage != TIMING_STAGE or not line.startswith(check):
                continue
            match = SLACK_LINE.match(line)
            if not match or match.group(1) != check:
                raise InputError(f"{path}:{number}: unparsed {check} line: {line.strip()}")
            if found is not None:
                raise InputError(f"{path}: two {check} lines in the '{TIMING_STAGE}' stage")
            found = float(match.group(2))
    if stage is None:
        raise InputError(f"{path}: no stage line")
    if found is None or not math.isfinite(found):
        raise InputError(f"{path}: no {check} slack of the '{TIMING_STAGE}' stage")
    return found


# Read the spare groups that the global placement stage placed, by name.
def read_groups(build):
    path = os.path.join(build, LEVEL, "place", "3_1_spares.txt")
    if not os.path.isfile(path):
        raise InputError(f"missing spare group list {path}")
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = GROUP_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed group line: {line.strip()}")
            groups[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    if not groups:
        raise InputError(f"{path}: no spare group")
    return groups


# Check that the moved copy differs from the main build by the one group named, along its row.
def check_moved(main, moved, name):
    if sorted(main) != sorted(moved):
        raise InputError(f"the moved copy's groups are not the main build's: {len(moved)} against {len(main)}")
    changed = [group for group in main if main[group] != moved[group]]
    if changed != [name]:
        raise InputError(f"the moved copy changed groups {changed or 'none'}, expected {name} alone")
    (x0, y0, cells0), (x1, y1, cells1) = main[name], moved[name]
    if y0 != y1 or cells0 != cells1:
        raise InputError(f"{name} left its rows or changed its cells in the moved copy")
    return f"{name} at ({x1:.3f}, {y1:.3f}) um, moved {x1 - x0:+.3f} um"


# Check that the added copy keeps every corner of the main build and has one group more.
def check_added(main, added):
    corners = sorted(main.values())
    extra = sorted(added.values())
    for corner in corners:
        if corner not in extra:
            raise InputError(f"the added copy lost the group at ({corner[0]:.3f}, {corner[1]:.3f}) um")
        extra.remove(corner)
    if len(extra) != 1:
        raise InputError(f"the added copy has {len(extra)} groups more than the main build, expected one")
    x, y, cells = extra[0]
    return f"one group more at ({x:.3f}, {y:.3f}) um"


# Count the cells outside the spares at each compared stage, as the cell kinds record does.
def count_cells(build, masters):
    result = cell_kinds.count_level(build, LEVEL, masters, last=STAGES[-1][0], trace=False)
    counts = {}
    for stage, _ in STAGES:
        table = result["counts"][stage]
        counts[stage] = {"outside": cell_kinds.cell_count(table) - table["spares"]}
        counts[stage].update({kind: table[kind] for kind, _ in KINDS})
    return counts


def change(main, other):
    if main <= 0:
        raise InputError(f"main figure {main} is not positive")
    return 100.0 * (other - main) / main


# Compare the variants with the main build and give the table lines and the figures that break a limit.
def compare(figures, setup_limit, hold_limit, cell_limit, notes):
    limits = {"setup": setup_limit, "hold": hold_limit}
    rows = []
    broken = []
    for check, corner in CHECKS:
        label = f"{check} worst slack at {corner}, ps"
        row = [label, f"{figures['main'][check]:+.1f}"]
        failed = []
        for variant in VARIANTS:
            value = figures[variant][check]
            row.append(f"{value:+.1f}")
            if value < limits[check]:
                failed.append(variant)
                broken.append(f"{variant}: {check} at {corner} {value:+.1f} ps, below +{limits[check]:g} ps")
        rows.append(row + [f"at least +{limits[check]:g}", "FAIL " + ", ".join(failed) if failed else "pass"])
    for stage, name in STAGES:
        label = f"cells outside the spares, {name}"
        main = figures["main"]["cells"][stage]["outside"]
        row = [label, f"{main:,}"]
        failed = []
        for variant in VARIANTS:
            value = figures[variant]["cells"][stage]["outside"]
            percent = change(main, value)
            row.append(f"{value:,} ({percent:+.2f}%)")
            if abs(percent) >= cell_limit:
                failed.append(variant)
                broken.append(f"{variant}: cells outside the spares at {name} changed by {percent:+.2f}%, "
                              f"limit {cell_limit:g}%")
        rows.append(row + [f"under {cell_limit:g}%", "FAIL " + ", ".join(failed) if failed else "pass"])
    for kind, label in KINDS:
        main = figures["main"]["cells"]["final"][kind]
        row = [f"{label}, final", f"{main:,}"]
        for variant in VARIANTS:
            value = figures[variant]["cells"]["final"][kind]
            row.append(f"{value:,} ({change(main, value):+.1f}%)" if main > 0 else f"{value:,}")
        rows.append(row + ["-", "-"])
    rows.append(["spare groups"] + [f"{len(figures[build]['groups'])}" for build in ["main"] + VARIANTS]
                + ["-", "-"])

    header = ["figure", "main", "moved", "added", "limit", "verdict"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(widths[index]) if index in (0, 5) else value.rjust(widths[index])
                         for index, value in enumerate(row)).rstrip()

    lines = [f"Top probe of {LEVEL}: the main build against a copy with one spare group moved and a copy "
             f"with one group added, each built again from the global placement through the final timing.", ""]
    lines += [f"- {variant}: {notes[variant]}" for variant in VARIANTS]
    lines += ["", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]
    lines.append("Result: " + ("FAIL, " + "; ".join(broken) + "." if broken else "pass, every limit held."))
    return lines, broken


# Gather every figure of one build, failing on any missing or unparsed input.
def read_build(build, masters):
    print(f"top probe: reading {build}", file=sys.stderr)
    figures = {}
    for check, corner in CHECKS:
        figures[check] = read_slack(os.path.join(build, LEVEL, "final", f"6_final_{corner}.rpt"), check, corner)
    figures["groups"] = read_groups(build)
    figures["cells"] = count_cells(build, masters)
    return figures


def run(builds, move, setup_limit, hold_limit, cell_limit, out, lefs):
    masters = cell_kinds.read_lef(lefs or cell_kinds.default_lefs(builds["main"], [LEVEL]))
    figures = {name: read_build(build, masters) for name, build in builds.items()}
    notes = {"moved": check_moved(figures["main"]["groups"], figures["moved"]["groups"], move),
             "added": check_added(figures["main"]["groups"], figures["added"]["groups"])}
    lines, broken = compare(figures, setup_limit, hold_limit, cell_limit, notes)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(f"Written by scripts/records/top_probe.py from {builds['main']} and its top probe copies.\n\n"
                         f"{text}")
        print(f"top probe: wrote {out}", file=sys.stderr)
    for reason in broken:
        print(f"top probe: limit broken: {reason}", file=sys.stderr)
    return 1 if broken else 0


# Write a fabricated top build: logic, taps, spare groups after the global placement, repair and
# hold buffers, fill, the group list and the final timing reports.
def write_build(root, groups, setup, hold, place_extra=0, final_extra=0, broken=None):
    level_root = os.path.join(root, LEVEL)
    os.makedirs(os.path.join(level_root, "synth"))
    names = [f"_{index}_" for index in range(1000)]
    netlist = ["module canberra_fec(a, y);", "  input a;", "  output y;"]
    netlist += [f"  NAND2xp5_ASAP7_75t_R {name} (.A(a), .B(a), .Y(y));" for name in names]
    netlist.append("endmodule")
    with open(os.path.join(level_root, "synth", "synth.v"), "w") as handle:
        handle.write("\n".join(netlist) + "\n")
    with open(os.path.join(level_root, "synth", "summary.txt"), "w") as handle:
        handle.write(f"level {LEVEL}\nstandard_cells {len(names)}\n")

    base = [(name, "NAND2xp5_ASAP7_75t_R") for name in names]
    base += [(f"TAP_TAPCELL_ROW_{index}", "TAPCELL_ASAP7_75t_R") for index in range(20)]
    spares = [(f"spare_g{index:02d}_buf_{cell}", "BUFx2_ASAP7_75t_R")
              for index in range(len(groups)) for cell in range(17)]
    placed = base + spares + [(f"rebuffer{index}", "BUFx2_ASAP7_75t_R") for index in range(30 + place_extra)]
    treed = placed + [(f"clkbuf_{index}_clk", "BUFx12f_ASAP7_75t_SL") for index in range(5)]
    held = treed + [(f"hold{index}", "BUFx2_ASAP7_75t_R") for index in range(40)]
    final = held + [(f"hold{40 + index}", "BUFx2_ASAP7_75t_R") for index in range(final_extra)]
    final += [(f"FILLER_{index}", "FILLER_ASAP7_75t_R") for index in range(50)]
    stages = {"floorplan": base, "spares": base, "global": base + spares, "place": placed, "tree": treed,
              "cts": held, "route": held, "eco": held, "setup": held, "final": final}
    for stage, relative in cell_kinds.STAGES[1:]:
        path = os.path.join(level_root, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        lines = ["VERSION 5.8 ;", "DESIGN canberra_fec ;", f"COMPONENTS {len(stages[stage])} ;"]
        lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in stages[stage]]
        lines += ["END COMPONENTS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    lines = [f"# Spare groups of {LEVEL}: name, lower left corner (um), cells, written by the stage that places them"]
    lines += [f"spare_g{index:02d} {x:.3f} {y:.3f} 17" for index, (x, y) in enumerate(groups)]
    with open(os.path.join(level_root, "place", "3_1_spares.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for check, corner in CHECKS:
        if broken == f"no_{corner}":
            continue
        hold_line = f"hold            worst {hold:.1f} ps, total 0.0 ps, 0 ends failing"
        if broken == f"unparsed_{corner}":
            hold_line = "hold            worst n/a, total 0.0 ps, 0 ends failing"
        lines = [f"stage            {TIMING_STAGE} (func mode, corner {corner})",
                 f"setup           worst {setup:.1f} ps, total 0.0 ps, 0 ends failing", hold_line,
                 f"cells            {len(final) - 70} (taps, fill and macros aside), 200.0 um2"]
        with open(os.path.join(level_root, "final", f"6_final_{corner}.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return root


# Run the comparison on fabricated builds: the pair within every limit must pass, each pair outside
# one limit must fail, and each broken input must stop the comparison.
def self_test(setup_limit, hold_limit, cell_limit):
    groups = [(10.0, 5.0), (40.0, 5.0), (70.0, 20.0)]
    moved_groups = [(10.0, 5.0), (40.27, 5.0), (70.0, 20.0)]
    added_groups = groups + [(25.0, 60.0)]
    main_outside = 1000 + 30
    cases = [
        ("within every limit: setup +12 ps, hold +11 ps, cells +1.5%", 0, None, {}, {}),
        ("setup +8 ps at SS in the moved copy", 1, None, {"setup": 8.0}, {}),
        ("hold +9 ps at FF in the added copy", 1, None, {}, {"hold": 9.0}),
        ("cells +2.5% at the placement in the moved copy", 1, None, {"place_extra": round(0.025 * main_outside)}, {}),
        ("cells +2.5% at the final stage only in the added copy", 1, None, {}, {"final_extra": round(0.025 * 1070)}),
        ("cells -2.5% at the placement in the added copy", 1, None, {}, {"place_extra": -round(0.025 * main_outside)}),
        ("no SS report of the added copy", 2, None, {}, {"broken": "no_SS"}),
        ("no FF report of the main build", 2, "no_FF", {}, {}),
        ("unparsed hold line at FF in the moved copy", 2, None, {"broken": "unparsed_FF"}, {}),
        ("no group moved in the moved copy", 2, None, {"groups": groups}, {}),
    ]
    lef_root = tempfile.mkdtemp(prefix="top_probe_")
    lefs = [cell_kinds.write_probe_lef(os.path.join(lef_root, "probe.lef"))]
    failures = 0
    for label, expected, main_broken, moved_change, added_change in cases:
        with tempfile.TemporaryDirectory() as root:
            builds = {"main": write_build(os.path.join(root, "main"), groups, 19.5, 14.7, broken=main_broken)}
            for name, default_groups, settings in (("moved", moved_groups, moved_change),
                                                   ("added", added_groups, added_change)):
                settings = dict(settings)
                builds[name] = write_build(
                    os.path.join(root, name), settings.pop("groups", default_groups), settings.pop("setup", 12.0),
                    settings.pop("hold", 11.0), place_extra=settings.pop("place_extra", round(0.015 * main_outside)),
                    **settings)
            print(f"self-test: {label}")
            try:
                status = run(builds, "spare_g01", setup_limit, hold_limit, cell_limit, None, lefs)
            except InputError as error:
                print(f"self-test: stopped: {error}")
                status = 2
        if status == expected:
            print(f"self-test: {label}: exit {status} as expected")
        else:
            print(f"self-test: {label}: exit {status}, expected {expected}")
            failures += 1
    os.remove(lefs[0])
    os.rmdir(lef_root)
    print(f"self-test: {failures} failures in {len(cases)} cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the main build of the top with the top probe's copies")
    parser.add_argument("--main", help="main build folder")
    parser.add_argument("--moved", help="build folder of the copy with one spare group moved")
    parser.add_argument("--added", help="build folder of the copy with one spare group added")
    parser.add_argument("--moved-group", help="name of the group moved in the moved copy")
    parser.add_argument("--setup-limit", type=float, required=True, help="least setup slack at SS, in ps")
    parser.add_argument("--hold-limit", type=float, required=True, help="least hold slack at FF, in ps")
    parser.add_argument("--cell-limit", type=float, required=True, help="change of cells that fails, in percent")
    parser.add_argument("--lef", action="append", help="LEF file of cells and macros, repeated for more")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.setup_limit, args.hold_limit, args.cell_limit)
    missing = [name for name in ("main", "moved", "added", "moved_group") if getattr(args, name) is None]
    if missing:
        parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
    try:
        return run({"main": args.main, "moved": args.moved, "added": args.added}, args.moved_group,
                   args.setup_limit, args.hold_limit, args.cell_limit, args.out, args.lef)
    except (InputError, OSError) as error:
        print(f"top probe: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
