import re
import sys

import pya

# klayout -zz -r merge_gds.py -rd tech=LYT -rd def_file=DEF -rd lefs="..." -rd gds="..."
#   -rd top=NAME -rd allow_empty=REGEX -rd out=GDS


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # the technology names its LEF relative to the DEF; vias are lost if that path misses
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # cell views from the LEF give way to the cells' own layout
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds.split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    allowed = re.compile(allow_empty)
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(1)

    # no time stamps, so that the same database always streams to the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(out, options)
    print(f"merge_gds: {out} with {merged.cells()} cells")


main()
