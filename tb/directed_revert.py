#!/usr/bin/env python3
"""Revert a mend of the top level in a copy of the RTL, for the self-tests of the directed benches."""

import argparse
import pathlib
import re
import sys

# Each pattern must match exactly once in its file.
REVERSALS = {
    # grants held while restart_hold is high, and every granted word stored
    "reorder": ("fec_reorder.v", [
        (r"(wire \[3:0\] take = out_valid & out_ready) & ~\{4\{dropping\}\};", r"\1;"),
        (r"valid_in & \(~slot_done \| \{4\{restart_hold\}\}\) & ~out_ready", "valid_in & ~slot_done & ~out_ready"),
        (r"wire grant = \|eligible;", "wire grant = |eligible & ~restart_hold;"),
        (r"out_ready <= grant_vector;", "out_ready <= grant_vector & {4{~restart_hold}};"),
    ]),
    # the acknowledge raised on access_done alone
    "apb": ("fec_apb.v", [
        (r"if \(access_done & request_seen & ~cut\)(\s+ack <= 1'b1;)", r"if (access_done)\1"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mend", choices=sorted(REVERSALS))
    parser.add_argument("rtl", type=pathlib.Path, help="folder that holds the copy of rtl/*.v")
    args = parser.parse_args()

    name, substitutions = REVERSALS[args.mend]
    path = args.rtl / name
    text = path.read_text()
    for pattern, replacement in substitutions:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"directed_revert: '{pattern}' matches {count} times in {path}, not once")
        print(f"directed_revert: {name}: '{pattern}' replaced")
    path.write_text(text)


if __name__ == "__main__":
    main()
