import re
import sys

import pya

# Globals from the command line (klayout -rd): tech_file, lef_files, gds_files, def_file, top,
# out_file, allow_empty.

# DEF WITH THE PLATFORM'S LAYER MAP
# LEF files are given with absolute paths, because the technology file would look for them
# relative to the DEF and drop every via it cannot find with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Cells built from LEF are emptied and filled again from the library GDS. Vias that the DEF
# reader made from the technology LEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# A cell without layout is an error unless it is a macro that ships none.
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"STREAM: {cell.name} has no layout and stays a black box")
        else:
            print(f"STREAM: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"STREAM: {cell.name} is not placed under {top}")
        errors += 1

stream.write(out_file)
print(f"STREAM: {out_file} written with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
