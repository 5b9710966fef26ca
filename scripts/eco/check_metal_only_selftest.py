# Bad inputs for the base-layer check

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_metal_only.py")


def progress(message):
    print("selftest: %s" % message, flush=True)


# Copy a DEF with one standard cell's component line rewritten.
def copy_def(source, target, rewrite):
    done = None
    inside = False
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and done is None:
                changed = rewrite(line)
                if changed != line:
                    done = (line.strip(), changed.strip())
                    line = changed
            writing.write(line)
    if done is None:
        sys.exit("selftest: no component of %s could be rewritten" % source)
    progress("%s: '%s' became '%s'" % (os.path.basename(target), done[0], done[1]))


def move_cell(line):
    match = re.match(r"(\s*- u_regs\S+ \S+ .*\b(?:PLACED|FIXED) \( )(\d+) (\d+)( \) .*)", line, re.S)
    if not match:
        return line
    return "%s%d %s%s" % (match.group(1), int(match.group(2)) + 54, match.group(3), match.group(4))


def swap_master(line):
    match = re.match(r"(\s*- \S+ )INVx1_(ASAP7_75t_\w+)( .*)", line, re.S)
    if not match:
        return line
    return "%sINVx2_%s%s" % (match.group(1), match.group(2), match.group(3))


# Copy a GDS with one fin shape added in the top cell.
def add_shape(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    layer = layout.layer(2, 0)
    box = top.bbox()
    added = db.Box(box.left + 10000, box.bottom + 10000, box.left + 10100, box.bottom + 10108)
    top.shapes(layer).insert(added)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    progress("%s: fin box %s added in %s" % (os.path.basename(target), added.to_dtype(layout.dbu), top.name))


# Copy a GDS without its fin layer.
def drop_layer(source, target):
    layout = db.Layout()
    layout.read(source)
    layout.delete_layer(layout.find_layer(2, 0))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    progress("%s: fin layer taken out" % os.path.basename(target))


# Replace the value of one option in the check's words.
def with_option(words, option, value):
    words = list(words)
    words[words.index(option) + 1] = value
    return words


def run_check(name, words, expected_status, expected_text):
    started = time.time()
    result = subprocess.run([sys.executable, CHECK] + words, capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = output.strip().splitlines() or ["(no output)"]
    verdict = next((line for line in lines if expected_text in line), lines[-1])
    good = result.returncode == expected_status and expected_text in output
    progress("%-8s exit %d after %.0f s, %s: %s" % (name, result.returncode, time.time() - started,
                                                   "as expected" if good else "NOT AS EXPECTED", verdict))
    if not good:
        print(output)
    return good


def main():
    parser = argparse.ArgumentParser(description="Run the base-layer check on a clean pair and on bad copies")
    parser.add_argument("--work", required=True)
    parser.add_argument("words", nargs=argparse.REMAINDER, help="-- then the check's options for the clean pair")
    args = parser.parse_args()
    words = args.words[1:] if args.words[:1] == ["--"] else args.words
    os.makedirs(args.work, exist_ok=True)
    eco_def = words[words.index("--eco-def") + 1]
    eco_gds = words[words.index("--eco-gds") + 1]

    # make the bad copies
    moved = os.path.join(args.work, "moved.def")
    swapped = os.path.join(args.work, "swapped.def")
    shape = os.path.join(args.work, "shape.gds")
    no_fin = os.path.join(args.work, "no_fin.gds")
    copy_def(eco_def, moved, move_cell)
    copy_def(eco_def, swapped, swap_master)
    add_shape(eco_gds, shape)
    drop_layer(eco_gds, no_fin)

    # run the check on each
    results = [
        run_check("clean", words, 0, "PASS check_metal_only"),
        run_check("moved", with_option(words, "--eco-def", moved), 1, " moved from "),
        run_check("swapped", with_option(words, "--eco-def", swapped), 1, " changed master from INVx1_"),
        run_check("shape", with_option(words, "--eco-gds", shape), 1, "layer fin (2/0) differs"),
        run_check("no fin", with_option(with_option(words, "--eco-gds", no_fin), "--base-gds", no_fin), 2,
                  "layer fin (2/0) is in neither layout"),
    ]
    failed = results.count(False)
    print("%s selftest: %d of %d cases as expected" % ("PASS" if failed == 0 else "FAIL", len(results) - failed, len(results)))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
