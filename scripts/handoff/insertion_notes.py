# Clock insertion tables of the integration notes

import argparse
import os
import re
import sys
import tempfile
import textwrap

COLUMNS = ("level", "mode", "corner", "from", "sinks", "registers", "late_min_ps", "late_mean_ps",
           "late_max_ps", "early_min_ps", "boundary_ps", "register_spread_ps")
FIGURES = ("late_min", "late_mean", "late_max", "early_min", "boundary", "spread")
ENGINE = "fec_engine"
TOP = "canberra_fec"
PORTS = ("clk", "pclk")
ENGINE_PORT = "clk"
SPLIT_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "constraints", "insertion_split.txt")
SPLIT_KEYS = ("insertion_limit", "top_share", "engine_share")
PIN_LINE = re.compile(r"^check: (\S+)\s+clk pin at (-?\d+\.\d) ps late, (-?\d+\.\d) ps early from (\S+)"
                      r"\s+\[(\w+) parasitics ")
PASS_LINE = re.compile(r"^check: PASS clock insertion of (\w+), mode (\w+), corner (\w+), .*\[(\w+) parasitics ")


class Failed(Exception):
    pass


# the insertion limit and the top's and the engine's shares, in ps
def read_split(path):
    if not os.path.isfile(path):
        raise Failed("no insertion split %s" % path)
    split = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 2 or fields[0] not in SPLIT_KEYS or fields[0] in split:
                    raise ValueError
                value = float(fields[1])
                if not value > 0:
                    raise ValueError
            except ValueError:
                raise Failed("insertion split %s line %d: unparsed line '%s'" % (path, number, line))
            split[fields[0]] = value
    absent = [key for key in SPLIT_KEYS if key not in split]
    if absent:
        raise Failed("insertion split %s: no %s" % (path, ", ".join(absent)))
    if split["top_share"] + split["engine_share"] > split["insertion_limit"]:
        raise Failed("insertion split %s: the shares exceed the limit" % path)
    return split


# rows of a joined insertion table, keyed by level, mode, corner and start point
def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise Failed("%s: the first line is not the insertion table's header" % path)
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            row = {"sinks": int(fields[4]), "registers": int(fields[5])}
            row.update(zip(FIGURES, (float(field) for field in fields[6:])))
        except ValueError:
            raise Failed("%s line %d: unparsed line '%s'" % (path, number, line))
        key = tuple(fields[:4])
        if key in rows:
            raise Failed("%s line %d: a second row for %s" % (path, number, " ".join(key)))
        rows[key] = row
    return rows


def expected_rows(modes, corners, engines):
    keys = set()
    for mode in modes:
        for corner in corners:
            keys.add((ENGINE, mode, corner, ENGINE_PORT))
            keys.update((TOP, mode, corner, port) for port in PORTS)
            keys.update((TOP, mode, corner, engine + "/clk") for engine in engines)
    return keys


def check_rows(path, rows, modes, corners, engines):
    keys = expected_rows(modes, corners, engines)
    missing = sorted(keys - set(rows))
    if missing:
        raise Failed("%s has no row for %s" % (path, ", ".join(" ".join(key) for key in missing)))
    extra = sorted(set(rows) - keys)
    if extra:
        raise Failed("%s has rows of no known run: %s" % (path, ", ".join(" ".join(key) for key in extra)))


