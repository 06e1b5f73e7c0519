# Streams the final DEF to GDS with the cells' own layouts, in KLayout
# (klayout -zz -r flow/merge_gds.py -rd def_file=... -rd gds_file=... -rd tech=... -rd lefs=... -rd cell_gds=... -rd allow_empty=... -rd top=...)
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF files relative to the DEF's folder, so the DEF
# would lose its vias when read from elsewhere: every LEF is given by its full path.
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
for path in cell_gds.split():
    layout.read(path)

# The cell libraries' unused cells go
top_cell = layout.cell(top)
used = set(top_cell.called_cells()) | {top_cell.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

# Every cell must have a layout, but for the macros that ship none
allowed = re.compile(allow_empty)
empty = []
for cell in layout.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
if empty:
    print(f"merge: {len(empty)} cells without a layout, such as {sorted(empty)[:5]}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"merge: top cells {tops}, expected {top} alone")
    sys.exit(1)

layout.write(gds_file)
print(f"merge: wrote {gds_file} with {layout.cells()} cells")
