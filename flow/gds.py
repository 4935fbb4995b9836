# ============================================================================
# gds.py  Stream of the routed chip with the kit's cell layouts
# ============================================================================

import sys

import pya

# Given with -rd: def_file, tech_file, map_file, lef_files, gds_files, top, output

# The LEF paths are made absolute here, since the reader takes a .lyt's paths
# from the DEF's folder and would drop the vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file

routed = pya.Layout()
routed.read(def_file, options)
top_index = routed.cell(top).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The LEF abstracts give way to the kit's layouts. Vias stay as the reader
# made them.
masters = []
for cell in routed.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        masters.append(cell.name)
        cell.clear()

for gds_file in gds_files.split():
    routed.read(gds_file)

chip = pya.Layout()
chip.dbu = routed.dbu
chip.create_cell(top).copy_tree(routed.cell(top_index))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Some of the SRAMs' own subcells are empty in the kit, so only the placed
# masters must have a layout.
errors = 0
for name in masters:
    if chip.cell(name) is None or chip.cell(name).is_empty():
        print(f"[ERROR] cell {name} has no layout")
        errors += 1
for cell in chip.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed under {top}")
        errors += 1

if errors > 0:
    sys.exit(1)

chip.write(output)
print(f"[INFO] {output}: {chip.cells()} cells")
