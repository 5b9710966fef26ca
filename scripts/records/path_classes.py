# Failing setup paths by class

import argparse
import os
import re
import sys
import tempfile

# A rule pairs a start pattern with an end pattern, each "scope:regex" or None for any pin.
# The scope is "engine" for a pin inside an engine, named as in the engine's own netlist, and
# "top" for a pin of the top's own logic. The first class with a matching rule takes the path.
CLASSES = [
    ("scan", "Scan chain inputs", [
        ("top:^scan_in\\[", None), ("engine:^scan_in\\[", None)]),
    ("port_loader", "Engine ``in_valid``/``in_data`` into the loader", [
        ("engine:^in_(valid|data)(\\[\\d+\\])?$", "engine:^u_loader\\.")]),
    ("sram", "SRAM outputs into the rotator", [
        ("engine:\\.u_macro/", None)]),
    ("app_write", "APP write data", [
        (None, "engine:^u_app\\.write_data\\[")]),
    ("sign_collect", "Sign memory collect registers", [
        (None, "engine:^u_sign_memory\\.g_collect\\[")]),
    ("regs_apb", "Register block and APB", [
        ("top:^u_(regs|apb)\\.", None), (None, "top:^u_(regs|apb)\\.")]),
    ("monitor_loop", "Monitor loop through the top", [
        ("engine:^(mon|norm)_", None), (None, "engine:^(mon|norm)_"),
        ("top:^u_monitor\\.", None), (None, "top:^u_monitor\\.")]),
    ("engine_monitor", "Engine monitor counters", [
        ("engine:^u_monitor\\.", None), (None, "engine:^u_monitor\\.")]),
    ("compare_select", "Compare-select loop (minima, lanes)", [
        ("engine:^(u_minima_memory\\.|g_lane\\[)", None), (None, "engine:^(u_minima_memory\\.|g_lane\\[)")]),
    ("distribution", "Distribution between stager, engines and reorder", [
        ("top:^u_(stager|reorder)\\.", None), (None, "top:^u_(stager|reorder)\\."),
        ("top:.", "engine:."), ("engine:.", "top:.")]),
    ("reset", "Reset synchronizers", [
        ("top:^(u_core_reset\\.|u_apb_reset\\.|rst_n$|presetn$)", None)]),
]
OTHER = ("other", "Other")
SESSIONS = [
    ("engine", "fec_engine", "Engine alone"),
    ("views", "canberra_fec", "Top alone, engines as timing views"),
    ("flat", "canberra_fec", "Top flat, engine netlists under the top"),
]
HEADER_KEYS = ("session", "top", "period_ps", "worst_slack_ps", "failing_endpoints",
               "total_negative_slack_ps", "searched_endpoints")
ENGINE_PIN = re.compile(r"^u_engine\d+/(.+)$")
STAGE = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$")


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")


# scope and local name of a pin, as the rules see it
def scoped(pin, top):
    if top == "fec_engine":
        return "engine", pin
    inside = ENGINE_PIN.match(pin)
    if inside:
        return "engine", inside.group(1)
    return "top", pin


def pattern_matches(pattern, pin, top):
    if pattern is None:
        return True
    scope, regex = pattern.split(":", 1)
    pin_scope, local = scoped(pin, top)
    return scope == pin_scope and re.search(regex, local) is not None


def classify(start, end, top):
    for key, _, rules in CLASSES:
        for start_pattern, end_pattern in rules:
            if pattern_matches(start_pattern, start, top) and pattern_matches(end_pattern, end, top):
                return key
    return OTHER[0]


