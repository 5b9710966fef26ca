#!/usr/bin/env python3
"""Flow and sign-off correlation

Compares the flow's slack at sign-off's worst endpoints, by two timing methods of the flow, with
sign-off's own slack, and lists the stages whose delays differ most on each level's worst path.
Sign-off's worst input-port and output-port paths of each clock are timed again by the present method,
from the same start point to the same end point. Any of them more than a set limit apart, or a clock
whose ports sign-off reports no path of, fails the run.
"""

import argparse
import os
import re
import sys


class InputError(Exception):
    pass


def signoff_slacks(tsv, side, count):
    """Return sign-off's worst endpoints of one side as (endpoint, startpoint, slack in ps)."""
    rows = []
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise InputError(f"{tsv}: unparsed slack line: {line.strip()}")
            rows.append((fields[5], fields[6], float(fields[4]) * 1000.0))
    if not rows:
        raise InputError(f"{tsv}: no {side} slack lines")
    rows.sort(key=lambda row: row[2])
    seen = set()
    worst = []
    for row in rows:
        if row[0] in seen:
            continue
        seen.add(row[0])
        worst.append(row)
        if len(worst) == count:
            break
    return worst


PORT_GROUPS = {
    "input": ("input ports", "{word}", "set_input_delay"),
    "output": ("output ports", "output {word}", "set_output_delay"),
}
UNCLOCKED = "no clock"


def is_port(name):
    """Tell a top-level port from a pin by its unescaped hierarchy divider."""
    return re.search(r"(?<!\\)/", name) is None


def signoff_port_clocks(tsv):
    """Return the clocks of each delayed port as {group: {port: {clock}}} and the ports held by case analysis."""
    clocks = {group: {} for group in PORT_GROUPS}
    commands = {PORT_GROUPS[group][2]: group for group in PORT_GROUPS}
    held = set()
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sdc" or len(fields) < 3:
                continue
            names = fields[-1].split()
            if fields[1] == "set_case_analysis":
                held.update(name[len("ports:"):] for name in names if name.startswith("ports:"))
                continue
            if fields[1] not in commands:
                continue
            position = fields.index("-clock") + 1 if "-clock" in fields else len(fields)
            if (position >= len(fields) - 1 or not fields[position].startswith("clocks:")
                    or not all(name.startswith("ports:") for name in names)):
                raise InputError(f"{tsv}: unparsed port delay line: {line.strip()}")
            clock = fields[position][len("clocks:"):]
            for name in names:
                clocks[commands[fields[1]]].setdefault(name[len("ports:"):], set()).add(clock)
    for group, ports in clocks.items():
        if not ports:
            raise InputError(f"{tsv}: no {PORT_GROUPS[group][2]} lines")
    return clocks, held


def expected_clocks(clocks, held):
    """Return the number of ports of each group and clock that sign-off must time, case analysis aside."""
    expected = {}
    for group, ports in clocks.items():
        for port, names in ports.items():
            if port in held:
                continue
            for clock in names:
                expected[(group, clock)] = expected.get((group, clock), 0) + 1
    return expected


