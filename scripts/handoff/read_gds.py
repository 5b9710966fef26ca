# GDS read-back of the hand-off

import argparse
import re
import sys
import tempfile

import klayout.db as db

OUTLINE_TOLERANCE_UM = 0.01


def lef_size(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        raise ValueError("%s has no SIZE for %s" % (path, top))
    return float(size.group(1)), float(size.group(2))


def check(gds, top_name, size, blocks):
    faults = []
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    print("read-back of %s: database unit %g um, top cells %s" % (gds, layout.dbu, " ".join(tops)))
    if tops != [top_name]:
        faults.append("top cells are %s, not %s alone" % (" ".join(tops) or "none", top_name))
    top = layout.cell(top_name)
    if top is None:
        print("FAIL GDS read-back: no cell %s" % top_name)
        return 1
    called = [layout.cell(index) for index in top.called_cells()]
    print("  %d cells under %s, %d in the file" % (len(called), top_name, layout.cells()))
    box = top.dbbox()
    print("  bounding box (%.3f, %.3f) to (%.3f, %.3f) um, %.3f x %.3f um"
          % (box.left, box.bottom, box.right, box.top, box.width(), box.height()))
    if size:
        print("  abstract outline %.3f x %.3f um" % size)
        if abs(box.width() - size[0]) > OUTLINE_TOLERANCE_UM or abs(box.height() - size[1]) > OUTLINE_TOLERANCE_UM:
            faults.append("bounding box %.3f x %.3f um differs from the abstract's %.3f x %.3f um"
                          % (box.width(), box.height(), size[0], size[1]))
    empty = sorted(cell.name for cell in called if cell.is_empty() or cell.is_ghost_cell())
    if empty:
        faults.append("%d cells have no shapes: %s" % (len(empty), " ".join(empty[:20])))

    # count the block copies placed in the top
    for name, expected in blocks.items():
        cell = layout.cell(name)
        copies = 0
        if cell is not None:
            for instance in top.each_inst():
                if instance.cell_index == cell.cell_index():
                    copies += instance.size()
        print("  %s placed %d times in %s" % (name, copies, top_name))
        if copies != expected:
            faults.append("%s placed %d times, not %d" % (name, copies, expected))
    for cell in sorted(called, key=lambda c: c.name):
        if cell.name.startswith("fake"):
            outline = cell.dbbox()
            print("  memory %s, %.3f x %.3f um, placeholder" % (cell.name, outline.width(), outline.height()))
    for fault in faults:
        print("  FAULT %s" % fault)
    print("%s GDS read-back of %s: %d faults" % ("FAIL" if faults else "PASS", top_name, len(faults)))
    return 1 if faults else 0


# Write a small GDS with one placed cell, empty if asked.
def probe_gds(path, empty):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")
    child = layout.create_cell("leaf")
    layer = layout.layer(40, 0)
    top.shapes(layer).insert(db.Box(0, 0, 20000, 10000))
    if not empty:
        child.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(2000, 2000))))
    layout.write(path)


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, empty, expected in (("every cell drawn", False, 0), ("an empty cell", True, 1)):
            path = scratch + "/probe.gds"
            probe_gds(path, empty)
            print("\nself-test case: %s" % name)
            result = check(path, "probe", (20.0, 10.0), {"leaf": 1})
            if result != expected:
                print("self-test case %s: exit %d, expected %d" % (name, result, expected))
                failures += 1
    print("self-test: %s" % ("every case as expected" if not failures else "%d cases wrong" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and check its top, cells and outline")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--lef", help="abstract whose SIZE the bounding box must match")
    parser.add_argument("--blocks", nargs="*", default=[], help="NAME=COPIES of hardened blocks in the top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.gds and args.top):
        parser.error("--gds and --top, or --self-test, are needed")
    try:
        size = lef_size(args.lef, args.top) if args.lef else None
        blocks = {name: int(count) for name, count in (entry.split("=") for entry in args.blocks)}
        return check(args.gds, args.top, size, blocks)
    except (OSError, ValueError, RuntimeError) as error:
        print("CANNOT RUN GDS read-back: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
