# Engine port hold budgets by group

import argparse
import os
import sys
import tempfile
import textwrap

COLUMNS = ("corner", "kind", "group", "engine", "pin", "top_ps", "engine_ps", "credited_ps", "paths", "capture")
GROUPS = [
    ("in_ready", "output", "``in_ready``"),
    ("out_data", "output", "``out_data``, ``out_valid``"),
    ("mon", "output", "``mon_*``"),
    ("scan_out", "output", "``scan_out``"),
    ("scan_in", "input", "``scan_in``"),
    ("scan_en", "input", "``scan_en``"),
]
CORNERS = ("SS", "FF")


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")


# rows of one corner's table, checked for its corner, header, engines and end line
def read_table(path, corner, engines):
    if not os.path.isfile(path):
        raise InputError(f"missing table {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith(f"# canberra_fec func {corner},"):
        raise InputError(f"{path}: the first line names no func {corner} run")
    if tuple(lines[1].split("\t")) != COLUMNS:
        raise InputError(f"{path}: the second line is not the table's header")
    if lines[-1] != "# end":
        raise InputError(f"{path}: the table stops before its end line")
    means = {}
    ports = {}
    for number_of_line, line in enumerate(lines[2:-1], 3):
        where = f"{path} line {number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner:
            raise InputError(f"{where}: corner {row['corner']} in the {corner} table")
        if row["engine"] not in engines:
            raise InputError(f"{where}: unknown engine {row['engine']}")
        if row["kind"] == "mean":
            means[row["engine"]] = number(row["top_ps"], where)
            continue
        known = [name for name, kind, _ in GROUPS if kind == row["kind"]]
        if row["group"] not in known:
            raise InputError(f"{where}: unknown {row['kind']} group '{row['group']}'")
        if not row["pin"].startswith(row["engine"] + "/"):
            raise InputError(f"{where}: pin {row['pin']} is not on {row['engine']}")
        port = row["pin"][len(row["engine"]) + 1:]
        key = (row["engine"], port)
        if key in ports:
            raise InputError(f"{where}: a second row for {row['pin']}")
        if row["top_ps"] == "none":
            if row["kind"] != "output" or row["paths"] != "0":
                raise InputError(f"{where}: only an output without paths may have no figure")
            ports[key] = dict(row, figure=None)
            continue
        figures = {"figure": number(row["top_ps"], where), "inside": number(row["engine_ps"], where)}
        if row["kind"] == "output":
            figures["credited"] = number(row["credited_ps"], where)
        if int(number(row["paths"], where)) < 1:
            raise InputError(f"{where}: no path or load counted")
        ports[key] = dict(row, **figures)
    missing = [engine for engine in engines if engine not in means]
    if missing:
        raise InputError(f"{path}: no mean clock arrival for {', '.join(missing)}")
    for engine in engines:
        names = sorted(port for owner, port in ports if owner == engine)
        reference = sorted(port for owner, port in ports if owner == engines[0])
        if names != reference:
            raise InputError(f"{path}: {engine} lists other ports than {engines[0]}")
    for name, _, _ in GROUPS:
        if not any(row["group"] == name for row in ports.values()):
            raise InputError(f"{path}: no port of group {name}")
    return means, ports


# worst figure of each group: the latest requirement of an output, the earliest arrival of an input
def summarize(ports):
    summary = {}
    for name, kind, _ in GROUPS:
        rows = [row for row in ports.values() if row["group"] == name]
        timed = [row for row in rows if row["figure"] is not None]
        entry = {"count": len(rows), "untimed": len(rows) - len(timed), "worst": None}
        if timed:
            pick = max if kind == "output" else min
            entry["worst"] = pick(timed, key=lambda row: row["figure"])
            entry["inside"] = pick(row["inside"] for row in timed)
            if kind == "output":
                entry["credited"] = max(row["credited"] for row in timed)
        summary[name] = entry
    return summary


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def render(results, engines, source):
    parts = paragraph(f"These tables are generated by scripts/records/port_budgets.py from {source}.")
    parts += paragraph("Mean clock arrival at each engine's registers, in ps after the clock edge at ``clk``.")
    parts.append(table(["engine"] + list(CORNERS),
                       [[engine] + [f"{results[corner][0][engine]:.1f}" for corner in CORNERS] for engine in engines]))
    parts.append("")
    parts += paragraph("Outputs: the latest change that every capture at the top still holds against, in ps after "
                       "the engine's mean clock arrival. Top side is at the top's loads without the common path "
                       "credit, engine side at the engine's driver, credited at the top's loads with it.")
    parts += paragraph("Inputs: the earliest arrival of core_clk's data, in ps after the engine's mean clock "
                       "arrival. Top side is at the top's driver, engine side at the engine's loads.")
    rows = []
    for name, kind, label in GROUPS:
        for corner in CORNERS:
            entry = results[corner][2][name]
            worst = entry["worst"]
            if worst is None:
                rows.append([label, kind, corner, entry["count"], "none", "none", "none", "no capture"])
                continue
            credited = f"{entry['credited']:+.1f}" if kind == "output" else "--"
            pin = worst["pin"] + (f" ({entry['untimed']} without capture)" if entry["untimed"] else "")
            rows.append([label, kind, corner, entry["count"], f"{worst['figure']:+.1f}", f"{entry['inside']:+.1f}",
                         credited, pin])
    parts.append(table(["group", "kind", "corner", "pins", "top side", "engine side", "credited", "worst pin"], rows))
    return "\n".join(parts) + "\n"


def run(arguments):
    engines = arguments.engines.split()
    if not engines:
        raise InputError("no engine named")
    results = {}
    for corner, path in (("SS", arguments.ss), ("FF", arguments.ff)):
        means, ports = read_table(path, corner, engines)
        results[corner] = (means, ports, summarize(ports))
        print(f"port budgets: read {len(ports)} pins of {len(engines)} engines at {corner}")
    if sorted(results["SS"][1]) != sorted(results["FF"][1]):
        raise InputError("the SS and FF tables list other pins")
    text = render(results, engines, arguments.source)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"port budgets: wrote {arguments.out}")
    else:
        sys.stdout.write(text)
    return results