def signoff_port_paths(tsv, side, count):
    """Return sign-off's worst port paths of each group and clock as {(group, clock): [(endpoint, startpoint, slack in ps)]}.

    A path from a port delayed against two clocks is counted under both, as sign-off keeps only its worse
    one. Input paths from ports without an input delay (the resets, held by a path delay) go under
    UNCLOCKED. Each clock with ports in a group has an entry, empty where sign-off reports none of its paths.
    """
    word = "setup" if side == "max" else "hold"
    clocks, held = signoff_port_clocks(tsv)
    expected = expected_clocks(clocks, held)
    rows = {key: [] for key in sorted(expected, key=lambda key: (list(PORT_GROUPS).index(key[0]), key[1]))}
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            try:
                if len(fields) != 7 or fields[3] not in ("0", "1"):
                    raise ValueError
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputError(f"{tsv}: unparsed slack line: {line.strip()}")
            if fields[1] != side:
                continue
            role, at_port, endpoint, startpoint = fields[2], fields[3] == "1", fields[5], fields[6]
            if role == f"output {word}":
                if not at_port:
                    raise InputError(f"{tsv}: output check at a pin: {line.strip()}")
                if endpoint not in clocks["output"]:
                    raise InputError(f"{tsv}: output check at a port without an output delay: {line.strip()}")
                for clock in clocks["output"][endpoint]:
                    rows.setdefault(("output", clock), []).append((endpoint, startpoint, slack))
            elif role == word and not at_port and is_port(startpoint):
                for clock in clocks["input"].get(startpoint, {UNCLOCKED}):
                    rows.setdefault(("input", clock), []).append((endpoint, startpoint, slack))
    for group in PORT_GROUPS:
        if not any(found for key, found in rows.items() if key[0] == group):
            raise InputError(f"{tsv}: no {side} slack lines of {PORT_GROUPS[group][0]} "
                             f"('{PORT_GROUPS[group][1].format(word=word)}')")
    worst = {}
    for key, found in rows.items():
        found.sort(key=lambda row: row[2])
        seen = set()
        worst[key] = []
        for row in found:
            if (row[0], row[1]) in seen:
                continue
            seen.add((row[0], row[1]))
            worst[key].append(row)
            if len(worst[key]) == count:
                break
    return worst, clocks, expected


def flow_port_paths(report):
    """Return the flow's port path counts by (group, clock) and {(group, clock, startpoint, endpoint): (slack, clock)}."""
    text = open(report).read()
    counts = {(group, clock): int(number)
              for group, clock, number in re.findall(r"^design\t(\S+)\t([^\t\n]+)\t(\d+)$", text, flags=re.M)}
    blocks = re.split(r"^path\t(\S+)\t([^\t\n]+)\t(\S+)\t(\S+)\n", text, flags=re.M)
    paths = {}
    for group, clock, startpoint, endpoint, body in zip(*(blocks[index::5] for index in range(1, 6))):
        label = f"{group} path of {clock} from {startpoint} to {endpoint}"
        if "No paths found" in body:
            raise InputError(f"{report}: the flow finds no {label}")
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, flags=re.M)
        if not slack or len(re.findall(r"slack \(", body)) != 1:
            raise InputError(f"{report}: no single slack for the {label}")

        # Check that the reported path runs between the same points
        for word, name in (("Startpoint", startpoint), ("Endpoint", endpoint)):
            match = re.search(rf"^{word}: (\S+)", body, flags=re.M)
            if not match or match.group(1) not in (name, name.rsplit("/", 1)[0]):
                found = match.group(1) if match else "nothing"
                raise InputError(f"{report}: the {label} reports {word.lower()} {found}")

        # Read the clock of the port from its description
        word = "Startpoint" if group == "input" else "Endpoint"
        match = re.search(rf"^{word}: \S+\s+\({group} port(?: clocked by (\S+))?\)", body, flags=re.M)
        if not match:
            raise InputError(f"{report}: the {label} does not report its {group} port")
        paths[(group, clock, startpoint, endpoint)] = (float(slack.group(1)), match.group(1) or UNCLOCKED)
    return counts, paths


def flow_paths(report):
    """Return {endpoint: (slack, [(pin, delay)])} from a correlation report."""
    text = open(report).read()
    blocks = re.split(r"^endpoint (\S+)\n", text, flags=re.M)
    if len(blocks) < 3:
        raise InputError(f"{report}: no endpoint blocks")
    paths = {}
    for endpoint, body in zip(blocks[1::2], blocks[2::2]):
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, flags=re.M)
        if not slack:
            raise InputError(f"{report}: no slack for {endpoint}")
        stages = []
        for line in body.splitlines():
            match = re.match(r"^\s*(?:[\d.]+\s+)?(?:-?[\d.]+\s+)?(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+)", line)
            if match:
                stages.append((match.group(2), float(match.group(1))))
        times = {}
        for name in ("arrival", "required"):
            match = re.search(rf"^\s*(-?[\d.]+)\s+data {name} time", body, flags=re.M)
            if not match:
                raise InputError(f"{report}: no data {name} time for {endpoint}")
            times[name] = float(match.group(1))
        paths[endpoint] = (float(slack.group(1)), stages, times)
    return paths


