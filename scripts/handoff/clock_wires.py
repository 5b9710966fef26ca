# Clock wire length by layer of both levels

import argparse
import contextlib
import io
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "signoff"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import clock_layers  # noqa: E402


# Run the trunk rule on each level and keep its lines for the report.
def run(defs, build, out):
    lines = ["Clock wire by layer, trunk nets above the last buffer level and leaf nets below it.",
             "A trunk may run %.1f um a pin below its layers for pin access." % clock_layers.PIN_ACCESS_UM, ""]
    status = 0
    for level, def_path in defs:
        captured = io.StringIO()
        with contextlib.redirect_stdout(captured):
            try:
                result = clock_layers.check(level, def_path, clock_layers.load_masters(level, build))
            except clock_layers.Failed as error:
                print("CANNOT RUN clock wires of %s: %s" % (level, error))
                result = 2
        text = captured.getvalue().rstrip("\n")
        print(text)
        lines += text.splitlines() + [""]
        status = max(status, result)
    verdict = {0: "PASS", 1: "FAIL"}.get(status, "CANNOT RUN")
    lines.append("%s clock wires of %s" % (verdict, ", ".join(level for level, _ in defs)))
    print(lines[-1])
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % out)
    return status


def self_test(build):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, layers, expected in (("trunk on M5 and M6", ["M5", "M6"], 0),
                                       ("trunk with wire on M3", ["M5", "M3", "M6"], 1)):
            path = os.path.join(scratch, "probe.def")
            clock_layers.write_probe(path, layers)
            print("\nself-test case: %s" % name)
            result = run([("fec_engine", path)], build, os.path.join(scratch, "clock_wires.txt"))
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Report clock wire by layer, trunk and leaf, for each level")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=DEF, once for each level")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.build)
    if not args.defs or not args.out:
        parser.error("--def LEVEL=DEF and --out, or --self-test, are needed")
    defs = [tuple(entry.split("=", 1)) for entry in args.defs]
    return run(defs, args.build, args.out)


if __name__ == "__main__":
    sys.exit(main())
