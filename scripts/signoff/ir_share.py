# Static IR drop shared between the levels

import argparse
import json
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Failed  # noqa: E402
from fresh_run import read_report, sha256  # noqa: E402

LIMIT_PCT = 2.0
SHARES = {"fec_engine": 0.8, "canberra_fec": 1.2}


# Read the drop of one level's sign-off run, which must have judged the current layout.
def read_drop(level, report_path, root):
    report = read_report(os.path.dirname(report_path), root)
    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        check = report.get("checks", {}).get("ir", {})
        items = check.get("items") or [{}]
        raise Failed("%s has no figure ir_drop_pct; its check ir is '%s': %s"
                     % (report_path, check.get("status", "missing"), items[0].get("text", "")[:300]))
    drop = figures["ir_drop_pct"]
    if not isinstance(drop, (int, float)) or drop < 0:
        raise Failed("%s gives ir_drop_pct as %r" % (report_path, drop))
    print("  %-13s %6.3f%%  share %.1f%%, from %s (verdict %s) on %s"
          % (level, drop, SHARES[level], report_path, report.get("verdict", "none"), report["layout"]))
    return drop


def check(reports, root):
    print("static IR drop of both levels against the block's %.1f%%" % LIMIT_PCT)
    total = sum(read_drop(level, path, root) for level, path in reports.items())
    passed = total <= LIMIT_PCT
    print("%s IR drop share: %.3f%% for both levels, limit %.1f%%" % ("PASS" if passed else "FAIL", total, LIMIT_PCT))
    return 0 if passed else 1


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        layout = os.path.join(scratch, "final.def")
        with open(layout, "w") as handle:
            handle.write("DESIGN probe ;\n")
        digest = sha256(layout)

        def write(name, drop, digest):
            os.makedirs(os.path.join(scratch, name), exist_ok=True)
            path = os.path.join(scratch, name, "report.json")
            with open(path, "w") as handle:
                json.dump({"verdict": "PASS", "figures": {"ir_drop_pct": drop}, "inputs": {"final.def": digest}}, handle)
            return path
        cases = [("0.8% and 1.2%", 0.8, 1.2, digest, 0), ("0.9% and 1.2%", 0.9, 1.2, digest, 1),
                 ("a report of an older layout", 0.1, 0.1, "0" * 64, 2)]
        for name, engine, top, stamp, expected in cases:
            reports = {"fec_engine": write("engine", engine, digest), "canberra_fec": write("top", top, stamp)}
            print("\nself-test case: %s" % name)
            try:
                result = check(reports, scratch)
            except Failed as error:
                print("CANNOT RUN IR drop share: %s" % error)
                result = 2
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of both levels' sign-off runs")
    parser.add_argument("--engine-report")
    parser.add_argument("--top-report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not args.engine_report or not args.top_report:
            parser.error("--engine-report and --top-report, or --self-test, are needed")
        return check({"fec_engine": args.engine_report, "canberra_fec": args.top_report}, ROOT)
    except Failed as error:
        print("CANNOT RUN IR drop share: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