# Read the arrival at each engine's clk pin from the top's run logs. The log must be that of a
# passing run with the given kind of parasitics.
def read_pins(folder, kind, modes, corners, engines):
    pins = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, "%s_%s_%s.log" % (TOP, mode, corner))
            found = {}
            passed = False
            with open(path) as handle:
                for line in handle:
                    if " clk pin at " in line and line.startswith("check:"):
                        match = PIN_LINE.match(line)
                        if not match:
                            raise Failed("%s: unparsed line '%s'" % (path, line.strip()))
                        engine, late, early, port, tag = match.groups()
                        if tag != kind or port != "clk" or engine not in engines or engine in found:
                            raise Failed("%s: unexpected pin line '%s'" % (path, line.strip()))
                        found[engine] = (float(late), float(early))
                    elif line.startswith("check: PASS clock insertion"):
                        match = PASS_LINE.match(line)
                        if not match or match.groups() != (TOP, mode, corner, kind):
                            raise Failed("%s: unparsed line '%s'" % (path, line.strip()))
                        passed = True
            if not passed:
                raise Failed("%s has no passing line of a %s run" % (path, kind))
            absent = [engine for engine in engines if engine not in found]
            if absent:
                raise Failed("%s gives no clk pin arrival of %s" % (path, " ".join(absent)))
            for engine, times in found.items():
                pins[(mode, corner, engine)] = times
    return pins


# List where the second mode differs from the first, which the notes do not allow for.
def mode_differences(rows, pins, modes, name):
    differences = []
    first = modes[0]
    for key, row in sorted(rows.items()):
        if key[1] != first:
            reference = rows[(key[0], first) + key[2:]]
            if row != reference:
                differences.append("%s: %s differs from %s" % (name, " ".join(key), first))
    for key, times in sorted(pins.items()):
        if key[0] != first and times != pins[(first,) + key[1:]]:
            differences.append("%s: %s clk pin in mode %s differs from %s" % (name, key[2], key[0], first))
    return differences


def insertion(row):
    return "%.1f / %.1f / %.1f" % (row["late_min"], row["late_mean"], row["late_max"])


def beside(row):
    return "%.1f / %.1f" % (row["boundary"], row["spread"])