# a probe of two engines with every group, and its broken copies
def write_probe(root, fault=None):
    engines = ["u_engine0", "u_engine1"]
    ports = [("in_ready", "output", "in_ready"), ("out_data", "output", "out_data[0]"),
             ("out_data", "output", "out_valid"), ("mon", "output", "mon_valid"),
             ("scan_out", "output", "scan_out[0]"), ("scan_in", "input", "scan_in[0]"),
             ("scan_en", "input", "scan_en")]
    for corner in CORNERS:
        lines = [f"# canberra_fec func {corner}, probe", "\t".join(COLUMNS)]
        for engine in engines:
            lines.append(f"{corner}\tmean\t-\t{engine}\t{engine}/clk\t300.00\t-\t-\t-\t-")
        for index, engine in enumerate(engines):
            for group, kind, port in ports:
                figure = 10.0 * index + (5.0 if kind == "output" else -20.0)
                credited = f"{figure - 15.0:.2f}" if kind == "output" else "-"
                lines.append(f"{corner}\t{kind}\t{group}\t{engine}\t{engine}/{port}\t{figure:.2f}\t{figure - 2.0:.2f}"
                             f"\t{credited}\t1\t-")
        lines.append("# end")
        if corner == "FF":
            if fault == "unparsed":
                lines[4] = lines[4].replace("5.00", "5,00")
            elif fault == "truncated":
                lines.pop()
            elif fault == "engine":
                lines = [line for line in lines if "u_engine1/scan_en" not in line]
            elif fault == "group":
                lines = [line for line in lines if "\tscan_en\t" not in line]
            elif fault == "corner":
                lines[5] = lines[5].replace("FF\t", "SS\t", 1)
            elif fault == "header":
                lines[1] = lines[1].replace("top_ps", "top")
            elif fault == "mean":
                lines = [line for line in lines if "\tmean\t" not in line or "u_engine0" not in line]
        if fault == "missing" and corner == "SS":
            continue
        with open(os.path.join(root, f"{corner}.tsv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def probe_arguments(root):
    return argparse.Namespace(ss=os.path.join(root, "SS.tsv"), ff=os.path.join(root, "FF.tsv"),
                              engines="u_engine0 u_engine1", out=os.path.join(root, "budgets.rst"),
                              source="the probe")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        write_probe(root)
        results = run(probe_arguments(root))
        summary = results["SS"][2]
        if summary["out_data"]["worst"]["pin"] != "u_engine1/out_data[0]" or summary["out_data"]["count"] != 4:
            print("self-test: the good probe's out_data group is wrong")
            failures += 1
        if summary["scan_in"]["worst"]["figure"] != -20.0:
            print("self-test: the good probe's earliest scan_in is wrong")
            failures += 1
        print("self-test: the good probe gave its tables" if not failures else "self-test: the good probe failed")
    for fault in ["missing", "unparsed", "truncated", "engine", "group", "corner", "header", "mean"]:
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
    parser = argparse.ArgumentParser(description="Tabulate the engine port hold budgets by group")
    parser.add_argument("--ss", help="table of the SS session")
    parser.add_argument("--ff", help="table of the FF session")
    parser.add_argument("--engines", default="u_engine0 u_engine1 u_engine2 u_engine3")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--source", default="the layouts in the build", help="the layouts the tables came from")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not (arguments.ss and arguments.ff):
        parser.error("--ss and --ff are needed")
    try:
        run(arguments)
    except (InputError, OSError) as error:
        print(f"port budgets: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
