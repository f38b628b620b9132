import re

import klayout.db as db

# DESIGN
# Cells are read from the kit's layouts by the names in their LEF FOREIGN lines; the LEF views only
# stand in for cells that no layout holds, and those are refused below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layout_files = gds_files.split()
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# BOND PAD
# The bond pad's shapes are moved flat into the LEF's frame, whose origin is the lower left corner
# (the kit's script draws the pad about its centre). The framed cell is also written alone as the
# bond pad's own layout.
pad_layout = db.Layout()
pad_layout.read(bond_pad)
pad = pad_layout.top_cell()
bond = layout.cell(pad.name)
if bond is None:
    raise SystemExit(f"the design holds no cell {pad.name}")
bond.clear()
flat = layout.create_cell(pad.name + "_flat")
flat.copy_tree(pad)
flat.flatten(True)
shift = db.Trans(-pad.bbox().left, -pad.bbox().bottom)
for index in layout.layer_indexes():
    bond.shapes(index).insert(flat.shapes(index), shift)
flat.delete()

framed = db.Layout()
framed.dbu = layout.dbu
framed.create_cell(bond.name).copy_tree(bond)
framed.write(bond_pad_output)

# CHECKS
# A cell left empty is a LEF view that no layout replaced. The SRAM layouts hold empty placeholder
# cells of their own, which are no fault.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
if empty:
    raise SystemExit("cells without layout: " + " ".join(sorted(empty)))

layout.write(output)
print(f"STREAM {output}: top cell {top.name}, {top.dbbox()}")
