# Mutant equivalence proofs

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tb" / "formal"
TIME_LIMIT_S = 300

PROOFS = {
    "lane_start_index": {
        "source": "rtl/fec_engine_lane.v",
        "module": "fec_engine_lane",
        "old": "wire [4:0] start_index = select_first ? 5'd0 : index;",
        "new": "wire [4:0] start_index = index;",
        "harness": "lane_start_index.sv",
        "top": "lane_start_index_proof",
        "evert": [],
        "support": [],
    },
    "signs_read_done": {
        "source": "rtl/fec_engine_signs.v",
        "module": "fec_engine_signs",
        "old": "        if (reset)\n            read_done <= 1'b0;\n        else\n            read_done <= enable && !write;",
        "new": "        read_done <= enable && !write;",
        "harness": "signs_read_done.sv",
        "top": "signs_read_done_proof",
        "evert": ["u_sign"],
        "support": ["rtl/fec_clock_gate.v", "tb/formal/icg_model.v", "tb/formal/sram_stub.v"],
    },
    # The changed compare is proved equal to the original in every state that
    # the original reaches, which makes the two machines step alike.
    "stager_last_word": {
        "source": "rtl/fec_stager.v",
        "module": "fec_stager",
        "old": None,
        "new": None,
        "harness": "stager_last_word.sv",
        "top": "stager_last_word_proof",
        "evert": ["u_input0", "u_input1"],
        "expose": ["read_pointer", "engine_left"],
        "engine": "smtbmc yices",
        "depth": 6,
        "support": ["rtl/fec_clock_gate.v", "rtl/fec_top_arbiter.v", "tb/formal/icg_model.v",
                    "tb/formal/sram_stub.v"],
    },
}

# Changes that reach the ports, which each harness must refute
SELF_TEST = {
    "lane_r2_clamp": dict(PROOFS["lane_start_index"],
                          old="(offset2[5:4] != 2'b00) ? 4'd15 : offset2[3:0];",
                          new="(offset2[5:4] != 2'b00) ? 4'd13 : offset2[3:0];"),
    "signs_read_after_write": dict(PROOFS["signs_read_done"],
                                   old="            read_done <= enable && !write;",
                                   new="            read_done <= enable;"),
    "stager_pointer_start": dict(PROOFS["stager_last_word"],
                                 old="read_pointer <= {8'd144, 8'd96, 8'd48, 8'd0};",
                                 new="read_pointer <= {8'd200, 8'd96, 8'd48, 8'd0};"),
}


def mutate(proof, folder):
    # Copy the module with the change made once; a miter keeps the original
    # beside a renamed copy, an invariant proof takes the copy alone
    text = (ROOT / proof["source"]).read_text()
    if proof["old"] is None:
        return [ROOT / proof["source"]], [proof["module"]]
    if text.count(proof["old"]) != 1:
        raise SystemExit(f"proof: the text to change occurs {text.count(proof['old'])} times in {proof['source']}")
    text = text.replace(proof["old"], proof["new"])
    if "expose" in proof:
        path = folder / pathlib.Path(proof["source"]).name
        path.write_text(text)
        return [path], [proof["module"]]
    text, renamed = re.subn(rf"\bmodule\s+{proof['module']}\b", f"module {proof['module']}_mutant", text)
    if renamed != 1:
        raise SystemExit(f"proof: module {proof['module']} not found in {proof['source']}")
    path = folder / f"{proof['module']}_mutant.v"
    path.write_text(text)
    return [ROOT / proof["source"], path], [proof["module"], proof["module"] + "_mutant"]


def write_job(name, proof, folder, designs, modules):
    support = [ROOT / path for path in proof["support"]]
    sources = support + designs
    evert = " ".join(f"{module}/c:{cell}" for module in modules for cell in proof["evert"])
    expose = " ".join(f"{module}/w:{wire}" for module in modules for wire in proof.get("expose", []))
    lines = ["[options]", "mode prove", "multiclock on", f"depth {proof.get('depth', 20)}", "",
             "[engines]", proof.get("engine", "abc pdr"), "", "[script]"]
    lines += [f"read_verilog -sv -formal {path.name}" for path in sources]
    lines += ["proc"]
    if expose:
        lines += [f"expose {expose}"]
    if evert:
        lines += [f"expose -evert {evert}"]
    lines += [f"read_verilog -sv -formal {proof['harness']}",
              f"hierarchy -check -top {proof['top']}",
              "proc", "flatten", "opt_clean",
              # Start both copies from zeros, as the sign-off proof does
              "clk2fflogic", "setundef -zero -init", "", "[files]"]
    lines += [str(path) for path in sources] + [str(FORMAL / proof["harness"])]
    job = folder / f"{name}.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def run(name, proof, build, expect):
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    designs, modules = mutate(proof, folder)
    job = write_job(name, proof, folder, designs, modules)
    print(f"proof {name}: proving {proof['top']} with sby in {folder}", flush=True)
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        print(f"proof {name}: FAIL, no answer within {TIME_LIMIT_S} s")
        return False
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = (folder / name / "status").read_text().split()[0] if (folder / name / "status").exists() else "ERROR"
    seconds = time.time() - start
    if status == expect:
        print(f"proof {name}: {status} as expected, {seconds:.0f} s")
        return True
    print(f"proof {name}: FAIL, sby gave {status} where {expect} was expected, {seconds:.0f} s; "
          f"see {folder / 'sby.log'}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent at their module's ports.")
    parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--self-test", action="store_true", help="refute a change that reaches the ports")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    table = SELF_TEST if args.self_test else PROOFS
    expect = "FAIL" if args.self_test else "PASS"
    names = args.names or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        print(f"proof: unknown names {unknown}")
        return 1
    passed = sum(run(name, table[name], build, expect) for name in names)
    print(f"{passed} of {len(names)} proofs gave the expected answer")
    return 0 if passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