def stage_differences(before, after, count):
    """Return the stages whose delay differs most between two reports of one path."""
    delays = {}
    for pin, delay in before:
        delays.setdefault(pin, [None, None])[0] = delay
    for pin, delay in after:
        delays.setdefault(pin, [None, None])[1] = delay
    rows = [(pin, pair[0], pair[1], pair[1] - pair[0]) for pin, pair in delays.items()
            if pair[0] is not None and pair[1] is not None]
    rows.sort(key=lambda row: -abs(row[3]))
    return rows[:count]


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def section(args):
    worst = signoff_slacks(args.signoff, "max" if args.corner == "SS" else "min", args.count)
    before = flow_paths(args.before)
    after = flow_paths(args.after)
    rows = []
    largest = {"before": 0.0, "after": 0.0}
    for endpoint, startpoint, slack in worst:
        if endpoint not in before or endpoint not in after:
            raise InputError(f"endpoint {endpoint} missing from a flow report")
        gap_before = before[endpoint][0] - slack
        gap_after = after[endpoint][0] - slack
        largest["before"] = max(largest["before"], abs(gap_before))
        largest["after"] = max(largest["after"], abs(gap_after))
        rows.append((f"``{endpoint}``", f"{slack:.1f}", f"{before[endpoint][0]:.1f}", f"{gap_before:+.1f}",
                     f"{after[endpoint][0]:.1f}", f"{gap_after:+.1f}"))
    kind = "setup at SS" if args.corner == "SS" else "hold at FF"
    lines = [args.title, "~" * len(args.title), "",
             f"The {len(rows)} worst endpoints of {args.level}, {kind}, in ps. The largest gap to sign-off "
             f"is {largest['before']:.1f} ps before and {largest['after']:.1f} ps after.", ""]
    lines += table(rows, ("Endpoint", "Sign-off", "Before", "Gap", "After", "Gap"))
    worst_endpoint = worst[0][0]
    lines += ["", f"Stages of the worst path to ``{worst_endpoint}`` whose delays differ most, before and "
              "after, in ps:", ""]
    stage_rows = [(f"``{pin}``", f"{old:.1f}", f"{new:.1f}", f"{diff:+.1f}")
                  for pin, old, new, diff in stage_differences(before[worst_endpoint][1], after[worst_endpoint][1], 6)]
    lines += table(stage_rows, ("Pin", "Before", "After", "Change"))
    old_times, new_times = before[worst_endpoint][2], after[worst_endpoint][2]
    lines += ["", f"Its data arrive at {old_times['arrival']:.1f} ps before and {new_times['arrival']:.1f} ps after, "
              f"against a required time of {old_times['required']:.1f} and {new_times['required']:.1f} ps.", ""]
    if args.limit is not None and largest["after"] > args.limit:
        print(f"correlation: {args.level} {args.corner}: largest gap after {largest['after']:.1f} ps, over "
              f"{args.limit} ps", file=sys.stderr)
    port_lines, breaches, compared, largest = port_sections(args)
    return "\n".join(lines + port_lines), breaches, compared, largest


