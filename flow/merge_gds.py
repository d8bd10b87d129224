# ----------------------------------------------------------------------------
# merge_gds.py
# Final DEF streamed to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------
"""Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd top=TOP
-rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=REGEX

The DEF is read with the kit's layer map and every LEF given, the cells that
the reader made from the LEF views are emptied, and the cell GDS files fill
them. A cell left empty is an error unless its name matches the empty
pattern, which names the macros that have no layout.
"""
import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # The LEF paths of the technology file count from the DEF's folder, so
    # each one is given here in full, or the vias are lost.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"{def_file}: no cell {top}")

    # Vias stay as the reader drew them. Every other cell is taken from the
    # kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cells.split():
        layout.read(path)

    # Only the top and what it places go into the file.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    allowed = re.compile(empty) if empty else None
    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(1)

    merged.write(out)
    print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")


def_file = globals()["def"]
main()
