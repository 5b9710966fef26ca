"""Power figures of a sign-off run"""

import argparse
import json
import math
import os
import subprocess
import sys

FIGURES = ["power_mw", "clock_power_mw"]


class InputError(Exception):
    pass


# Read the power check of a run's report.json.
def power_check(path):
    if not os.path.isfile(path):
        raise InputError(f"missing report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise InputError(f"{path}: no power check in the report")
    if check.get("status") != "pass":
        raise InputError(f"{path}: the power check says {check.get('status')!r}, not 'pass'")
    return check


# Take the figures and the run's notes on its workload and period.
def figures(path):
    check = power_check(path)
    found = {}
    for name in FIGURES:
        entry = check.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise InputError(f"{path}: no figure {name} in the power check")
        found[name] = float(value)
    items = {item.get("name"): item.get("text", "") for item in check.get("items", []) if isinstance(item, dict)}
    periods = [text for name, text in items.items() if name and name.startswith("period/")]
    if "total" not in items or not periods:
        raise InputError(f"{path}: the power check names no workload or no period")
    return found, [items["total"]] + periods


def show(path):
    found, lines = figures(path)
    for name in FIGURES:
        print(f"{name} {found[name]:.3f}")
    for line in lines:
        print(f"power: {line}")


# Write a sample report with some of its parts changed.
def write_sample(path, drop=None, status="pass"):
    check = {
        "status": status,
        "figures": {name: {"value": value, "recorded": False, "scale": None}
                    for name, value in (("power_mw", 40.5), ("clock_power_mw", 2.25)) if name != drop},
        "items": [
            {"name": "total", "status": "pass", "text": "40.50 mW on the run test=workload,seed=1, mode func, corner TT"},
            {"name": "period/clk", "status": "pass", "text": "the workload runs clk at 0.909 ns"},
        ],
    }
    with open(path, "w") as handle:
        json.dump({"verdict": "PARTIAL", "checks": {"power": check}}, handle)


# Print a sample, then expect each broken copy to stop the printing step.
def self_test(folder):
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, os.path.abspath(__file__), "--report"]
    good = os.path.join(folder, "good.json")
    write_sample(good)
    run = subprocess.run(command + [good], capture_output=True, text=True)
    if run.returncode != 0 or "clock_power_mw 2.250" not in run.stdout:
        raise InputError(f"self-test: the sample was not printed (exit {run.returncode}): {run.stderr.strip()}")
    print("power figures self-test: sample printed with power_mw 40.500 and clock_power_mw 2.250")

    broken = {
        "a report without clock_power_mw": lambda path: write_sample(path, drop="clock_power_mw"),
        "a report without power_mw": lambda path: write_sample(path, drop="power_mw"),
        "a failed power check": lambda path: write_sample(path, status="fail"),
        "a report that is not JSON": lambda path: open(path, "w").write("{\"checks\": "),
        "a missing report": lambda path: None,
    }
    failures = 0
    for number, (label, make) in enumerate(broken.items()):
        path = os.path.join(folder, f"broken_{number}.json")
        if os.path.exists(path):
            os.remove(path)
        make(path)
        run = subprocess.run(command + [path], capture_output=True, text=True)
        if run.returncode == 0:
            print(f"power figures self-test: {label} was not refused")
            failures += 1
        else:
            print(f"power figures self-test: {label} refused as expected ({run.stderr.strip()})")
    if failures:
        raise InputError(f"self-test: {failures} broken inputs passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="report.json of a sign-off run with its power check")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()
    if bool(args.report) == bool(args.self_test):
        parser.error("give either --report or --self-test")
    try:
        if args.self_test:
            self_test(args.self_test)
        else:
            show(args.report)
    except (InputError, OSError) as error:
        print(f"power figures: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
