# ============================================================================
# stream_gds.py : DEF to GDS with the kit's cell layouts
# ============================================================================

# Run by KLayout as:
#   klayout -zz -rd tech_file=LYT -rd in_def=DEF -rd lef_files="LEF ..."
#           -rd gds_files="GDS ..." -rd allow_empty=REGEX -rd out_file=GDS
#           -r flow/stream_gds.py
# The variables arrive as globals from -rd.

import re
import sys

import pya


def stream():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    # The platform's technology file names its LEFs relative to a folder of
    # its own, and a wrong path only warns while the vias go missing, so
    # every LEF is given with its full path.
    options.lefdef_config.lef_files = lef_files.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(in_def, options)
    top = layout.cell(layout.top_cell().name)

    # Cells built from LEF abstracts are emptied, so that the kit's GDS
    # supplies their layout. Vias and fill made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()

    for path in gds_files.split():
        layout.read(path)

    # Copy the design's tree alone, which drops the library cells it does
    # not use and keeps every used cell as an instance.
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"stream: ERROR {cell.name} has no layout in the kit's GDS")
            errors += 1
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream: ERROR {cell.name} is an orphan cell")
            errors += 1

    if errors:
        return 1
    result.write(out_file)
    print(f"stream: wrote {out_file}, {result.cells()} cells")
    return 0


sys.exit(stream())
