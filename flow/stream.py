import sys

import pya

# lefdef layer names and datatypes come from the platform's technology file,
# but its LEF paths count from the DEF's folder, so the LEFs are named here
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell abstracts give way to the cells' own layout; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(gds_file)
print(f"stream: wrote {gds_file}")
