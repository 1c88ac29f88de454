import re

import pya

# Variables come from klayout -rd: tech_file, lef_files, gds_files, def_file,
# design and out_file.

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The LEF paths of the technology file count from the DEF's folder, so they
# are replaced by the flow's own list, or the signal vias would be lost.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The cells read from LEF are emptied and taken again from the library's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    raise SystemExit(f"{errors} faults, no GDS written")

merged.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")
