# GDS merge of a routed DEF with the cell layouts

import argparse
import re
import sys

import klayout.db as db


def shapes_of(layout, cell):
    """The cell's own shapes by layer, in a form that compares across layouts."""
    found = {}
    for index in layout.layer_indexes():
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = texts
    return found


def rename_clashes(layout, block):
    """Rename each cell of a block whose name the layout already gives a different drawing.

    The block's vias are drawn by its own run, and the top's run may draw a via of the same name
    with other enclosures. Cells that the layout holds only as placeholders, and cells drawn
    alike, keep their names.
    """
    prefix = block.top_cell().name
    renamed = 0
    for cell in list(block.each_cell()):
        if not layout.has_cell(cell.name) or cell.cell_index() == block.top_cell().cell_index():
            continue
        ours = layout.cell(cell.name)
        if ours.is_ghost_cell() or ours.is_empty() or ours.child_cells() or cell.child_cells():
            continue
        if shapes_of(layout, ours) != shapes_of(block, cell):
            print(f"gds: {cell.name} of block {prefix} differs from the top's, renamed {prefix}_{cell.name}")
            cell.name = f"{prefix}_{cell.name}"
            renamed += 1
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, each with its own cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # read the DEF with the platform's layer map, every cell as an empty placeholder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_cells()} cells under {args.top}")

    # Fill the placeholders from the cell libraries. A block's own copies of the standard cells
    # are skipped, so that each cell keeps the one layout of its library.
    for path in args.gds:
        layout.read(path)
        print(f"gds: read {path}")
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        renamed = rename_clashes(layout, block)
        if renamed:
            block_path = args.out + ".block.gds"
            block.write(block_path)
            path = block_path
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)
        print(f"gds: read block {path}, {renamed} of its cells renamed")

    # every cell needs a layout, but those that may stand empty
    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
                print(f"gds: {cell.name} stands empty")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # write the top cell's tree alone
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # Leave the time stamps out, so that the same layout gives the same file
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