def port_sections(args):
    """Tabulate sign-off's worst port paths of each clock against the flow's present method, and list each failure."""
    side = "max" if args.corner == "SS" else "min"
    worst, clocks, expected = signoff_port_paths(args.signoff, side, args.port_count)
    counts, flow = flow_port_paths(args.ports)
    kind = "setup at SS" if args.corner == "SS" else "hold at FF"
    lines = []
    breaches = []
    largest = []
    compared = 0
    for (group, clock), paths in worst.items():
        name = PORT_GROUPS[group][0]
        label = f"{name} of {clock}" if clock != UNCLOCKED else f"{name} without a clock"
        title = f"{args.title}, {label}"
        lines += [title, "^" * len(title), ""]

        # Fail a clock whose ports sign-off does not report
        if not paths:
            breaches.append(f"{args.level} {args.corner} {label}: sign-off reports no {side} path of its "
                            f"{expected[(group, clock)]} ports")
            lines += [f"Sign-off reports no path of the {expected[(group, clock)]} {label} of {args.level}, "
                      f"{kind}, so nothing is compared there and the check fails.", ""]
            largest.append((group, clock, 0, None))
            continue
        if (group, clock) not in counts:
            raise InputError(f"{args.ports}: no count of the design's {label}")
        if len(paths) < min(args.port_count, counts[(group, clock)]):
            raise InputError(f"{args.signoff}: {len(paths)} paths of {label} where the flow finds "
                             f"{counts[(group, clock)]}")

        # Compare each path with the flow's
        rows = []
        over = 0
        gap = 0.0
        for endpoint, startpoint, slack in paths:
            key = (group, clock, startpoint, endpoint)
            if key not in flow:
                raise InputError(f"{args.ports}: no flow path of {label} from {startpoint} to {endpoint}")
            flow_slack, flow_clock = flow[key]
            port = startpoint if group == "input" else endpoint
            difference = flow_slack - slack
            if abs(difference) > abs(gap):
                gap = difference
            result = "pass"
            if flow_clock not in clocks[group].get(port, {UNCLOCKED}):
                over += 1
                result = "fail"
                breaches.append(f"{args.level} {args.corner} {label}: {endpoint} from {startpoint} is timed by "
                                f"{flow_clock} in the flow")
            elif abs(difference) > args.port_limit:
                over += 1
                result = "fail"
                breaches.append(f"{args.level} {args.corner} {label}: {endpoint} from {startpoint} differs by "
                                f"{difference:+.1f} ps (flow {flow_slack:.1f}, sign-off {slack:.1f}), over "
                                f"{args.port_limit:g} ps")
            rows.append((flow_clock, f"``{startpoint}``", f"``{endpoint}``", f"{slack:.1f}", f"{flow_slack:.1f}",
                         f"{difference:+.1f}", result))
        compared += len(rows)
        largest.append((group, clock, len(rows), gap))
        verdict = (f"{over} of them fail, so the check fails." if over else
                   f"All of them agree within {args.port_limit:g} ps.")
        reason = (" These ports have no input delay and are held by a path delay alone." if clock == UNCLOCKED
                  else "")
        lines += [f"The {len(rows)} worst paths of {label} of {args.level}, {kind}, in ps, timed in the flow by the "
                  f"present method from the same start point to the same end point.{reason} The largest difference "
                  f"is {gap:+.1f} ps. {verdict}", ""]
        lines += table(rows, ("Clock", "Start point", "End point", "Sign-off", "Flow", "Difference", "Result"))
        lines.append("")
    return lines, breaches, compared, largest


def write_verdict(path, args, breaches, compared, largest=()):
    with open(path, "w") as handle:
        handle.write(f"compared\t{args.level}\t{args.corner}\t{compared}\n")
        for group, clock, count, gap in largest:
            handle.write(f"largest\t{args.level}\t{args.corner}\t{group}\t{clock}\t{count}\t"
                         f"{'none' if gap is None else f'{gap:+.1f}'}\n")
        for breach in breaches:
            handle.write(f"over\t{breach}\n")


def verdicts(paths):
    """Return the failures recorded by the sections and their largest gaps, refusing a missing or empty record."""
    breaches = []
    largest = []
    for path in paths:
        lines = open(path).read().splitlines()
        if not lines or not lines[0].startswith("compared\t") or lines[0].split("\t")[-1] in ("", "0"):
            raise InputError(f"{path}: no port paths compared")
        for line in lines[1:]:
            fields = line.split("\t")
            if fields[0] == "over" and len(fields) == 2:
                breaches.append(fields[1])
            elif fields[0] == "largest" and len(fields) == 7:
                largest.append(fields[1:])
            else:
                raise InputError(f"{path}: unparsed line: {line}")
    return breaches, largest


