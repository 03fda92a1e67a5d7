# GDS of a final DEF with the layouts of its cells: klayout -zz -r flow/stream.py -rd NAME=VALUE ...
#   TECH: the platform's .lyt (layer map and DEF options); LEFS, GDS: lists separated by spaces;
#   DEF, TOP, OUT; ALLOW_EMPTY: cells that may stay without a layout (a regular expression)
import re
import sys

import pya


def main():
    lefs = LEFS.split()
    layouts = GDS.split()
    technology = pya.Technology()
    technology.load(TECH)
    options = technology.load_layout_options
    # The .lyt names its LEF files relative to the DEF's folder; absolute paths keep the vias from any folder.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(DEF, options)
    top = layout.cell(TOP)
    if top is None:
        print(f"stream: no cell {TOP} in {DEF}")
        return 1

    # Cells keep the DEF's placements; their content comes from the cell layouts alone. The first file that
    # holds a cell gives it, so a block's copies of the kit cells do not add to them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in layouts:
        layout.read(path, merge)

    # Only the top cell's tree is written
    result = pya.Layout()
    result.dbu = layout.dbu
    written = result.create_cell(TOP)
    written.copy_tree(top)

    pattern = globals().get("ALLOW_EMPTY", "")
    allowed = re.compile(pattern) if pattern else None
    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == written.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    result.write(OUT)
    print(f"stream: wrote {OUT}, {result.cells()} cells")
    return 0


sys.exit(main())
