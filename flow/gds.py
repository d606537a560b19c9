# Routed DEF merged with the cells' and SRAMs' layouts into one GDS:
# klayout -zz -r flow/gds.py -rd in_def=DEF -rd out_gds=GDS -rd top_name=TOP -rd tech_file=LYT -rd map_file=MAP
#   -rd lef_files='LEF ...' -rd cell_files='GDS ...'

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths in the technology count from the DEF's folder, so the views are given with their full paths here.
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds: {top_name} not found in {in_def}")

# Abstract views of the cells give way to their drawn layouts. Vias and fill that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in cell_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top_cell)

# Every cell below the top must have a drawn layout, and nothing may float beside the top. The SRAM's own layout holds
# a few empty bit-cell frames, which pass only because they are empty in the kit's file too.
kit_empty = set()
for path in cell_files.split():
    kit = pya.Layout()
    kit.read(path)
    kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
orphans = sorted(cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0)
for name in empty:
    print(f"gds: empty cell {name}" + (", as in the kit's layout" if name in kit_empty else ""))
for name in orphans:
    print(f"gds: orphan cell {name}")
if set(empty) - kit_empty or orphans:
    sys.exit(1)

merged.write(out_gds)
print(f"gds: {merged.cells()} cells, {len(empty)} of them empty in the kit too, written to {out_gds}")
