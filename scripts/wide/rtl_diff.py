#!/usr/bin/env python3
"""Check that the wide-bank derivative's APP memory is the base's but for its bank memory.

rtl/wide/fec_engine_app.v must equal rtl/fec_engine_app.v line for line outside the block
between the BANK MEMORY BEGIN and END comments (and its first, title line), and the base's
lines in place of the block must instantiate only fec_sram_256x128. A change made to one file
and not to the other fails here.

    rtl_diff.py            check the committed files
    rtl_diff.py --self-test
"""
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BEGIN = "// BANK MEMORY BEGIN"
END = "// BANK MEMORY END"


def split(wide_lines):
    begin = [i for i, line in enumerate(wide_lines) if BEGIN in line]
    end = [i for i, line in enumerate(wide_lines) if END in line]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise ValueError("the derivative holds %d BEGIN and %d END marks" % (len(begin), len(end)))
    return wide_lines[1:begin[0]], wide_lines[end[0] + 1:]


def check(base_path, wide_path):
    base = open(base_path).read().splitlines()
    wide = open(wide_path).read().splitlines()
    try:
        head, tail = split(wide)
    except ValueError as error:
        print("rtl-diff: FAIL %s" % error)
        return 1
    if base[1:1 + len(head)] != head:
        print("rtl-diff: FAIL the lines before the bank memory differ")
        return 1
    if len(tail) and base[len(base) - len(tail):] != tail:
        print("rtl-diff: FAIL the lines after the bank memory differ")
        return 1
    middle = base[1 + len(head):len(base) - len(tail)]
    kinds = set(re.findall(r"^\s*(fec_\w+)\s+u_\w+\s*\(", "\n".join(middle), re.M))
    if kinds != {"fec_sram_256x128"}:
        print("rtl-diff: FAIL the base's bank block instantiates %s" % sorted(kinds))
        return 1
    wide_middle = "\n".join(wide[1 + len(head):len(wide) - len(tail)])
    wide_kinds = set(re.findall(r"^\s*(fec_\w+)\s+u_\w+\s*\(", wide_middle, re.M))
    if wide_kinds != {"fec_sram_256x256"}:
        print("rtl-diff: FAIL the derivative's bank block instantiates %s" % sorted(wide_kinds))
        return 1
    print("rtl-diff: pass, %d lines equal, the bank block differs (%d base lines, %d derivative lines)"
          % (len(head) + len(tail), len(middle), len(wide) - len(head) - len(tail) - 1))
    return 0


def self_test():
    base_path = os.path.join(ROOT, "rtl/fec_engine_app.v")
    wide_path = os.path.join(ROOT, "rtl/wide/fec_engine_app.v")
    if check(base_path, wide_path) != 0:
        print("rtl-diff self-test: FAIL on the committed files")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "fec_engine_app.v")
        text = open(wide_path).read().replace("read_done0 <= enable0 && !write0;",
                                              "read_done0 <= enable0;", 1)
        open(bad, "w").write(text)
        if check(base_path, bad) == 0:
            print("rtl-diff self-test: FAIL, a derivative changed outside its bank block passed")
            return 1
    print("rtl-diff self-test: pass (the committed pair passes, a change outside the block fails)")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    if sys.argv[1:]:
        print(__doc__)
        sys.exit(2)
    sys.exit(check(os.path.join(ROOT, "rtl/fec_engine_app.v"), os.path.join(ROOT, "rtl/wide/fec_engine_app.v")))