# figures of one path's data path, from the start pin to the data arrival
def path_figures(lines, start, where):
    first = next((index for index, line in enumerate(lines) if (match := STAGE.match(line)) and match.group(6) == start), None)
    arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if first is None or arrival is None or arrival < first:
        raise InputError(f"{where}: no data path from {start}")
    stages = []
    for line in lines[first:arrival]:
        match = STAGE.match(line)
        if not match:
            if line.strip().endswith(("(in)", "(out)")) or not line.strip():
                continue
            raise InputError(f"{where}: unparsed line '{line.strip()}'")
        fanout, _, _, delay, _, pin, master = match.groups()
        stages.append((fanout is not None, number(delay, where), pin, master, int(fanout) if fanout else 0))
    cells = [stage for stage in stages[1:] if stage[0]]
    largest = max(cells, key=lambda stage: stage[1]) if cells else None
    return {
        "launch_ps": stages[0][1],
        "cells": len(cells),
        "buffers": sum(1 for stage in cells if re.match(r"(BUF|HB)", stage[3])),
        "wire_ps": sum(stage[1] for stage in stages[1:] if not stage[0]),
        "largest": f"{largest[2]} ({largest[3]}) {largest[1]:.1f}" if largest else "",
        "fanout": max((stage[4] for stage in stages), default=0),
        "end_pin": stages[-1][2],
    }


# header, endpoint rows and path texts of one session's report
def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "# end":
        raise InputError(f"{path}: the report stops before its end line")
    header = {}
    index = 0
    while index < len(lines) and lines[index].startswith("# ") and not lines[index].startswith("# table"):
        key, _, value = lines[index][2:].partition(" ")
        header[key] = value
        index += 1
    for key in HEADER_KEYS:
        if key not in header:
            raise InputError(f"{path}: no {key} in the header")
    if index >= len(lines) or lines[index] != "# table slack_ps start_pin end_pin":
        raise InputError(f"{path}: no endpoint table")
    index += 1
    rows = []
    while index < len(lines) and not lines[index].startswith("# paths "):
        fields = lines[index].split("\t")
        if len(fields) != 3:
            raise InputError(f"{path} line {index + 1}: unparsed line '{lines[index]}'")
        rows.append((number(fields[0], f"{path} line {index + 1}"), fields[1], fields[2]))
        index += 1
    if index >= len(lines):
        raise InputError(f"{path}: no path section")
    if len(rows) != int(header["searched_endpoints"]):
        raise InputError(f"{path}: {len(rows)} endpoint rows, the header counts {header['searched_endpoints']}")
    expected_paths = int(lines[index].split()[2])
    texts = []
    for line in lines[index + 1:-1]:
        if line.startswith("Startpoint:"):
            texts.append([line])
        elif texts:
            texts[-1].append(line)
        elif line.strip():
            raise InputError(f"{path}: unparsed line '{line}' before the first path")
    if len(texts) != expected_paths:
        raise InputError(f"{path}: {len(texts)} paths, the section counts {expected_paths}")
    paths = []
    for text in texts:
        slack = next((line for line in text if re.search(r"slack \((VIOLATED|MET)\)", line)), None)
        if slack is None:
            raise InputError(f"{path}: a path without a slack line")
        paths.append((number(slack.split()[0], path), text))
    return header, rows, paths


