# Engine bench against mutants made by hand

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RUN_LIMIT_S = 120

# Each change as the sign-off draw made it in one engine of the top
MUTANTS = {
    "loader_ready_in_reset": ("rtl/fec_engine_loader.v",
                              "        if (reset || restart)\n            in_ready <= 1'b0;",
                              "        if (reset || restart)\n            in_ready <= 1'b1;"),
    "monitor_next_offset": ("rtl/fec_engine_monitor.v",
                            "if (norm_valid) begin",
                            "if (!norm_valid) begin"),
    "loader_taken_accept": ("rtl/fec_engine_loader.v",
                            "wire taken_accept = !loaded &&",
                            "wire taken_accept = loaded &&"),
}


def build(name, source, old, new, folder, cells):
    # Copy the engine's RTL with one change and build the bench on it
    design = json.loads((ROOT / "designs" / "fec_engine.json").read_text())
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    for path in design["files"]:
        shutil.copy(ROOT / path, rtl / pathlib.Path(path).name)
    target = rtl / pathlib.Path(source).name
    text = target.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"{name}: the text to change occurs {text.count(old)} times in {source}")
    target.write_text(text.replace(old, new))
    macros = [ROOT / "tb" / "macros" / f"{macro}.v" for macro in design["macros"]]
    files = [ROOT / "tb" / "fec_engine_tb.sv"] + [rtl / pathlib.Path(path).name for path in design["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--build-jobs", "4", "--top-module", "fec_engine_tb", "-Mdir", str(folder / "obj"), "-o", "bench"]
    command += [str(path) for path in files + macros] + [cells]
    log = folder / "build.log"
    with log.open("w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"{name}: the bench did not build, see {log}")
    return folder / "obj" / "bench"


def run(binary, plusargs, log):
    try:
        result = subprocess.run([str(binary)] + plusargs + ["+period_ns=1"], cwd=ROOT, capture_output=True,
                                text=True, timeout=RUN_LIMIT_S)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "BENCH FAIL: time-out"
    log.write_text(text)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    first = next((line for line in lines if "BENCH FAIL" in line), "")
    return passed, first


def main():
    parser = argparse.ArgumentParser(description="Run the engine bench on hand-made mutants, which it must catch.")
    parser.add_argument("--build", default=str(ROOT / "build" / "engine_mutants"))
    parser.add_argument("--cells", required=True, help="the kit's Verilog models of the sequential cells")
    parser.add_argument("runs", nargs="+", help="runs as test=NAME,seed=N")
    args = parser.parse_args()
    missed = 0
    for name, (source, old, new) in MUTANTS.items():
        folder = pathlib.Path(args.build) / name
        if folder.exists():
            shutil.rmtree(folder)
        print(f"engine-mutants: {name}, {source} changed, building", flush=True)
        binary = build(name, source, old, new, folder, args.cells)
        caught = 0
        for entry in args.runs:
            plusargs = ["+" + part for part in entry.split(",")]
            passed, first = run(binary, plusargs, folder / f"{entry}.log")
            caught += not passed
            print(f"engine-mutants: {name} {entry}: {'passed' if passed else 'caught'} {first}", flush=True)
        print(f"engine-mutants: {name} caught by {caught} of {len(args.runs)} runs")
        missed += caught == 0
    print(f"{missed} mutants not caught")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
