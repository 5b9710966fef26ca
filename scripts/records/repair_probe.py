# Repair probe comparison

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds
from cell_kinds import InputError

LEVEL = "fec_engine"
STAGES = [("place", "placement"), ("cts", "clock tree")]
POWER_ROW = re.compile(r"^(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")


# Count the cells outside the spares at each compared stage, as the cell kinds record does.
def count_cells(build, masters):
    result = cell_kinds.count_level(build, LEVEL, masters, last=STAGES[-1][0], trace=False)
    counts = {}
    for stage, _ in STAGES:
        table = result["counts"][stage]
        counts[stage] = {
            "outside": cell_kinds.cell_count(table) - table["spares"],
            "timing_repair": table["timing_repair"],
            "clock_buffers": table["clock_buffers"],
        }
    return counts


# Read the clock group and the total of a power report, in mW.
def read_power(path):
    if not os.path.isfile(path):
        raise InputError(f"missing power report {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = POWER_ROW.match(line)
            if not match:
                continue
            try:
                values = [float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                raise InputError(f"{path}: unparsed {match.group(1)} row: {line.strip()}")
            if abs(values[3] - sum(values[:3])) > 1e-4 * abs(values[3]) + 1e-9:
                raise InputError(f"{path}: {match.group(1)} total is not the sum of its columns")
            found[match.group(1)] = values[3] * 1000.0
    for group in ("Clock", "Total"):
        if group not in found:
            raise InputError(f"{path}: no {group} row")
    if found["Clock"] <= 0.0:
        raise InputError(f"{path}: clock power {found['Clock']} mW, a tree draws more")
    return found


def change(main, moved):
    if main <= 0:
        raise InputError(f"main figure {main} is not positive")
    return 100.0 * (moved - main) / main


# Compare the two builds and give the table lines and the figures that break a limit.
def compare(main_cells, moved_cells, main_power, moved_power, cell_limit, power_limit, moved_group):
    rows = []
    broken = []

    def add(label, main, moved, limit, unit_format):
        if limit is None:
            shown = f"{change(main, moved):+.2f}%" if main > 0 else "-"
            verdict = "-"
        else:
            percent = change(main, moved)
            shown = f"{percent:+.2f}%"
            verdict = "pass" if abs(percent) < limit else "FAIL"
            if verdict == "FAIL":
                broken.append(f"{label} changed by {percent:+.2f}%, limit {limit}%")
        rows.append([label, unit_format.format(main), unit_format.format(moved), shown,
                     "-" if limit is None else f"{limit}%", verdict])

    for stage, name in STAGES:
        add(f"cells outside the spares, {name}", main_cells[stage]["outside"], moved_cells[stage]["outside"],
            cell_limit, "{:,}")
    for stage, name in STAGES:
        add(f"timing repair cells, {name}", main_cells[stage]["timing_repair"],
            moved_cells[stage]["timing_repair"], None, "{:,}")
    add("clock tree buffers, clock tree", main_cells["cts"]["clock_buffers"],
        moved_cells["cts"]["clock_buffers"], None, "{:,}")
    add("clock network power at TT, mW", main_power["Clock"], moved_power["Clock"], power_limit, "{:.3f}")
    add("total power at TT, mW", main_power["Total"], moved_power["Total"], None, "{:.3f}")

    header = ["figure", "main", "moved", "change", "limit", "result"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = [f"Repair probe of {LEVEL}: main build against a copy with {moved_group}"]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index])
                               for index, value in enumerate(row)).rstrip())
    lines.append("result: " + ("FAIL, " + "; ".join(broken) if broken else "pass, every limit held"))
    return lines, broken


def run(main_build, moved_build, main_power_path, moved_power_path, cell_limit, power_limit, moved_group, out, lefs):
    masters = cell_kinds.read_lef(lefs or cell_kinds.default_lefs(main_build, [LEVEL]))
    print(f"repair probe: counting cells of {main_build}", file=sys.stderr)
    main_cells = count_cells(main_build, masters)
    print(f"repair probe: counting cells of {moved_build}", file=sys.stderr)
    moved_cells = count_cells(moved_build, masters)
    main_power = read_power(main_power_path)
    moved_power = read_power(moved_power_path)
    lines, broken = compare(main_cells, moved_cells, main_power, moved_power, cell_limit, power_limit, moved_group)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(f"Written by scripts/records/repair_probe.py.\n{text}")
        print(f"repair probe: wrote {out}", file=sys.stderr)
    return 1 if broken else 0


