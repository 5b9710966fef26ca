#!/usr/bin/env python3
"""Check that the base's build holds release 1.4.1's engine layout

Compares the engine's synthesized netlist, final DEF and final netlist in a build with the
checksums of release 1.4.1 (runs/release-1.4.1.sha256), whose engine power and IR passed. The
top's files listed there are left out, since the top's RTL has changed since. A missing file or a
differing one fails.

    base_check.py --build BUILD
    base_check.py --self-test
"""
import argparse
import hashlib
import os
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMS = os.path.join(ROOT, "runs", "release-1.4.1.sha256")


def read_sums(path):
    sums = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            digest, name = line.split()
            if name.startswith("fec_engine/"):
                sums.append((digest, name))
    if not sums:
        raise SystemExit("base-check: %s lists no file" % path)
    return sums


def digest_of(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check(build, sums):
    failed = 0
    for digest, name in sums:
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            print("base-check: FAIL %s is missing" % name)
            failed += 1
        elif digest_of(path) != digest:
            print("base-check: FAIL %s differs from release 1.4.1's" % name)
            failed += 1
        else:
            print("base-check: pass %s equals release 1.4.1's" % name)
    return 1 if failed else 0


def self_test(build, sums):
    """A copy of the build passes, and fails once one DEF line changes."""
    with tempfile.TemporaryDirectory() as folder:
        for _, name in sums:
            os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
            shutil.copy(os.path.join(build, name), os.path.join(folder, name))
        if check(folder, sums) != 0:
            print("base-check self-test: FAIL, the copy did not pass")
            return 1
        path = os.path.join(folder, "fec_engine", "final", "6_final.def")
        with open(path, "a") as handle:
            handle.write("# one line more\n")
        if check(folder, sums) == 0:
            print("base-check self-test: FAIL, a changed DEF passed")
            return 1
    print("base-check self-test: pass")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    sums = read_sums(SUMS)
    sys.exit(self_test(args.build, sums) if args.self_test else check(args.build, sums))