def endpoints(args):
    worst = signoff_slacks(args.signoff, "max" if args.corner == "SS" else "min", args.count)
    with open(args.out, "w") as handle:
        for endpoint, _, _ in worst:
            handle.write(endpoint + "\n")
    print(f"correlation: {len(worst)} endpoints of {args.signoff} into {args.out}")


def ports(args):
    worst, clocks, _ = signoff_port_paths(args.signoff, "max" if args.corner == "SS" else "min", args.port_count)
    with open(args.out, "w") as handle:
        handle.write(f"count\t{args.port_count}\n")
        for (group, clock), paths in worst.items():
            if clock == UNCLOCKED:
                names = sorted({row[1] for row in paths})
            else:
                names = sorted(port for port, found in clocks[group].items() if clock in found)
            handle.write(f"ports\t{group}\t{clock}\t{' '.join(names)}\n")
        for (group, clock), paths in worst.items():
            for endpoint, startpoint, _ in paths:
                handle.write(f"path\t{group}\t{clock}\t{startpoint}\t{endpoint}\n")
    for (group, clock), paths in worst.items():
        print(f"correlation: {len(paths)} paths of {PORT_GROUPS[group][0]} of {clock} in {args.signoff}")
    print(f"correlation: {sum(len(paths) for paths in worst.values())} port paths into {args.out}")


SAMPLE_PATH = """Startpoint: a (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: b (rising edge-triggered flip-flop clocked by core_clk)

                 12.00   {arrival:.2f} ^ a/QN (SDFHx1_ASAP7_75t_R)
                 30.00  100.00 v u1/Y (BUFx4_ASAP7_75t_R)
                        {arrival:.2f}   data arrival time
                        {required:.2f}   data required time
                         {slack:.2f}   slack (MET)
"""

# Sign-off's sample: one register path, and on each clock input and output port paths
SAMPLE_DELAYS = {
    "in_valid": "sdc\tset_input_delay\t0.2\t-clock\tclocks:core_clk\t-max\t-add_delay\tports:in_valid\n",
    "out_ready": "sdc\tset_output_delay\t0.2\t-clock\tclocks:core_clk\t-max\t-add_delay\tports:out_ready\n",
    "apb_psel": "sdc\tset_input_delay\t5.0\t-clock\tclocks:apb_clk\t-max\t-add_delay\tports:apb_psel\n",
    "apb_pready": "sdc\tset_output_delay\t5.0\t-clock\tclocks:apb_clk\t-max\t-add_delay\tports:apb_pready\n",
    "apb_pslverr": "sdc\tset_output_delay\t5.0\t-clock\tclocks:apb_clk\t-max\t-add_delay\tports:apb_pslverr\n",
    "scan_en": "sdc\tset_input_delay\t0.2\t-clock\tclocks:core_clk\t-max\t-add_delay\tports:scan_en\n",
    "held": "sdc\tset_case_analysis\t0\tports:scan_en\n",
}
SAMPLE_SIGNOFF = {
    "b/D": "slack\tmax\tsetup\t0\t0.030000\tb/D\ta/CLK\n",
    "e/D": "slack\tmax\tsetup\t0\t0.050000\te/D\tin_valid\n",
    "g/D": "slack\tmax\tsetup\t0\t0.040000\tg/D\tapb_psel\n",
    "out_ready": "slack\tmax\toutput setup\t1\t0.060000\tout_ready\tf/QN\n",
    "apb_pready": "slack\tmax\toutput setup\t1\t0.020000\tapb_pready\th/QN\n",
    "apb_pslverr": "slack\tmax\toutput setup\t1\t0.025000\tapb_pslverr\tk/QN\n",
}
SAMPLE_PORTS = (
    ("input", "core_clk", "in_valid", "e/D"),
    ("input", "apb_clk", "apb_psel", "g/D"),
    ("output", "core_clk", "f/QN", "out_ready"),
    ("output", "apb_clk", "h/QN", "apb_pready"),
    ("output", "apb_clk", "k/QN", "apb_pslverr"),
)
SAMPLE_WITHIN = {"e/D": 52.0, "g/D": 40.5, "out_ready": 63.0, "apb_pready": 19.0, "apb_pslverr": 25.5}

