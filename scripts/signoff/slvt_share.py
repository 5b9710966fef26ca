# SLVT share of a level's cells

import argparse
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import Failed  # noqa: E402

LIMIT_PCT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile|fec_engine$)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# Count the instances of a netlist by flavour.
def count_cells(path):
    if not os.path.exists(path):
        raise Failed("missing netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    if not modules:
        raise Failed("%s holds no module" % path)
    counts = {name: 0 for name in FLAVOURS.values()}
    other = {"physical": 0, "macro": 0, "hierarchy": 0}
    for statement in re.split(r";", re.sub(r"//[^\n]*", "", text)):
        fields = statement.split()
        if not fields or fields[0] in KEYWORDS or fields[0].startswith("`"):
            continue
        master = fields[0]
        if master == "endmodule" or len(fields) < 2:
            continue
        kit = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if kit and PHYSICAL.match(master):
            other["physical"] += 1
        elif kit:
            counts[FLAVOURS[kit.group(2)]] += 1
        elif MACRO.match(master):
            other["macro"] += 1
        elif master in modules:
            other["hierarchy"] += 1
        else:
            raise Failed("unparsed statement in %s: %s" % (path, " ".join(fields[:4])))
    return counts, other


def check(level, path):
    print("SLVT share of %s from %s" % (level, path))
    counts, other = count_cells(path)
    cells = sum(counts.values())
    if cells == 0:
        raise Failed("%s has no standard cells" % path)
    for flavour, count in counts.items():
        print("  %-5s %8d cells  %6.2f%%" % (flavour, count, 100.0 * count / cells))
    print("  left out: %d tap, fill and decap cells, %d macros, %d hierarchical instances"
          % (other["physical"], other["macro"], other["hierarchy"]))
    share = 100.0 * counts["SLVT"] / cells
    passed = share <= LIMIT_PCT
    print("%s SLVT share %s: %.2f%% of %d standard cells, limit %.0f%%"
          % ("PASS" if passed else "FAIL", level, share, cells, LIMIT_PCT))
    return 0 if passed else 1


# Make a netlist with a given share of SLVT cells.
def write_netlist(path, slvt, others):
    lines = ["module probe (a, y);", "  input a;", "  output y;", "  wire n0;"]
    for k in range(slvt):
        lines.append("  INVx1_ASAP7_75t_SL slvt_%d (.A(a), .Y(n0));" % k)
    for k in range(others):
        lines.append("  INVx1_ASAP7_75t_R rvt_%d (.A(a), .Y(n0));" % k)
    lines.append("  TAPCELL_ASAP7_75t_R tap_0 ();")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        cases = [("a quarter SLVT", 25, 75, 0), ("26% SLVT", 26, 74, 1)]
        for name, slvt, others, expected in cases:
            path = os.path.join(scratch, "probe.v")
            write_netlist(path, slvt, others)
            print("\nself-test case: %s" % name)
            result = check("probe", path)
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
        print("\nself-test case: a netlist with an unknown cell")
        path = os.path.join(scratch, "unknown.v")
        with open(path, "w") as handle:
            handle.write("module probe (a);\n  input a;\n  MYSTERY_CELL u_0 (.A(a));\nendmodule\n")
        try:
            check("probe", path)
            print("self-test case unknown cell: PASSES, the script misses it")
            failures += 1
        except Failed as error:
            print("self-test case unknown cell: cannot run, as it should (%s)" % error)
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's final netlist")
    parser.add_argument("--level")
    parser.add_argument("--netlist")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not args.level or not args.netlist:
            parser.error("--level and --netlist, or --self-test, are needed")
        return check(args.level, args.netlist)
    except Failed as error:
        print("CANNOT RUN SLVT share: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