# classes of one session: failing endpoints, worst slack, example and figures of the worst path
def summarize(header, rows, paths, where):
    top = header["top"]
    worst_per_end = {}
    for slack, start, end in rows:
        if end not in worst_per_end or slack < worst_per_end[end][0]:
            worst_per_end[end] = (slack, start)
    classes = {}
    for end, (slack, start) in worst_per_end.items():
        key = classify(start, end, top)
        entry = classes.setdefault(key, {"failing": 0, "worst": None, "start": "", "end": ""})
        if slack < 0:
            entry["failing"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry.update(worst=slack, start=start, end=end)
    failing = sum(entry["failing"] for entry in classes.values())
    if failing != int(header["failing_endpoints"]):
        raise InputError(f"{where}: the classes hold {failing} failing endpoints, the timer counts {header['failing_endpoints']}")
    for entry in classes.values():
        entry["figures"] = None
        entry["text"] = None
        for slack, text in paths:
            figures = path_figures(text, entry["start"], where) if any(entry["start"] in line for line in text) else None
            if figures and figures["end_pin"] == entry["end"] and abs(slack - entry["worst"]) < 0.01:
                entry["figures"] = figures
                entry["text"] = text
                break
    return classes


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack_text(value):
    return "" if value is None else f"{value:.1f}"


# document of every session, and the full text of each class's worst path
def write_outputs(sessions, source, out, details):
    titles = [(key, title) for key, title, _ in CLASSES] + [OTHER]
    lines = ["Failing setup paths by class", "=" * 28, ""]
    period = sessions[0][0]["period_ps"].rstrip("0").rstrip(".")
    lines += [f"The paths below were timed at SS in the functional mode with core_clk at {period} ps, from {source}.",
              "Each endpoint counts once, with its worst path, in the class that its start and end pins select.",
              "The worst slack of a class is taken over the endpoints that the search kept, so a class",
              "without a failing endpoint may show a positive slack or none. The data path figures of each",
              "class's worst path are given where that path is among the failing or the 20 worst ones, and",
              f"the paths themselves are in {os.path.basename(details)}. The launch is the clock-to-output",
              "delay of a register or macro, or a port's own delay after its input delay.", ""]
    detail_lines = []
    for (key, top, title), (header, classes) in zip(SESSIONS, sessions):
        lines += [title, "-" * len(title), ""]
        lines += table([("Worst slack (ps)", "Failing endpoints", "Total negative slack (ps)", "Searched endpoints"),
                        (f"{float(header['worst_slack_ps']):.1f}", header["failing_endpoints"],
                         f"{float(header['total_negative_slack_ps']):.1f}", header["searched_endpoints"])]) + [""]
        rows = [("Class", "Failing", "Worst (ps)", "Example start", "Example end")]
        figure_rows = [("Class", "Launch (ps)", "Cells", "Buffers", "Wire (ps)", "Largest fanout", "Largest stage (ps)")]
        for class_key, class_title in titles:
            entry = classes.get(class_key)
            if entry is None:
                rows.append((class_title, 0, "", "", ""))
                continue
            rows.append((class_title, entry["failing"], slack_text(entry["worst"]), entry["start"], entry["end"]))
            figures = entry["figures"]
            if figures and entry["failing"]:
                figure_rows.append((class_title, f"{figures['launch_ps']:.1f}", figures["cells"], figures["buffers"],
                                    f"{figures['wire_ps']:.1f}", figures["fanout"], figures["largest"]))
                detail_lines += [f"# {key}: {class_title}, slack {entry['worst']:.2f} ps", *entry["text"], ""]
        lines += table(rows) + [""]
        if len(figure_rows) > 1:
            lines += ["The worst failing path of each class has these data path figures.", ""]
            lines += table(figure_rows) + [""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    with open(details, "w") as handle:
        handle.write("\n".join(detail_lines))


def run(reports, source, out):
    sessions = []
    for (key, top, _), path in zip(SESSIONS, reports):
        header, rows, paths = read_report(path)
        if header["session"] != key or header["top"] != top:
            raise InputError(f"{path}: session {header['session']} of {header['top']}, expected {key} of {top}")
        classes = summarize(header, rows, paths, path)
        sessions.append((header, classes))
        print(f"path classes: {key}: {header['failing_endpoints']} failing endpoints, worst {float(header['worst_slack_ps']):.1f} ps")
        for class_key, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
            if entry["failing"]:
                print(f"path classes:   {class_key}: {entry['failing']} failing, worst {entry['worst']:.1f} ps")
    details = os.path.splitext(out)[0] + "_worst.txt"
    write_outputs(sessions, source, out, details)
    print(f"path classes: wrote {out} and {details}")


# Fabricate a session report with one path of a known class and one that no class takes
PROBE_PATH = """Startpoint: {start_instance} (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: {end_instance} (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout     Cap    Slew   Delay    Time   Description
-----------------------------------------------------------------------------
                          0.00    0.00   clock core_clk (rise edge)
     1    2.71   20.20    6.54    6.54 ^ clk (in)
                 20.20    0.00    6.54 ^ {start_instance}/CLK (DFFHQNx1_ASAP7_75t_R)
     2    1.10   18.00   60.00   66.54 v {start_instance}/QN (DFFHQNx1_ASAP7_75t_R)
                 18.10    2.00   68.54 v probe_buffer/A (BUFx2_ASAP7_75t_R)
     1    0.90   15.00  {delay}  {arrival} v probe_buffer/Y (BUFx2_ASAP7_75t_R)
                 15.20    1.00  {arrival} v {end_instance}/D (DFFHQNx1_ASAP7_75t_R)
                               {arrival}   data arrival time

                        909.00  909.00   clock core_clk (rise edge)
                               900.00   data required time
-----------------------------------------------------------------------------
                               900.00   data required time
                              -{arrival}   data arrival time
-----------------------------------------------------------------------------
                                {slack}   slack (VIOLATED)
"""


def probe_report(directory, name, paths, drop=None):
    rows = []
    texts = []
    for start, end, slack in paths:
        arrival = 900.0 - slack
        start_instance, end_instance = start.rsplit("/", 1)[0], end.rsplit("/", 1)[0]
        texts.append(PROBE_PATH.format(start_instance=start_instance, end_instance=end_instance,
                                       delay=f"{arrival - 68.54 - 1.0:.2f}", arrival=f"{arrival:.2f}", slack=f"{slack:.2f}"))
        rows.append(f"{slack:.2f}\t{start}\t{end}")
    negative = [slack for _, _, slack in paths if slack < 0]
    lines = ["# session flat", "# top canberra_fec", "# period_ps 909.000000", f"# worst_slack_ps {min(negative):.2f}",
             f"# failing_endpoints {len(negative)}", f"# total_negative_slack_ps {sum(negative):.2f}",
             f"# searched_endpoints {len(rows)}", "# table slack_ps start_pin end_pin", *rows,
             f"# paths {len(texts)}", *"".join(texts).splitlines(), "# end"]
    if drop is not None:
        lines = [line for line in lines if not line.startswith(drop)]
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def self_test():
    known = ("u_engine2/u_loader.sign_pending$_SDFFE_PP0P_/QN", "u_engine2/u_app.write_data[25]$_DFF_P_/D", -12.4)
    unknown = ("u_probe.source_flop$_DFF_P_/QN", "u_probe.sink_flop$_DFF_P_/D", -3.2)
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        # classify the good probe
        header, rows, paths = read_report(probe_report(directory, "good.rpt", [known, unknown]))
        classes = summarize(header, rows, paths, "probe")
        expected = {"app_write": known, "other": unknown}
        for key, (start, end, slack) in expected.items():
            entry = classes.get(key)
            found = entry is not None and entry["failing"] == 1 and entry["end"] == end and abs(entry["worst"] - slack) < 0.01
            found = found and entry["figures"] is not None and entry["figures"]["cells"] == 1
            print(f"self-test: {end} in class {key}: {'as expected' if found else 'NOT FOUND'}")
            failures += not found
        if set(classes) != set(expected):
            print(f"self-test: classes {sorted(classes)}, expected {sorted(expected)}")
            failures += 1

        # refuse the broken copies
        broken = {
            "without its end line": ("no_end.rpt", "# end"),
            "without its endpoint table": ("no_table.rpt", "# table"),
            "without its slack lines": ("no_slack.rpt", "                                "),
        }
        for case, (name, drop) in broken.items():
            try:
                read_report(probe_report(directory, name, [known, unknown], drop=drop))
                print(f"self-test: report {case}: accepted, expected a refusal")
                failures += 1
            except InputError as error:
                print(f"self-test: report {case}: refused as expected ({error})")
        header, rows, paths = read_report(probe_report(directory, "short.rpt", [known, unknown]))
        header["failing_endpoints"] = "3"
        try:
            summarize(header, rows, paths, "probe with a wrong count")
            print("self-test: failing count unlike the timer's: accepted, expected a refusal")
            failures += 1
        except InputError as error:
            print(f"self-test: failing count unlike the timer's: refused as expected ({error})")
    if failures:
        print(f"self-test: {failures} failures")
        return 1
    print("self-test: every case ran as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Classify failing setup paths")
    parser.add_argument("--engine", help="report of the engine alone")
    parser.add_argument("--views", help="report of the top with engine views")
    parser.add_argument("--flat", help="report of the flat top")
    parser.add_argument("--source", default="the sign-off runs of the build")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not (arguments.engine and arguments.views and arguments.flat and arguments.out):
        parser.error("--engine, --views, --flat and --out are needed")
    try:
        run([arguments.engine, arguments.views, arguments.flat], arguments.source, arguments.out)
    except InputError as error:
        print(f"path classes: CANNOT RUN: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