# Write a fabricated build of the level: logic cells, taps, one spare group and some repair buffers.
def write_build(root, logic, repair, tree):
    level_root = os.path.join(root, LEVEL)
    os.makedirs(os.path.join(level_root, "synth"))
    names = [f"_{index}_" for index in range(logic)]
    netlist = ["module fec_engine(a, y);", "  input a;", "  output y;"]
    netlist += [f"  NAND2xp5_ASAP7_75t_R {name} (.A(a), .B(a), .Y(y));" for name in names]
    netlist.append("endmodule")
    with open(os.path.join(level_root, "synth", "synth.v"), "w") as handle:
        handle.write("\n".join(netlist) + "\n")
    with open(os.path.join(level_root, "synth", "summary.txt"), "w") as handle:
        handle.write(f"level {LEVEL}\nstandard_cells {logic}\n")
    base = [(name, "NAND2xp5_ASAP7_75t_R") for name in names]
    base += [(f"TAP_TAPCELL_ROW_{index}", "TAPCELL_ASAP7_75t_R") for index in range(20)]
    spared = base + [(f"spare_g00_buf_{index}", "BUFx2_ASAP7_75t_R") for index in range(17)]
    repaired = spared + [(f"rebuffer{index}", "BUFx2_ASAP7_75t_R") for index in range(repair)]
    treed = repaired + [(f"clkbuf_{index}_clk", "BUFx12f_ASAP7_75t_SL") for index in range(tree)]
    stages = {"floorplan": base, "spares": spared, "global": spared, "place": repaired,
              "tree": treed, "cts": treed}
    for stage, relative in cell_kinds.STAGES[1:]:
        if stage not in stages:
            break
        path = os.path.join(level_root, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        lines = ["VERSION 5.8 ;", "DESIGN fec_engine ;", f"COMPONENTS {len(stages[stage])} ;"]
        lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in stages[stage]]
        lines += ["END COMPONENTS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return root


def write_power(path, clock_mw, total_mw=None, rows=("Clock", "Total")):
    total_mw = total_mw if total_mw is not None else 10.0 * clock_mw
    lines = ["Group                  Internal  Switching    Leakage      Total",
             "----------------------------------------------------------------"]
    for group, value in (("Sequential", total_mw - clock_mw), ("Clock", clock_mw), ("Total", total_mw)):
        if group not in rows and group != "Sequential":
            continue
        watts = value / 1000.0
        lines.append(f"{group:<20} {watts / 2:.5e} {watts / 2:.5e} {0.0:.5e} {watts:.5e}  10.0%")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Run the comparison on fabricated pairs: the close pair must pass and every other must fail.
def self_test(cell_limit, power_limit):
    lef_root = tempfile.mkdtemp(prefix="repair_probe_")
    lefs = [cell_kinds.write_probe_lef(os.path.join(lef_root, "probe.lef"))]
    cases = [
        ("close pair, 0.5% more cells and 1% more clock power", 0, 5, 2.00, 2.02, None),
        ("3% more cells", 1, 32, 2.00, 2.00, None),
        ("3% fewer cells", 1, -32, 2.00, 2.00, None),
        ("6% more clock power", 1, 5, 2.00, 2.12, None),
        ("no clock row in the power report", 2, 5, 2.00, 2.00, "no_clock"),
        ("no clock tree DEF", 2, 5, 2.00, 2.00, "no_cts"),
    ]
    failures = 0
    for label, expected, extra, main_clock, moved_clock, broken in cases:
        with tempfile.TemporaryDirectory() as root:
            main = write_build(os.path.join(root, "main"), 1000, 40, 10)
            moved = write_build(os.path.join(root, "moved"), 1000, 40 + extra, 10)
            if broken == "no_cts":
                os.remove(os.path.join(moved, LEVEL, "cts", "4_cts.def"))
            main_power = write_power(os.path.join(root, "main.rpt"), main_clock)
            rows = ("Total",) if broken == "no_clock" else ("Clock", "Total")
            moved_power = write_power(os.path.join(root, "moved.rpt"), moved_clock, rows=rows)
            print(f"self-test: {label}")
            try:
                status = run(main, moved, main_power, moved_power, cell_limit, power_limit, "a fabricated change",
                             None, lefs)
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
    parser = argparse.ArgumentParser(description="Compare the main build with the repair probe's moved copy")
    parser.add_argument("--main", help="main build folder")
    parser.add_argument("--moved", help="build folder of the copy with a spare group moved")
    parser.add_argument("--main-power", help="power report of the main build's post-tree database")
    parser.add_argument("--moved-power", help="power report of the moved copy's post-tree database")
    parser.add_argument("--moved-group", default="a spare group moved", help="what was moved, for the table")
    parser.add_argument("--cell-limit", type=float, required=True, help="largest change of cells, in percent")
    parser.add_argument("--power-limit", type=float, required=True, help="largest change of clock power, in percent")
    parser.add_argument("--lef", action="append", help="LEF file of cells and macros, repeated for more")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.cell_limit, args.power_limit)
    missing = [name for name in ("main", "moved", "main_power", "moved_power") if getattr(args, name) is None]
    if missing:
        parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
    try:
        return run(args.main, args.moved, args.main_power, args.moved_power, args.cell_limit, args.power_limit,
                   args.moved_group, args.out, args.lef)
    except (InputError, OSError) as error:
        print(f"repair probe: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