SAMPLE_PORT_PATH = """path\t{group}\t{clock}\t{start}\t{end}
Startpoint: {start_name} ({start_kind})
Endpoint: {end_name} ({end_kind})

                 20.00   40.00 ^ {start}
                        40.00   data arrival time
                         {slack:.2f}   slack (MET)
"""


def write_sample(folder, flow, signoff=None, delays=None, design=None, clocks=None):
    """Write a sign-off table and flow reports of a register path and five port paths on two clocks."""
    signoff = SAMPLE_SIGNOFF if signoff is None else signoff
    delays = SAMPLE_DELAYS if delays is None else delays
    with open(os.path.join(folder, "sta.tsv"), "w") as handle:
        handle.write("".join(delays.values()) + "".join(signoff.values()))
    for method, gap in (("before", 10.0), ("after", 0.5)):
        text = ""
        for line in SAMPLE_SIGNOFF.values():
            endpoint, slack = line.split("\t")[5], float(line.split("\t")[4]) * 1000.0
            flow_slack = slack + gap if endpoint == "b/D" else slack
            text += f"endpoint {endpoint}\n" + SAMPLE_PATH.format(arrival=900.0, required=900.0 + flow_slack,
                                                                 slack=flow_slack)
        open(os.path.join(folder, method + ".rpt"), "w").write(text)
    design = design or {("input", "core_clk"): 1, ("input", "apb_clk"): 1, ("output", "core_clk"): 1,
                        ("output", "apb_clk"): 2}
    clocks = clocks or {}
    text = "".join(f"design\t{group}\t{clock}\t{number}\n" for (group, clock), number in design.items())
    for group, clock, start, end in SAMPLE_PORTS:
        flow_clock = clocks.get(start if group == "input" else end, clock)
        register = f"rising edge-triggered flip-flop clocked by {flow_clock}"
        port = f"{group} port clocked by {flow_clock}"
        text += SAMPLE_PORT_PATH.format(group=group, clock=clock, start=start, end=end,
                                        start_name=start.split("/")[0], end_name=end.split("/")[0],
                                        start_kind=port if group == "input" else register,
                                        end_kind=register if group == "input" else port,
                                        slack=flow[end])
    open(os.path.join(folder, "ports.rpt"), "w").write(text)


def judge(args, verdict):
    """Tabulate the sample, record its verdict and return the failures read back from it."""
    text, breaches, compared, largest = section(args)
    write_verdict(verdict, args, breaches, compared, largest)
    return text, verdicts([verdict])[0]