def table(header, rows):
    widths = [max(len(line[k]) for line in header + rows) for k in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for line in header:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    for line in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def worst_engine(rows, mode, corner, engines):
    return max(engines, key=lambda engine: rows[(TOP, mode, corner, engine + "/clk")]["late_max"])


def within(value, limit):
    return "within" if value <= limit else "over"


def count(number):
    return "{:,}".format(number)


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def compose(signoff, flow, signoff_pins, flow_pins, modes, corners, engines, split):
    mode = modes[0]
    slow, fast = "SS", "FF"
    lines = []

    # ports
    header = [("Port", "Corner", "Late insertion, min /", "Boundary", "Spread", "Flow, boundary"),
              ("", "", "mean / max (ps)", "(ps)", "(ps)", "/ spread (ps)")]
    body = []
    for port in PORTS:
        for corner in corners:
            key = (TOP, mode, corner, port)
            row = signoff[key]
            body.append((port, corner, insertion(row), "%.1f" % row["boundary"], "%.1f" % row["spread"],
                         beside(flow[key])))
    lines += table(header, body) + [""]

    # sentence on the sinks and the port limit
    clk = signoff[(TOP, mode, slow, "clk")]
    pclk = signoff[(TOP, mode, slow, "pclk")]
    reach = "``pclk`` reaches %s flops" % count(pclk["registers"])
    if pclk["sinks"] != pclk["registers"]:
        reach = "``pclk`` reaches %s sinks, of which %s are flops" % (count(pclk["sinks"]), count(pclk["registers"]))
    largest = max(signoff[(TOP, mode, slow, port)]["late_max"] for port in PORTS)
    flow_largest = max(flow[(TOP, mode, slow, port)]["late_max"] for port in PORTS)
    text = ("``clk`` reaches %s sinks, of which %s are flops, and %s. The design specification allows "
            "%.0f ps at %s to every sink (section Budgets), and the largest is %.1f ps, %.1f ps with "
            "the flow's parasitics."
            % (count(clk["sinks"]), count(clk["registers"]), reach, split["insertion_limit"], slow, largest,
               flow_largest))
    for port in PORTS:
        for corner in corners:
            key = (TOP, mode, corner, port)
            if (signoff[key]["sinks"], signoff[key]["registers"]) != (flow[key]["sinks"], flow[key]["registers"]):
                text += (" With the flow's netlist ``%s`` reaches %s sinks at %s, of which %s are flops."
                         % (port, count(flow[key]["sinks"]), corner, count(flow[key]["registers"])))
    lines += paragraph(text)

    # sentence on the engine pins
    def pin_range(pins, corner):
        late = [pins[(mode, corner, engine)][0] for engine in engines]
        return min(late), max(late)

    slow_range, fast_range = pin_range(signoff_pins, slow), pin_range(signoff_pins, fast)
    flow_slow, flow_fast = pin_range(flow_pins, slow), pin_range(flow_pins, fast)
    lines += paragraph("Each engine's ``clk`` pin is reached from the top's ``clk`` port %.1f ps to %.1f ps late "
                       "at %s (%.1f ps to %.1f ps at %s), %s the %.0f ps that the design specification gives "
                       "the top. With the flow's parasitics the pins are reached %.1f ps to %.1f ps late at %s "
                       "(%.1f ps to %.1f ps at %s)."
                       % (slow_range + (slow,) + fast_range
                          + (fast, "inside" if slow_range[1] <= split["top_share"] else "over", split["top_share"])
                          + flow_slow + (slow,) + flow_fast + (fast,)))

    # engine pins
    header = [("Engine clk pin", "Corner", "Late insertion, min /", "Boundary", "Spread", "Flow, boundary"),
              ("", "", "mean / max (ps)", "(ps)", "(ps)", "/ spread (ps)")]
    body = []
    worst = {corner: worst_engine(signoff, mode, corner, engines) for corner in corners}
    for corner in corners:
        key = (TOP, mode, corner, worst[corner] + "/clk")
        row = signoff[key]
        body.append(("in the top, worst", corner, insertion(row), "%.1f" % row["boundary"], "%.1f" % row["spread"],
                     beside(flow[key])))
    for corner in corners:
        key = (ENGINE, mode, corner, ENGINE_PORT)
        row = signoff[key]
        body.append(("alone", corner, insertion(row), "%.1f" % row["boundary"], "%.1f" % row["spread"],
                     beside(flow[key])))
    lines += table(header, body) + [""]

    # sentence on the worst engine and the deepest sink
    if len(set(worst.values())) == 1:
        text = "The worst engine in the top is ``%s`` at both corners." % worst[slow]
    else:
        text = "The worst engine in the top is %s." % " and ".join(
            "``%s`` at %s" % (worst[corner], corner) for corner in corners)
    flow_worst = {corner: worst_engine(flow, mode, corner, engines) for corner in corners}
    if flow_worst != worst:
        text += " With the flow's parasitics it is %s, and the flow's column gives the engine named above." % (
            " and ".join("``%s`` at %s" % (flow_worst[corner], corner) for corner in corners))
    alone = signoff[(ENGINE, mode, slow, ENGINE_PORT)]["late_max"]
    placed = signoff[(TOP, mode, slow, worst[slow] + "/clk")]["late_max"]
    flow_alone = flow[(ENGINE, mode, slow, ENGINE_PORT)]["late_max"]
    flow_placed = flow[(TOP, mode, slow, worst[slow] + "/clk")]["late_max"]
    text += (" The engine's deepest sink at %s is %.1f ps below its pin on its own and %.1f ps in the top, %s the "
             "%.0f ps that the design specification gives an engine, and %.1f ps and %.1f ps with the flow's "
             "parasitics." % (slow, alone, placed, within(max(alone, placed), split["engine_share"]),
                              split["engine_share"], flow_alone, flow_placed))
    return lines + paragraph(text)[:-1]


def run(signoff_path, signoff_logs, flow_path, flow_logs, modes, corners, engines, out, split_path=SPLIT_FILE):
    print("clock insertion notes from %s and %s" % (signoff_path, flow_path))
    split = read_split(split_path)
    print("  insertion limit %.0f ps, top share %.0f ps, engine share %.0f ps from %s"
          % (split["insertion_limit"], split["top_share"], split["engine_share"], split_path))
    signoff = read_table(signoff_path)
    flow = read_table(flow_path)
    if "SS" not in corners or "FF" not in corners:
        raise Failed("the notes quote SS and FF, and the corners are %s" % " ".join(corners))
    check_rows(signoff_path, signoff, modes, corners, engines)
    check_rows(flow_path, flow, modes, corners, engines)
    print("  %d rows in each table" % len(signoff))
    signoff_pins = read_pins(signoff_logs, "extracted", modes, corners, engines)
    flow_pins = read_pins(flow_logs, "flow", modes, corners, engines)
    print("  clk pin arrivals of %d engines from the top's logs" % len(engines))
    differences = (mode_differences(signoff, signoff_pins, modes, "sign-off")
                   + mode_differences(flow, flow_pins, modes, "flow"))
    for difference in differences:
        print("  DIFFERS %s" % difference)
    if differences:
        print("FAIL clock insertion notes: the modes give %d different figures, and the notes show one mode"
              % len(differences))
        return 1
    lines = compose(signoff, flow, signoff_pins, flow_pins, modes, corners, engines, split)
    text = [".. Written by scripts/handoff/insertion_notes.py from %s and %s." % (signoff_path, flow_path), ""]
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(text + lines) + "\n")
    os.replace(out + ".new", out)
    print("\n".join(lines))
    print("PASS clock insertion notes: wrote %s" % out)
    return 0


