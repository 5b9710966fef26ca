#!/usr/bin/env python3
"""Flow and sign-off correlation

Compares the flow's slack at sign-off's worst endpoints, by two timing methods of the flow, with
sign-off's own slack, and lists the stages whose delays differ most on each level's worst path.
"""

import argparse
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
    return "\n".join(lines)


def endpoints(args):
    worst = signoff_slacks(args.signoff, "max" if args.corner == "SS" else "min", args.count)
    with open(args.out, "w") as handle:
        for endpoint, _, _ in worst:
            handle.write(endpoint + "\n")
    print(f"correlation: {len(worst)} endpoints of {args.signoff} into {args.out}")


SAMPLE_PATH = """Startpoint: a (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: b (rising edge-triggered flip-flop clocked by core_clk)

                 12.00   {arrival:.2f} ^ a/QN (SDFHx1_ASAP7_75t_R)
                 30.00  100.00 v u1/Y (BUFx4_ASAP7_75t_R)
                        {arrival:.2f}   data arrival time
                        {required:.2f}   data required time
                         {slack:.2f}   slack (MET)
"""


def self_test(folder):
    """Tabulate a small sample, then fail on each broken copy of it."""
    import os
    os.makedirs(folder, exist_ok=True)
    tsv = os.path.join(folder, "sta.tsv")
    with open(tsv, "w") as handle:
        handle.write("slack\tmax\tsetup\t0\t0.030000\tb/D\ta/CLK\n")
    good = {"before": 40.0, "after": 30.5}
    for name, slack in good.items():
        with open(os.path.join(folder, name + ".rpt"), "w") as handle:
            handle.write("endpoint b/D\n" + SAMPLE_PATH.format(arrival=900.0, required=900.0 + slack, slack=slack))
    args = argparse.Namespace(signoff=tsv, corner="SS", count=20, before=os.path.join(folder, "before.rpt"),
                              after=os.path.join(folder, "after.rpt"), level="sample", title="sample", limit=None)
    text = section(args)
    if "+10.0" not in text or "+0.5" not in text:
        raise InputError("self-test: the sample's gaps of +10.0 and +0.5 ps are not in the table")
    print("correlation self-test: sample tabulated with gaps +10.0 and +0.5 ps")
    broken = {
        "a report without slack": ("after", lambda text: text.replace("slack (MET)", "")),
        "a report without its endpoint": ("after", lambda text: text.replace("endpoint b/D", "endpoint c/D")),
        "an unparsed sign-off line": ("tsv", None),
    }
    failures = 0
    for label, (target, change) in broken.items():
        if target == "tsv":
            with open(tsv, "a") as handle:
                handle.write("slack\tmax\tsetup\t0.031\n")
        else:
            path = os.path.join(folder, target + ".rpt")
            original = open(path).read()
            open(path, "w").write(change(original))
        try:
            section(args)
            print(f"correlation self-test: {label} was not refused")
            failures += 1
        except InputError as error:
            print(f"correlation self-test: {label} refused as expected ({error})")
        if target == "tsv":
            lines = open(tsv).read().splitlines()[:-1]
            open(tsv, "w").write("\n".join(lines) + "\n")
        else:
            open(path, "w").write(original)
    if failures:
        raise InputError(f"self-test: {failures} broken inputs passed")


def main():
    if sys.argv[1:2] == ["--self-test"]:
        try:
            self_test(sys.argv[2] if len(sys.argv) > 2 else "build/records/correlation_selftest")
        except InputError as error:
            print(f"correlation: {error}", file=sys.stderr)
            sys.exit(1)
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", choices=("endpoints", "section"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the corner")
    parser.add_argument("--corner", choices=("SS", "FF"), required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--before", help="flow report by the earlier method")
    parser.add_argument("--after", help="flow report by the present method")
    parser.add_argument("--level", default="")
    parser.add_argument("--title", default="")
    parser.add_argument("--limit", type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.mode == "endpoints":
            endpoints(args)
        else:
            text = section(args)
            with open(args.out, "w") as handle:
                handle.write(text + "\n")
            print(f"correlation: wrote {args.out}")
    except (InputError, OSError) as error:
        print(f"correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