def self_test(folder):
    """Tabulate a small sample, fail on a port path over the limit or a clock without paths, refuse broken copies."""
    os.makedirs(folder, exist_ok=True)
    tsv = os.path.join(folder, "sta.tsv")

    # Take two paths of each clock, as many as the apb_clk outputs worse than core_clk's
    args = argparse.Namespace(signoff=tsv, corner="SS", count=20, before=os.path.join(folder, "before.rpt"),
                              after=os.path.join(folder, "after.rpt"), ports=os.path.join(folder, "ports.rpt"),
                              level="sample", title="sample", limit=None, port_count=2, port_limit=5.0)

    outputs = sorted((float(line.split("\t")[4]), key) for key, line in SAMPLE_SIGNOFF.items() if "output" in line)
    if any(not key.startswith("apb_") for _, key in outputs[:args.port_count]):
        raise InputError("self-test: the sample's worst output paths of both clocks are not all of apb_clk")

    # Tabulate the sample with every port path within the limit
    write_sample(folder, SAMPLE_WITHIN)
    text, breaches, compared, _ = section(args)
    if "+10.0" not in text or "+0.5" not in text:
        raise InputError("self-test: the sample's gaps of +10.0 and +0.5 ps are not in the table")
    if breaches or compared != 5:
        raise InputError(f"self-test: the port paths within the limit give {breaches or 'no breach'}, "
                         f"{compared} compared")
    for title in ("input ports of core_clk", "input ports of apb_clk", "output ports of core_clk",
                  "output ports of apb_clk"):
        if f"sample, {title}" not in text:
            raise InputError(f"self-test: no table of {title}")
    _, found = judge(args, os.path.join(folder, "within.verdict"))
    if found:
        raise InputError("self-test: the verdict of the port paths within the limit is a failure")
    print("correlation self-test: sample tabulated with gaps +10.0 and +0.5 ps, five port paths on two clocks pass")

    # Fail a core_clk output path 12 ps apart behind two worse apb_clk output paths within the limit
    write_sample(folder, dict(SAMPLE_WITHIN, out_ready=72.0))
    _, found = judge(args, os.path.join(folder, "over.verdict"))
    if len(found) != 1 or "output ports of core_clk: out_ready from f/QN differs by +12.0 ps" not in found[0]:
        raise InputError(f"self-test: the core_clk output path 12 ps apart gives {found or 'no failure'}")
    print(f"correlation self-test: the core_clk output path 12 ps apart fails as expected ({found[0]})")

    # Fail a clock whose output paths sign-off leaves out
    without_apb = {key: line for key, line in SAMPLE_SIGNOFF.items() if not key.startswith("apb_p")}
    write_sample(folder, SAMPLE_WITHIN, signoff=without_apb)
    _, found = judge(args, os.path.join(folder, "missing.verdict"))
    if len(found) != 1 or "output ports of apb_clk: sign-off reports no max path of its 2 ports" not in found[0]:
        raise InputError(f"self-test: the apb_clk outputs without paths give {found or 'no failure'}")
    print(f"correlation self-test: the apb_clk outputs without paths fail as expected ({found[0]})")

    # Refuse or fail each broken copy
    without_outputs = {key: line for key, line in SAMPLE_SIGNOFF.items() if "output" not in line}
    without_clock = dict(SAMPLE_DELAYS, out_ready=SAMPLE_DELAYS["out_ready"].replace("\t-clock\tclocks:core_clk", ""))
    without_delay = {key: line for key, line in SAMPLE_DELAYS.items() if key != "apb_pslverr"}
    broken = {
        "a report without slack": ("after.rpt", lambda text: text.replace("slack (MET)", ""), {}),
        "a report without its endpoint": ("after.rpt", lambda text: text.replace("endpoint b/D", "endpoint c/D"), {}),
        "an unparsed sign-off line": ("sta.tsv", lambda text: text + "slack\tmax\tsetup\t0.031\n", {}),
        "a sign-off table without output port lines": (None, None, {"signoff": without_outputs}),
        "a port delay without a clock": (None, None, {"delays": without_clock}),
        "an output check at a port without an output delay": (None, None, {"delays": without_delay}),
        "fewer sign-off port paths than the flow finds": (None, None, {"design": {("input", "core_clk"): 1,
            ("input", "apb_clk"): 1, ("output", "core_clk"): 3, ("output", "apb_clk"): 2}}),
        "a flow report without the count of a clock": (None, None, {"design": {("input", "core_clk"): 1,
            ("input", "apb_clk"): 1, ("output", "apb_clk"): 2}}),
        "a port path the flow does not find": ("ports.rpt", lambda text: text.split("path\toutput\tapb_clk")[0], {}),
        "a flow path from another start point": ("ports.rpt", lambda text: text.replace("Startpoint: f ", "Startpoint: g "), {}),
        "a flow path timed by another clock": (None, None, {"clocks": {"out_ready": "apb_clk"}}),
        "a flow report without paths": ("ports.rpt", lambda text: text.replace("Startpoint: in_valid", "No paths found.\nStartpoint: in_valid"), {}),
        "a verdict without a comparison": ("sample.verdict", lambda text: "", {}),
    }
    verdict = os.path.join(folder, "sample.verdict")
    failures = 0
    for label, (target, change, sample) in broken.items():
        write_sample(folder, SAMPLE_WITHIN, **sample)
        write_verdict(verdict, args, [], 5)
        try:
            if target:
                path = os.path.join(folder, target)
                text = open(path).read()
                open(path, "w").write(change(text))
            _, breaches, compared, largest = section(args)
            if target != "sample.verdict":
                write_verdict(verdict, args, breaches, compared, largest)
            found = verdicts([verdict])[0]
        except InputError as error:
            print(f"correlation self-test: {label} refused as expected ({error})")
            continue
        if found:
            print(f"correlation self-test: {label} fails as expected ({found[0]})")
            continue
        print(f"correlation self-test: {label} was neither refused nor failed")
        failures += 1
    if failures:
        raise InputError(f"self-test: {failures} broken inputs passed")
    print("correlation self-test: every case ran as expected")


