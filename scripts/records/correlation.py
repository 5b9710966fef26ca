#!/usr/bin/env python3
"""Flow and sign-off correlation

Compares the flow's slack at sign-off's worst endpoints, by two timing methods of the flow, with
sign-off's own slack, and lists the stages whose delays differ most on each level's worst path.
Sign-off's worst input-port and output-port paths are timed again by the present method, from the
same start point to the same end point, and any of them more than a set limit apart fails the run.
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
    "input": ("input ports", "{word}"),
    "output": ("output ports", "output {word}"),
}


def is_port(name):
    """Tell a top-level port from a pin by its unescaped hierarchy divider."""
    return re.search(r"(?<!\\)/", name) is None


def signoff_port_paths(tsv, side, count):
    """Return sign-off's worst port paths of one side as {group: [(endpoint, startpoint, slack in ps)]}."""
    word = "setup" if side == "max" else "hold"
    rows = {group: [] for group in PORT_GROUPS}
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
                rows["output"].append((endpoint, startpoint, slack))
            elif role == word and not at_port and is_port(startpoint):
                rows["input"].append((endpoint, startpoint, slack))
    worst = {}
    for group, found in rows.items():
        if not found:
            raise InputError(f"{tsv}: no {side} slack lines of {PORT_GROUPS[group][0]} "
                             f"('{PORT_GROUPS[group][1].format(word=word)}')")
        found.sort(key=lambda row: row[2])
        seen = set()
        worst[group] = []
        for row in found:
            if (row[0], row[1]) in seen:
                continue
            seen.add((row[0], row[1]))
            worst[group].append(row)
            if len(worst[group]) == count:
                break
    return worst


def flow_port_paths(report):
    """Return the flow's port path counts and {(group, startpoint, endpoint): slack} from a ports report."""
    text = open(report).read()
    counts = {group: int(number) for group, number in re.findall(r"^design (\S+) (\d+)$", text, flags=re.M)}
    for group in PORT_GROUPS:
        if group not in counts:
            raise InputError(f"{report}: no count of the design's {PORT_GROUPS[group][0]}")
    blocks = re.split(r"^path\t(\S+)\t(\S+)\t(\S+)\n", text, flags=re.M)
    paths = {}
    for group, startpoint, endpoint, body in zip(blocks[1::4], blocks[2::4], blocks[3::4], blocks[4::4]):
        label = f"{group} path {startpoint} to {endpoint}"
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
        paths[(group, startpoint, endpoint)] = float(slack.group(1))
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
    port_lines, breaches, compared = port_sections(args)
    return "\n".join(lines + port_lines), breaches, compared


def port_sections(args):
    """Tabulate sign-off's worst port paths against the flow's present method, and list each over the limit."""
    side = "max" if args.corner == "SS" else "min"
    worst = signoff_port_paths(args.signoff, side, args.port_count)
    counts, flow = flow_port_paths(args.ports)
    kind = "setup at SS" if args.corner == "SS" else "hold at FF"
    lines = []
    breaches = []
    compared = 0
    for group, paths in worst.items():
        name = PORT_GROUPS[group][0]
        if len(paths) < min(args.port_count, counts[group]):
            raise InputError(f"{args.signoff}: {len(paths)} paths of {name} where the flow finds {counts[group]}")
        rows = []
        over = 0
        for endpoint, startpoint, slack in paths:
            key = (group, startpoint, endpoint)
            if key not in flow:
                raise InputError(f"{args.ports}: no flow path of {name} from {startpoint} to {endpoint}")
            difference = flow[key] - slack
            result = "pass"
            if abs(difference) > args.port_limit:
                over += 1
                result = "fail"
                breaches.append(f"{args.level} {args.corner} {name}: {endpoint} from {startpoint} differs by "
                                f"{difference:+.1f} ps (flow {flow[key]:.1f}, sign-off {slack:.1f}), over "
                                f"{args.port_limit:g} ps")
            rows.append((f"``{startpoint}``", f"``{endpoint}``", f"{slack:.1f}", f"{flow[key]:.1f}",
                         f"{difference:+.1f}", result))
        compared += len(rows)
        title = f"{args.title}, {name}"
        verdict = (f"{over} of them differ by more than {args.port_limit:g} ps, so the check fails." if over else
                   f"All of them agree within {args.port_limit:g} ps.")
        lines += [title, "^" * len(title), "",
                  f"The {len(rows)} worst paths of {name} of {args.level}, {kind}, in ps, timed in the flow by the "
                  f"present method from the same start point to the same end point. {verdict}", ""]
        lines += table(rows, ("Start point", "End point", "Sign-off", "Flow", "Difference", "Result"))
        lines.append("")
    return lines, breaches, compared


