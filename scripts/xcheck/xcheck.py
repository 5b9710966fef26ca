# Four-state reset check of a synthesized level

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan"))

import scan_sim

# Reset lengths of the specification, and the reset flop whose input the self-test cuts
LEVELS = {
    "fec_engine": {"bench": "xcheck_engine_tb", "netlists": ["fec_engine"],
                   "reset": ["+reset_clk=32"], "cut": ("reset$_DFF_P_", "1'b0")},
    "canberra_fec": {"bench": "xcheck_top_tb", "netlists": ["canberra_fec", "fec_engine"],
                     "reset": ["+reset_clk=32", "+reset_pclk=8"], "cut": ("u_core_reset.stage1$_DFF_P_", "1'b1")},
}


class CheckError(Exception):
    pass


def say(message):
    print("xcheck: " + message, flush=True)


def run(level, build, simulator, timeout, work, plusargs, cut=None):
    settings = LEVELS[level]

    # collect the netlists, cells, macros and bench
    netlists = []
    for name in settings["netlists"]:
        path = os.path.join(build, name, "synth", "synth.v")
        if not os.path.isfile(path):
            raise CheckError("missing netlist " + path)
        netlists.append(path)
    os.makedirs(work, exist_ok=True)
    if cut:
        netlists[0] = cut_reset(netlists[0], cut, os.path.join(work, "synth_cut.v"))
    for name in scan_sim.CELL_FILES:
        if not os.path.isfile(os.path.join(scan_sim.CELL_DIR, name)):
            raise CheckError("missing cell model " + os.path.join(scan_sim.CELL_DIR, name))
    flavours = os.path.join(work, "flavour_cells.v")
    scan_sim.write_flavour_cells(flavours)
    # the benches' macro models, with the derivative's 256x256
    macros = sorted(os.path.join(ROOT, "tb", folder, name) for folder in ("macros", "wide")
                    for name in os.listdir(os.path.join(ROOT, "tb", folder)) if name.endswith(".v"))
    bench = os.path.join(HERE, settings["bench"] + ".sv")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join([os.path.join(scan_sim.CELL_DIR, name) for name in scan_sim.CELL_FILES] +
                                [flavours] + macros + netlists + [bench]) + "\n")

    # run the simulator
    command = simulator.replace("{files}", file_list).replace("{top}", settings["bench"]).replace("{work}", work)
    log_path = os.path.join(work, "sim.log")
    say("simulating %s from all-X with %s, log %s" % (" and ".join(netlists), " ".join(plusargs), log_path))
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command) + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("simulation timed out after %d s" % timeout)
        except OSError as error:
            raise CheckError("simulator could not start: %s" % error)
    seconds = time.time() - start

    # read the verdict of the bench
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("xcheck:") or line.startswith("XCHECK"):
            say("  " + line)
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    passed = bool(lines) and any(line == "XCHECK PASS" for line in lines)
    say("simulation ended with status %d after %.1f s" % (status, seconds))
    if status != 0 and not failures:
        raise CheckError("simulator exited with %d and no verdict, see %s" % (status, log_path))
    if not passed and not failures:
        raise CheckError("the bench gave no verdict, see " + log_path)
    return passed and not failures, failures


# Tie the data input of one reset flop to a constant in a netlist copy
def cut_reset(netlist, cut, copy):
    flop, value = cut
    with open(netlist) as source:
        text = source.read()
    found = re.search(r"(?m)^\s*\w+\s+\\?%s\s*\(" % re.escape(flop), text)
    if not found:
        raise CheckError("self-test: flop %s not found in %s" % (flop, netlist))
    end = text.index(";", found.end())
    instance = text[found.start():end]
    changed = re.sub(r"\.D\(([^)]*)\)", ".D(%s)" % value, instance, count=1)
    if changed == instance:
        raise CheckError("self-test: no D pin on %s" % flop)
    with open(copy, "w") as target:
        target.write(text[:found.start()] + changed + text[end:])
    say("self-test: D of %s tied to %s in %s" % (flop, value, copy))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {top} and {work} in place of the file list, top and folder")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--self-test", action="store_true",
                        help="cut the input of one reset flop in a netlist copy and expect unknown outputs")
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    work = os.path.join(build, "verif", "xcheck", options.level)
    settings = LEVELS[options.level]

    try:
        if not options.self_test:
            passed, failures = run(options.level, build, options.simulator, options.timeout, work,
                                   settings["reset"])
            say("%s: %s" % (options.level, "no control output unknown after reset" if passed else "FAIL"))
            return 0 if passed else 1

        # a reset that never reaches the flops must leave an output unknown
        passed, failures = run(options.level, build, options.simulator, options.timeout, work + "_selftest",
                               settings["reset"], cut=settings["cut"])
        unknown = [line for line in failures if re.search(r"is unknown", line)]
        if unknown:
            say("self-test: the cut reset left outputs unknown, as intended: " + unknown[0])
            return 0
        say("self-test FAILED: the cut reset was not detected")
        return 1
    except CheckError as error:
        say("FAIL " + str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
