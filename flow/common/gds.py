import re

import pya

# Variables come from klayout -rd: tech_file, lef_files, gds_files, def_file,
# design and out_file, and at a level with hardened blocks block_files and
# allow_empty.
block_files = globals().get("block_files", "")
allow_empty = globals().get("allow_empty", "")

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

# hardened blocks
# A block's own GDS holds copies of the standard cells and vias, which must
# not be drawn twice. Its abstract is renamed, the GDS is read with cells of
# known names skipped, and the instances are moved to the block's layout.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_files.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        raise SystemExit(f"block {name} of {path} is not placed in {design}")
    abstract.name = f"{name}_abstract"
    layout.read(path, skip)
    block = layout.cell(name)
    moved = 0
    for instance in list(layout.cell(design).each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            moved += 1
    layout.delete_cell(abstract.cell_index())
    print(f"block {name}: {moved} instances from {path}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

empty_allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"[WARNING] cell {cell.name} has no layout")
        else:
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    raise SystemExit(f"{errors} faults, no GDS written")

merged.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")
