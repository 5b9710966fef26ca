# Freshness of a level's sign-off run

import argparse
import hashlib
import json
import os
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import Failed  # noqa: E402


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read a run's report, and make sure that the layout it judged is still the one in the build.
def read_report(run, root):
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        raise Failed("missing sign-off report %s" % report_path)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Failed("%s is no JSON: %s" % (report_path, error))
    layouts = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if not layouts:
        raise Failed("%s names no layout among its inputs" % report_path)
    for name in layouts:
        layout = os.path.join(root, name)
        if not os.path.exists(layout):
            raise Failed("the layout %s of %s is gone" % (name, report_path))
        if sha256(layout) != report["inputs"][name]:
            raise Failed("%s changed after the sign-off run %s" % (name, run))
    report["layout"] = judged_layout(report, layouts, report_path, root)
    return report


# Name the layout that the run judged. A run that also read a start layout, for a frozen check,
# judged the one that its configuration gives as files.def.
def judged_layout(report, layouts, report_path, root):
    if len(layouts) == 1:
        return layouts[0]
    config = os.path.join(root, "signoff", "%s.toml" % report.get("name", ""))
    if not os.path.exists(config):
        raise Failed("%s names %d layouts, and no configuration %s tells which was judged"
                     % (report_path, len(layouts), config))
    with open(config, "rb") as handle:
        judged = tomllib.load(handle).get("files", {}).get("def")
    if judged not in layouts:
        raise Failed("%s names the layouts %s, and not %s of %s"
                     % (report_path, " ".join(layouts), judged, config))
    return judged


def check(run, corners, root):
    report = read_report(run, root)
    needed = [os.path.join(run, "layout", "final.v")]
    needed += [os.path.join(run, "parasitics", corner + ".spef") for corner in corners]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        raise Failed("the sign-off run lacks %s" % " ".join(missing))
    print("sign-off run %s judged the current %s, with its netlist and the parasitics of %s"
          % (run, report["layout"], " ".join(corners)))
    return 0


def self_test():
    with tempfile.TemporaryDirectory() as scratch:
        layout = os.path.join(scratch, "final.def")
        with open(layout, "w") as handle:
            handle.write("DESIGN probe ;\n")
        run = os.path.join(scratch, "run")
        os.makedirs(os.path.join(run, "layout"))
        os.makedirs(os.path.join(run, "parasitics"))
        for name in ("layout/final.v", "parasitics/SS.spef"):
            open(os.path.join(run, name), "w").close()
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump({"inputs": {"final.def": sha256(layout)}}, handle)
        print("self-test case: a run of the current layout")
        check(run, ["SS"], scratch)
        with open(layout, "a") as handle:
            handle.write("END DESIGN\n")
        print("self-test case: the layout changed after the run")
        try:
            check(run, ["SS"], scratch)
            print("self-test: the changed layout was not noticed")
            return 1
        except Failed as error:
            print("cannot run, as it should: %s" % error)

        # a run that read a start layout beside the judged one
        os.makedirs(os.path.join(scratch, "signoff"))
        with open(os.path.join(scratch, "signoff", "probe.toml"), "w") as handle:
            handle.write('[files]\ndef = "eco.def"\n')
        start = os.path.join(scratch, "final.def")
        judged = os.path.join(scratch, "eco.def")
        with open(judged, "w") as handle:
            handle.write("DESIGN probe ;\nEND DESIGN\n")
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump({"name": "probe", "inputs": {"final.def": sha256(start), "eco.def": sha256(judged)}}, handle)
        print("self-test case: a run of a change with its start layout")
        if read_report(run, scratch)["layout"] != "eco.def":
            print("self-test: the start layout was taken for the judged one")
            return 1
        with open(start, "a") as handle:
            handle.write("# moved\n")
        print("self-test case: the start layout changed after the run")
        try:
            check(run, ["SS"], scratch)
            print("self-test: the changed start layout was not noticed")
            return 1
        except Failed as error:
            print("cannot run, as it should: %s" % error)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that a sign-off run judged the layout in the build")
    parser.add_argument("--run")
    parser.add_argument("--corners", nargs="*", default=[])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test()
        if not args.run:
            parser.error("--run or --self-test is needed")
        return check(args.run, args.corners, ROOT)
    except Failed as error:
        print("CANNOT RUN: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