def main():
    if sys.argv[1:2] == ["--self-test"]:
        try:
            self_test(sys.argv[2] if len(sys.argv) > 2 else "build/records/correlation_selftest")
        except InputError as error:
            print(f"correlation: {error}", file=sys.stderr)
            sys.exit(1)
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", choices=("endpoints", "ports", "section", "verdict"), required=True)
    parser.add_argument("--signoff", help="sign-off's sta.tsv of the corner")
    parser.add_argument("--corner", choices=("SS", "FF"))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--port-count", type=int, default=10, help="worst paths of each port group")
    parser.add_argument("--port-limit", type=float, default=5.0, help="largest difference of a port path in ps")
    parser.add_argument("--before", help="flow report by the earlier method")
    parser.add_argument("--after", help="flow report by the present method")
    parser.add_argument("--ports", help="flow report of the port paths by the present method")
    parser.add_argument("--verdict", help="record of the port paths over the limit")
    parser.add_argument("--level", default="")
    parser.add_argument("--title", default="")
    parser.add_argument("--limit", type=float)
    parser.add_argument("--out")
    parser.add_argument("records", nargs="*", help="verdicts of the sections")
    args = parser.parse_args()
    needed = {"endpoints": ("signoff", "corner", "out"), "ports": ("signoff", "corner", "out"),
              "section": ("signoff", "corner", "before", "after", "ports", "verdict", "out"), "verdict": ()}
    missing = [name for name in needed[args.mode] if getattr(args, name) is None]
    if missing:
        parser.error(f"--mode {args.mode} needs " + ", ".join(f"--{name}" for name in missing))
    try:
        if args.mode == "endpoints":
            endpoints(args)
        elif args.mode == "ports":
            ports(args)
        elif args.mode == "section":
            text, breaches, compared, largest = section(args)
            with open(args.out, "w") as handle:
                handle.write(text + "\n")
            write_verdict(args.verdict, args, breaches, compared, largest)
            for group, clock, count, gap in largest:
                print(f"correlation: {args.level} {args.corner} {PORT_GROUPS[group][0]} of {clock}: {count} compared, "
                      f"largest difference {'none' if gap is None else f'{gap:+.1f} ps'}")
            print(f"correlation: wrote {args.out}, {compared} port paths compared, {len(breaches)} failures")
        else:
            if not args.records:
                raise InputError("no verdicts to read")
            breaches, largest = verdicts(args.records)
            print("correlation: largest difference of the port paths, flow less sign-off, in ps")
            for level, corner, group, clock, count, gap in largest:
                print(f"correlation:   {level:14} {corner}  {group:6}  {clock:9}  {count:>2} paths  {gap}")
            for breach in breaches:
                print(f"correlation: FAIL {breach}", file=sys.stderr)
            if breaches:
                sys.exit(1)
            names = ", ".join(os.path.basename(record) for record in args.records)
            print(f"correlation: PASS, every clock's port paths within the limit in {names}")
    except (InputError, OSError) as error:
        print(f"correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
