#!/usr/bin/env python3
"""Check that design files state the speed grade's core clock period.

Sign-off runs the benches and the power workload at the period that a design
file gives its first clock, and times at the SDC's period; both must be the
grade's (constraints/grade.tcl). Each file's clock on port clk must have
period_ns and target_ns equal to --period-ns. --self-test writes a file with
another period and fails unless the check rejects it.
"""
import argparse
import json
import os
import sys
import tempfile


def check(path, period_ns):
    """Return a list of faults of one design file."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        return ["%s: cannot read: %s" % (path, error)]
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        return ["%s: %d clocks on port clk, expected 1" % (path, len(clocks))]
    if design["clocks"][0] is not clocks[0]:
        return ["%s: clk is not the first clock, whose period the benches take" % path]
    faults = []
    for key in ("period_ns", "target_ns"):
        value = clocks[0].get(key)
        if not isinstance(value, (int, float)) or abs(value - period_ns) > 1e-9:
            faults.append("%s: clk %s is %r, the grade's period is %g ns" % (path, key, value, period_ns))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.self_test:
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "design.json")
            with open(bad, "w") as handle:
                json.dump({"clocks": [{"port": "clk", "period_ns": args.period_ns * 1.1,
                                       "target_ns": args.period_ns}]}, handle)
            good = os.path.join(folder, "good.json")
            with open(good, "w") as handle:
                json.dump({"clocks": [{"port": "clk", "period_ns": args.period_ns,
                                       "target_ns": args.period_ns}]}, handle)
            bad_faults, good_faults = check(bad, args.period_ns), check(good, args.period_ns)
        if bad_faults and not good_faults:
            print("period-check self-test: PASS (rejected: %s)" % bad_faults[0])
            return 0
        print("period-check self-test: FAIL (bad file faults %r, good file faults %r)" % (bad_faults, good_faults))
        return 1
    if not args.files:
        print("period-check: FAIL, no design file given")
        return 1
    faults = [fault for path in args.files for fault in check(path, args.period_ns)]
    for fault in faults:
        print("period-check: FAULT " + fault)
    if faults:
        print("period-check: FAIL")
        return 1
    print("period-check: PASS, %s state clk at %g ns" % (" and ".join(args.files), args.period_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