def write_verdict(path, args, breaches, compared):
    with open(path, "w") as handle:
        handle.write(f"compared\t{args.level}\t{args.corner}\t{compared}\n")
        for breach in breaches:
            handle.write(f"over\t{breach}\n")


def verdicts(paths):
    """Return the breaches of the port limit recorded by the sections, refusing a missing or empty record."""
    breaches = []
    for path in paths:
        lines = open(path).read().splitlines()
        if not lines or not lines[0].startswith("compared\t") or lines[0].split("\t")[-1] in ("", "0"):
            raise InputError(f"{path}: no port paths compared")
        for line in lines[1:]:
            if not line.startswith("over\t"):
                raise InputError(f"{path}: unparsed line: {line}")
            breaches.append(line.split("\t", 1)[1])
    return breaches


def endpoints(args):
    worst = signoff_slacks(args.signoff, "max" if args.corner == "SS" else "min", args.count)
    with open(args.out, "w") as handle:
        for endpoint, _, _ in worst:
            handle.write(endpoint + "\n")
    print(f"correlation: {len(worst)} endpoints of {args.signoff} into {args.out}")


def ports(args):
    worst = signoff_port_paths(args.signoff, "max" if args.corner == "SS" else "min", args.port_count)
    with open(args.out, "w") as handle:
        handle.write(f"count\t{args.port_count}\n")
        for group, paths in worst.items():
            for endpoint, startpoint, _ in paths:
                handle.write(f"{group}\t{startpoint}\t{endpoint}\n")
    print(f"correlation: {sum(len(paths) for paths in worst.values())} port paths of {args.signoff} into {args.out}")


SAMPLE_PATH = """Startpoint: a (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: b (rising edge-triggered flip-flop clocked by core_clk)

                 12.00   {arrival:.2f} ^ a/QN (SDFHx1_ASAP7_75t_R)
                 30.00  100.00 v u1/Y (BUFx4_ASAP7_75t_R)
                        {arrival:.2f}   data arrival time
                        {required:.2f}   data required time
                         {slack:.2f}   slack (MET)
"""

SAMPLE_SIGNOFF = {
    "b/D": "slack\tmax\tsetup\t0\t0.030000\tb/D\ta/CLK\n",
    "e/D": "slack\tmax\tsetup\t0\t0.050000\te/D\tin_valid\n",
    "out_ready": "slack\tmax\toutput setup\t1\t0.060000\tout_ready\tf/QN\n",
}

SAMPLE_PORT_PATH = """path\t{group}\t{start}\t{end}
Startpoint: {start_name} ({start_kind} clocked by core_clk)
Endpoint: {end_name} ({end_kind} clocked by core_clk)

                 20.00   40.00 ^ {start}
                        40.00   data arrival time
                         {slack:.2f}   slack (MET)
"""


def write_sample(folder, flow, signoff=SAMPLE_SIGNOFF, design=None):
    """Write a sign-off table and flow reports of three endpoints, two of them on port paths."""
    with open(os.path.join(folder, "sta.tsv"), "w") as handle:
        handle.write("".join(signoff.values()))
    for method, gap in (("before", 10.0), ("after", 0.5)):
        text = ""
        for endpoint, slack in (("b/D", 30.0), ("e/D", 50.0), ("out_ready", 60.0)):
            flow_slack = slack + gap if endpoint == "b/D" else slack
            text += f"endpoint {endpoint}\n" + SAMPLE_PATH.format(arrival=900.0, required=900.0 + flow_slack,
                                                                 slack=flow_slack)
        open(os.path.join(folder, method + ".rpt"), "w").write(text)
    design = design or {"input": 1, "output": 1}
    text = "".join(f"design {group} {number}\n" for group, number in design.items())
    text += SAMPLE_PORT_PATH.format(group="input", start="in_valid", end="e/D", start_name="in_valid",
                                    start_kind="input port", end_name="e", end_kind="rising edge-triggered flip-flop",
                                    slack=flow["input"])
    text += SAMPLE_PORT_PATH.format(group="output", start="f/QN", end="out_ready", start_name="f",
                                    start_kind="rising edge-triggered flip-flop", end_name="out_ready",
                                    end_kind="output port", slack=flow["output"])
    open(os.path.join(folder, "ports.rpt"), "w").write(text)


