import re
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# the technology names its LEF relative to the DEF's folder, so every LEF is given here by its full path
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cells from the LEF views give way to their GDS; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# cells without a GDS stay empty, as black boxes, when their name is allowed
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed.match(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    raise SystemExit(f"{errors} cells without layout")
merged.write(gds_file)
print(f"wrote {gds_file}")
