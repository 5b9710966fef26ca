# Power by group from a sign-off run

import argparse
import json
import math
import os
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds
from cell_kinds import InputError

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    ("clock", "clock network", {"clock_buffers", "clock_gates"}),
    ("registers", "registers", {"flops", "scan_flops"}),
    ("logic", "combinational logic from synthesis", {"logic"}),
    ("design_repair", "slew and fanout repair buffers", {"design_repair"}),
    ("timing_repair", "timing repair cells", {"timing_repair"}),
    ("hold_buffers", "hold buffers", {"hold_buffers"}),
    ("port_buffers", "port buffers", {"port_buffers"}),
    ("scan_buffers", "scan out buffers", {"scan_buffers"}),
    ("ties", "tie cells", {"ties"}),
    ("spares", "spare cells with their ties", {"spares"}),
    ("physical", "taps, fillers and decaps", {"taps", "row_ends", "fillers", "decaps"}),
]

FLAVOURS = ["R", "L", "SL"]
MACRO_TOLERANCE_MW = 0.01


# Read the per-instance power report of a run.
def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing power report {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} columns, expected {len(HEADER)}: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power column is not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a power column is not finite: {line.strip()[:80]}")
            if abs(total - (internal + switching + leakage)) > 1e-12 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total {total} W is not the sum of its columns, "
                                 f"{internal + switching + leakage} W")
            name = cell_kinds.plain_name(fields[0])
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (fields[1], total, leakage)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing sign-off report {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: unreadable JSON: {error}")
    try:
        return report["top"], float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no top or no figures.power_mw")


# The configuration's name in a run's report: a variant's run is named after its own limits
# (fec_engine-wide) while its top stays the level's (fec_engine).
def read_run_name(run, level):
    with open(os.path.join(run, "report.json")) as handle:
        name = json.load(handle).get("name", level)
    if not isinstance(name, str) or not name:
        raise InputError(f"{run}: the report's name is not a string")
    return name


# The macro power ratings of a limits file, after those of the file it includes, which is looked
# for by its file name in the same folder.
def read_macro_power(limits_dir, name, chain=()):
    path = os.path.join(limits_dir, f"{name}.limits.toml")
    if not os.path.isfile(path):
        raise InputError(f"missing limits {path}")
    if name in chain:
        raise InputError(f"limits {path} include themselves")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    ratings = {}
    include = limits.get("include")
    if include is not None:
        if not isinstance(include, str) or not include.endswith(".limits.toml"):
            raise InputError(f"{path}: include {include!r} names no limits file")
        ratings.update(read_macro_power(limits_dir, os.path.basename(include)[:-len(".limits.toml")],
                                        chain + (name,)))
    ratings.update(limits.get("power", {}).get("macro_mw", {}))
    return ratings


# Sum one run's instance power by group, and account for the report's total.
def group_run(run, build, masters, limits_dir, run_power):
    level, power_mw = run_power[run]
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    print(f"power groups: {level}: {len(rows)} instances, {power_mw:.3f} mW reported, from {run}", file=sys.stderr)
    result = cell_kinds.count_level(build, level, masters, trace=False)
    instances = result["instances"]
    kinds = result["kinds"]
    strangers = sorted(set(rows) - set(instances))
    if strangers:
        raise InputError(f"{run}: {len(strangers)} instances of the power report are not in the {level} DEF, "
                         f"such as {strangers[0]}")
    absent = sorted(set(instances) - set(rows))
    if absent:
        raise InputError(f"{run}: {len(absent)} instances of the {level} DEF are not in the power report, "
                         f"such as {absent[0]}")

    # add up the instances by group and leakage by flavour
    groups = {}
    leakage = {flavour: [0, 0.0] for flavour in FLAVOURS + ["macros"]}
    engines = {}
    group_of_kind = {kind: key for key, _, group_kinds in GROUPS for kind in group_kinds}
    engine_power = {top: power for top, power in run_power.values()}
    for name, (cell, total, leak) in rows.items():
        master = instances[name]
        if cell != master:
            raise InputError(f"{run}: instance {name} is {cell} in the power report and {master} in the DEF")
        kind = kinds[name]
        if kind == "macros":
            if cell_kinds.SRAM.match(master):
                key = ("sram", master)
            elif master in engine_power:
                key = ("engine", master)
                engines[master] = engines.get(master, 0) + 1
            else:
                raise InputError(f"{run}: macro {name} of {master} is no SRAM, and no run of it is given")
            flavour = "macros"
        else:
            key = (group_of_kind[kind], None)
            flavour = master.rsplit("_", 1)[-1]
            if flavour not in FLAVOURS:
                raise InputError(f"{run}: instance {name} of {master} has no threshold flavour")
        entry = groups.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += total * 1000.0
        leakage[flavour][0] += 1
        leakage[flavour][1] += leak * 1000.0

    # Name the rest of the report's total as the configured macro power, and only when it matches.
    listed = sum(entry[1] for entry in groups.values())
    difference = power_mw - listed
    macro_mw = read_macro_power(limits_dir, read_run_name(run, level))
    fixed = []
    for (group, master), (count, _) in sorted(groups.items(), key=lambda item: str(item[0])):
        if group == "sram" and master in macro_mw:
            fixed.append((f"SRAM {master}, {count} at {float(macro_mw[master]):.2f} mW configured", count,
                          count * float(macro_mw[master])))
    for master, count in sorted(engines.items()):
        fixed.append((f"engine {master}, {count} at its own run's {engine_power[master]:.2f} mW", count,
                       count * engine_power[master]))
    configured = sum(power for _, _, power in fixed)
    if abs(difference - configured) > MACRO_TOLERANCE_MW:
        raise InputError(f"{run}: the report's {power_mw:.3f} mW less the instances' {listed:.3f} mW leaves "
                         f"{difference:.3f} mW, but the configured macro power comes to {configured:.3f} mW")
    return {"level": level, "run": run, "power_mw": power_mw, "listed": listed, "groups": groups,
            "leakage": leakage, "fixed": fixed, "difference": difference}


def format_level(summary, rst):
    total = summary["power_mw"]
    rows = []

    def add(label, count, power):
        rows.append([label, f"{count:,}", f"{power:.3f}", f"{100.0 * power / total:.2f}"])

    groups = summary["groups"]
    for key, label, _ in GROUPS:
        count, power = groups.get((key, None), [0, 0.0])
        add(label, count, power)
    for (group, master), (count, power) in sorted(groups.items(), key=lambda item: str(item[0])):
        if group == "sram":
            add(f"SRAM {master}", count, power)
    for (group, master), (count, power) in sorted(groups.items(), key=lambda item: str(item[0])):
        if group == "engine":
            add(f"engine {master}, instance report", count, power)
    for label, count, power in summary["fixed"]:
        add(label, count, power)
    rows.append(["level total, report power_mw", "", f"{total:.3f}", "100.00"])
    for flavour in FLAVOURS + ["macros"]:
        count, power = summary["leakage"][flavour]
        label = f"leakage of {flavour} cells" if flavour != "macros" else "leakage of macros"
        add(label, count, power)

    level = summary["level"]
    parts = [f"{level}\n{'-' * len(level)}\n" if rst else f"{level}\n",
             f"Power of {level} by group, from the per-instance report of {summary['run']}. "
             f"The instances add up to {summary['listed']:.3f} mW and the report gives {total:.3f} mW. "
             f"The difference of {summary['difference']:.3f} mW is the fixed macro power of the configuration, "
             f"listed in the rows after the macros.\n",
             cell_kinds.format_rows(["group", "instances", "mW", "% of total"], rows, rst),
             "The clock network row holds the clock tree and distribution buffers and the clock gates. "
             "The internal power of the flop and macro clock pins is in the register and SRAM rows, "
             "since the report is per instance. The leakage rows are a part of the rows above them.\n"]
    return "\n".join(parts)


def run(runs, build, out, rst, limits_dir, lefs):
    run_power = {run: read_report(run) for run in runs}
    levels = [level for level, _ in run_power.values()]
    masters = cell_kinds.read_lef(lefs or cell_kinds.default_lefs(build, levels))
    text = [format_level(group_run(each, build, masters, limits_dir, run_power), rst) for each in runs]
    source = (f"These tables are generated by scripts/records/power_groups.py from the sign-off runs named "
              f"below and the layouts in {build}.\n")
    report = "\n".join([source] + text)
    print(report, end="")
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write(report)
        print(f"power groups: wrote {out}", file=sys.stderr)


# Write a sign-off run of the cell-kinds probe level, one instance at 0.1 mW with 1% leakage.
def write_probe_run(root, broken=None):
    lef = cell_kinds.write_probe(root, "probe", "unknown" if broken == "unknown" else None)
    instances = cell_kinds.read_def(os.path.join(root, "probe", "final", "6_final.def"))
    lines = ["\t".join(HEADER if broken != "header" else HEADER[:5] + ["power_w"])]
    for name, master in instances.items():
        total = 1e-4 if cell_kinds.STANDARD_CELL.search(master) else 2e-4
        lines.append(f"{name}\t{master}\t{total * 0.9}\t{total * 0.09}\t{total * 0.01}\t{total}")
    if broken == "columns":
        lines[3] = lines[3].rsplit("\t", 1)[0]
    if broken == "number":
        lines[4] = lines[4].replace("e-05\t", "e-05x\t", 1)
    if broken == "stranger":
        lines.append(f"ghost9\tBUFx2_ASAP7_75t_R\t{0.9e-4}\t{0.09e-4}\t{0.01e-4}\t1e-4")
    if broken == "total":
        lines[2] = lines[2].rsplit("\t", 1)[0] + "\t2e-4"
    run = os.path.join(root, "signoff", "probe_full")
    os.makedirs(os.path.join(run, "power"), exist_ok=True)
    if broken != "missing":
        with open(os.path.join(run, "power", "instances.tsv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    listed = 0.1 * (len(instances) - 1) + 0.2
    power = listed + 3.0 + (0.5 if broken == "macro" else 0.0)
    # A variant's run reads the variant's limits, which include the level's rating of the macro.
    name = "probe-wide" if broken in ("variant", "no_include") else "probe"
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump({"name": name, "top": "probe", "figures": {"power_mw": power}}, handle)
    limits = os.path.join(root, "limits")
    os.makedirs(limits, exist_ok=True)
    with open(os.path.join(limits, "probe.limits.toml"), "w") as handle:
        handle.write("[power.macro_mw]\nfakeram_256x128 = 3.0\n")
    with open(os.path.join(limits, "probe-wide.limits.toml"), "w") as handle:
        if broken != "no_include":
            handle.write('include = "signoff/probe.limits.toml"\n')
        handle.write("[power.macro_mw]\nfakeram7_256x256 = 6.0\n")
    return run, limits, lef


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        print("self-test: grouping the good probe run")
        run_folder, limits, lef = write_probe_run(root)
        masters = cell_kinds.read_lef([lef])
        summary = group_run(run_folder, root, masters, limits, {run_folder: read_report(run_folder)})
        format_level(summary, True)
        expected = {("clock", None): (5, 0.5), ("registers", None): (1, 0.1), ("logic", None): (1, 0.1),
                    ("design_repair", None): (2, 0.2), ("timing_repair", None): (2, 0.2),
                    ("hold_buffers", None): (3, 0.3), ("port_buffers", None): (1, 0.1),
                    ("scan_buffers", None): (1, 0.1), ("ties", None): (2, 0.2), ("spares", None): (2, 0.2),
                    ("physical", None): (4, 0.4),
                    ("sram", "fakeram_256x128"): (1, 0.2)}
        for key, (count, power) in expected.items():
            found = summary["groups"].get(key, [0, 0.0])
            if found[0] != count or abs(found[1] - power) > 1e-9:
                print(f"self-test: group {key} holds {found[0]} instances at {found[1]:.3f} mW, "
                      f"expected {count} at {power:.3f} mW")
                failures += 1
        leakage = summary["leakage"]
        if leakage["SL"][0] != 2 or leakage["R"][0] != 22 or abs(leakage["macros"][1] - 0.002) > 1e-9:
            print(f"self-test: leakage by flavour is {leakage}")
            failures += 1
        if abs(summary["difference"] - 3.0) > 1e-9 or len(summary["fixed"]) != 1:
            print(f"self-test: the fixed macro power is {summary['difference']:.3f} mW in {summary['fixed']}")
            failures += 1
        print("self-test: the good probe run grouped as expected" if failures == 0
              else "self-test: the good probe run grouped wrongly")
    with tempfile.TemporaryDirectory() as root:
        run_folder, limits, lef = write_probe_run(root, "variant")
        masters = cell_kinds.read_lef([lef])
        summary = group_run(run_folder, root, masters, limits, {run_folder: read_report(run_folder)})
        if abs(summary["difference"] - 3.0) > 1e-9 or len(summary["fixed"]) != 1:
            print(f"self-test: the variant run's fixed macro power is {summary['fixed']}, expected the "
                  f"included 3.0 mW rating")
            failures += 1
        else:
            print("self-test: the variant probe run takes the rating its limits include")
    for broken in ["missing", "header", "columns", "number", "stranger", "unknown", "total", "macro", "no_include"]:
        with tempfile.TemporaryDirectory() as root:
            run_folder, limits, lef = write_probe_run(root, broken)
            try:
                masters = cell_kinds.read_lef([lef])
                group_run(run_folder, root, masters, limits, {run_folder: read_report(run_folder)})
            except InputError as error:
                print(f"self-test: the {broken} probe run fails as expected: {error}")
                continue
            print(f"self-test: the {broken} probe run was grouped, it should fail")
            failures += 1
    print(f"self-test: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power by group")
    parser.add_argument("--run", action="append", help="sign-off run folder, repeated for more")
    parser.add_argument("--build", default="build")
    parser.add_argument("--limits-dir", default="signoff", help="folder of the <level>.limits.toml files")
    parser.add_argument("--lef", action="append", help="LEF file of cells and macros, repeated for more")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--rst", action="store_true", help="write reStructuredText tables")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    runs = args.run or [os.path.join(args.build, "signoff", "fec_engine_full"),
                        os.path.join(args.build, "signoff", "canberra_fec_full")]
    try:
        run(runs, args.build, args.out, args.rst, args.limits_dir, args.lef)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power groups: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
