# Hand-off GDS of the top

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Give each empty memory cell of a merged GDS its LEF outline and pins")
    parser.add_argument("--gds", required=True, help="merged GDS of the top from the flow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--memories", nargs="+", required=True, help="LEF files of the memories")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the merged layout
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit("gds: %s has top cells %s, not %s alone" % (args.gds, " ".join(tops), args.top))
    top = layout.cell(args.top)
    print("gds: read %s, %d cells under %s" % (args.gds, len(top.called_cells()), args.top))

    # find the cells without a layout
    empty = [layout.cell(index) for index in top.called_cells()
             if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
    print("gds: %d cells have no layout: %s" % (len(empty), " ".join(sorted(cell.name for cell in empty)) or "none"))

    # Fill each from its LEF with the outline, pin shapes and labels. The kit ships no layout
    # for these memories, so the placeholder keeps their cell names for the memory vendor's GDS.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [args.tech_lef]
    sources = {}
    for path in args.memories:
        source = db.Layout()
        source.read(path, options)
        for cell in source.each_cell():
            sources[cell.name] = (source, cell, path)
    missing = []
    for cell in empty:
        if cell.name not in sources:
            missing.append(cell.name)
            continue
        source, source_cell, path = sources[cell.name]
        cell.ghost_cell = False
        cell.copy_tree(source_cell)
        layers = sorted(str(source.get_info(index)) for index in source.layer_indexes()
                        if not source_cell.shapes(index).is_empty())
        box = source_cell.dbbox()
        print("gds: %s has no layout in the kit; placeholder %.3f x %.3f um from %s (%s)"
              % (cell.name, box.width(), box.height(), os.path.basename(path), ", ".join(layers)))
    if missing:
        sys.exit("gds: no layout and no LEF for %s" % " ".join(sorted(missing)))

    # write the top cell's tree alone
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # Leave the time stamps out, so that the same layout gives the same file
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print("gds: wrote %s with %d cells under %s" % (args.out, len(top.called_cells()), args.top))


if __name__ == "__main__":
    main()