# Give the six figures of a probe row from its late minimum.
def probe_figures(base, scale):
    return ["%.1f" % ((base + step) * scale) for step in (0.0, 8.0, 20.0, -50.0, -10.0)] + ["%.1f" % (20.0 * scale)]


# Write both sets of a small top with two engines. Each flaw spoils one input of the sign-off set.
def probe(scratch, flaw):
    engines = ["u_engine0", "u_engine1"]
    modes, corners = ["func", "shift"], ["SS", "FF"]
    starts = [(ENGINE, "clk", 7025, 7013, 250.0), (TOP, "clk", 30742, 30689, 370.0),
              (TOP, "u_engine0/clk", 7025, 7013, 240.0), (TOP, "u_engine1/clk", 7025, 7013, 241.0),
              (TOP, "pclk", 67, 67, 48.0)]
    paths = {}
    for kind, name, offset in (("extracted", "insertion_signoff", 0.0), ("flow", "insertion", 3.0)):
        spoiled = kind == "extracted"
        folder = os.path.join(scratch, name)
        os.makedirs(folder)
        lines = ["\t".join(COLUMNS)]
        for mode in modes:
            for corner in corners:
                scale = 1.0 if corner == "SS" else 0.6
                shifted = 1.0 if spoiled and flaw == "modes differ" and mode == "shift" else 0.0
                for level, start, sinks, registers, base in starts:
                    if spoiled and flaw == "row missing" and (mode, corner, start) == ("func", "FF", "pclk"):
                        continue
                    fields = [level, mode, corner, start, str(sinks), str(registers)]
                    fields += probe_figures(base + offset + shifted, scale)
                    if spoiled and flaw == "unparsed line" and len(lines) == 3:
                        fields[8] = "n/a"
                    lines.append("\t".join(fields))

                # the top's log with the engine pins
                log = ["check: read %s parasitics of canberra_fec at . from top.spef" % kind]
                for index, engine in enumerate(engines):
                    if spoiled and flaw == "pin missing" and index == 1:
                        continue
                    log.append("check: %-14s clk pin at %.1f ps late, %.1f ps early from clk  [%s parasitics top.spef]"
                               % (engine, (155.0 + index + offset) * scale, 125.0 * scale, kind))
                tag = "flow" if spoiled and flaw == "wrong kind" else kind
                log.append("check: PASS clock insertion of %s, mode %s, corner %s, in 6.0 s  [%s parasitics top.spef]"
                           % (TOP, mode, corner, tag))
                with open(os.path.join(folder, "%s_%s_%s.log" % (TOP, mode, corner)), "w") as handle:
                    handle.write("\n".join(log) + "\n")
        paths[kind] = os.path.join(scratch, name + ".tsv")
        if not (spoiled and flaw == "table missing"):
            with open(paths[kind], "w") as handle:
                handle.write("\n".join(lines) + "\n")
    return paths, engines, modes, corners