def self_test(folder):
    """Tabulate a small sample, fail on a port path over the limit, and refuse each broken copy of it."""
    os.makedirs(folder, exist_ok=True)
    tsv = os.path.join(folder, "sta.tsv")
    args = argparse.Namespace(signoff=tsv, corner="SS", count=20, before=os.path.join(folder, "before.rpt"),
                              after=os.path.join(folder, "after.rpt"), ports=os.path.join(folder, "ports.rpt"),
                              level="sample", title="sample", limit=None, port_count=10, port_limit=5.0)
    verdict = os.path.join(folder, "sample.verdict")
    within = {"input": 52.0, "output": 63.0}

    # Tabulate the sample with both port paths within the limit
    write_sample(folder, within)
    text, breaches, compared = section(args)
    if "+10.0" not in text or "+0.5" not in text:
        raise InputError("self-test: the sample's gaps of +10.0 and +0.5 ps are not in the table")
    if "+2.0" not in text or "+3.0" not in text or breaches or compared != 2:
        raise InputError(f"self-test: the port paths within the limit give {breaches or 'no breach'}, "
                         f"{compared} compared")
    write_verdict(os.path.join(folder, "within.verdict"), args, breaches, compared)
    if verdicts([os.path.join(folder, "within.verdict")]):
        raise InputError("self-test: the verdict of the port paths within the limit is a failure")
    print("correlation self-test: sample tabulated with gaps +10.0 and +0.5 ps, port paths +2.0 and +3.0 ps pass")

    # Fail an output port path 12 ps apart
    write_sample(folder, {"input": 52.0, "output": 72.0})
    text, breaches, compared = section(args)
    write_verdict(os.path.join(folder, "over.verdict"), args, breaches, compared)
    found = verdicts([os.path.join(folder, "over.verdict")])
    if len(found) != 1 or "output ports: out_ready from f/QN differs by +12.0 ps" not in found[0]:
        raise InputError(f"self-test: the output port path 12 ps apart gives {found or 'no breach'}")
    print(f"correlation self-test: the output port path 12 ps apart fails as expected ({found[0]})")

    # Refuse each broken copy
    without_outputs = {key: line for key, line in SAMPLE_SIGNOFF.items() if "output" not in line}
    broken = {
        "a report without slack": ("after.rpt", lambda text: text.replace("slack (MET)", ""), {}),
        "a report without its endpoint": ("after.rpt", lambda text: text.replace("endpoint b/D", "endpoint c/D"), {}),
        "an unparsed sign-off line": ("sta.tsv", lambda text: text + "slack\tmax\tsetup\t0.031\n", {}),
        "a sign-off table without output port lines": (None, None, {"signoff": without_outputs}),
        "fewer sign-off port paths than the flow finds": (None, None, {"design": {"input": 1, "output": 3}}),
        "a port path the flow does not find": ("ports.rpt", lambda text: text.split("path\toutput")[0], {}),
        "a flow path from another start point": ("ports.rpt", lambda text: text.replace("Startpoint: f ", "Startpoint: g "), {}),
        "a flow report without paths": ("ports.rpt", lambda text: text.replace("Startpoint: in_valid", "No paths found.\nStartpoint: in_valid"), {}),
        "a verdict without a comparison": ("sample.verdict", lambda text: "", {}),
    }
    failures = 0
    for label, (target, change, sample) in broken.items():
        write_sample(folder, within, **sample)
        write_verdict(verdict, args, [], 2)
        if target:
            path = os.path.join(folder, target)
            text = open(path).read()
            open(path, "w").write(change(text))
        try:
            section(args)
            verdicts([verdict])
            print(f"correlation self-test: {label} was not refused")
            failures += 1
        except InputError as error:
            print(f"correlation self-test: {label} refused as expected ({error})")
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
            text, breaches, compared = section(args)
            with open(args.out, "w") as handle:
                handle.write(text + "\n")
            write_verdict(args.verdict, args, breaches, compared)
            print(f"correlation: wrote {args.out}, {compared} port paths compared, {len(breaches)} over the limit")
        else:
            if not args.records:
                raise InputError("no verdicts to read")
            breaches = verdicts(args.records)
            for breach in breaches:
                print(f"correlation: FAIL {breach}", file=sys.stderr)
            if breaches:
                sys.exit(1)
            names = ", ".join(os.path.basename(record) for record in args.records)
            print(f"correlation: PASS, no port path over its limit in {names}")
    except (InputError, OSError) as error:
        print(f"correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