# Write the probe's split file, spoiled where the flaw names it.
def probe_split(scratch, flaw):
    path = os.path.join(scratch, "insertion_split.txt")
    if flaw == "split missing":
        return path
    lines = ["# probe split", "insertion_limit 590", "top_share 240", "engine_share 330"]
    if flaw == "split unparsed":
        lines[2] = "top_share 240 ps"
    elif flaw == "split short":
        del lines[3]
    elif flaw == "split over":
        lines[3] = "engine_share 360"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Make sure that the sign-off figures lead each row and the flow's stand beside them.
def check_probe_notes(path):
    with open(path) as handle:
        text = " ".join(handle.read().split())
    wanted = ("clk   SS      370.0 / 378.0 / 390.0  360.0     20.0    363.0 / 20.0",
              "in the top, worst  SS      241.0 / 249.0 / 261.0  231.0     20.0    234.0 / 20.0",
              "alone              FF      150.0 / 154.8 / 162.0  144.0     12.0    145.8 / 12.0",
              "155.0 ps to 156.0 ps", "``u_engine1`` at both corners")
    absent = [line for line in wanted if " ".join(line.split()) not in text]
    for line in absent:
        print("self-test: the notes lack '%s'" % line)
    return 1 if absent else 0


def self_test():
    failures = 0
    cases = (("both sets complete", None, 0), ("sign-off table missing", "table missing", 2),
             ("sign-off table short of a row", "row missing", 2),
             ("sign-off table with an unparsed line", "unparsed line", 2),
             ("sign-off log short of an engine pin", "pin missing", 2),
             ("sign-off log of a flow run", "wrong kind", 2), ("shift mode differs from func", "modes differ", 1),
             ("split file missing", "split missing", 2), ("split file with an unparsed line", "split unparsed", 2),
             ("split file short of a share", "split short", 2), ("shares over the limit", "split over", 2))
    for name, flaw, expected in cases:
        with tempfile.TemporaryDirectory() as scratch:
            paths, engines, modes, corners = probe(scratch, flaw)
            split_path = probe_split(scratch, flaw)
            print("\nself-test case: %s" % name)
            try:
                result = run(paths["extracted"], os.path.join(scratch, "insertion_signoff"), paths["flow"],
                             os.path.join(scratch, "insertion"), modes, corners, engines,
                             os.path.join(scratch, "notes.rst"), split_path)
            except (Failed, OSError) as error:
                print("CANNOT RUN clock insertion notes: %s" % error)
                result = 2
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
            elif result == 0:
                failures += check_probe_notes(os.path.join(scratch, "notes.rst"))
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion tables of the integration notes, sign-off's "
                                                 "figures beside the flow's")
    parser.add_argument("--signoff", help="joined table with sign-off's netlists and extracted parasitics")
    parser.add_argument("--signoff-logs", help="folder of the sign-off set's run logs")
    parser.add_argument("--flow", help="joined table with the flow's netlists and parasitics")
    parser.add_argument("--flow-logs", help="folder of the flow set's run logs")
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--corners", nargs="*", default=["SS", "FF"])
    parser.add_argument("--engines", nargs="*", default=["u_engine0", "u_engine1", "u_engine2", "u_engine3"])
    parser.add_argument("--out")
    parser.add_argument("--split", default=SPLIT_FILE, help="file of the insertion limit and the two shares")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not (args.signoff and args.signoff_logs and args.flow and args.flow_logs and args.out):
            parser.error("--signoff, --signoff-logs, --flow, --flow-logs and --out, or --self-test, are needed")
        return run(args.signoff, args.signoff_logs, args.flow, args.flow_logs, args.modes, args.corners,
                   args.engines, args.out, args.split)
    except (Failed, OSError) as error:
        print("CANNOT RUN clock insertion notes: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
