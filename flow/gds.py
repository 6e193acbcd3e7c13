# ============================================================
# gds.py : final DEF to GDS, merged with cell layouts
# ============================================================
# klayout -zz -r flow/gds.py -rd design_def=D -rd lefs="L ..." -rd layouts="G ..."
#         -rd layer_map=M -rd top=T -rd out=O

import sys

import klayout.db as db

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

lef_files = lefs.split()
layout_files = layouts.split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_fills = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.dbu = 0.001

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

layout = db.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds.py: {design_def} holds no cell {top}")

# ------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------

# Cells that the DEF placed were drawn from their LEF views; each is
# replaced by its layout, and every cell the design does not use is
# dropped.
used = set()
for index in design.each_child_cell():
    used.add(layout.cell(index).name)
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layout_files:
    layout.read(path, merge)

missing = sorted(name for name in used
                 if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds.py: no layout for {len(missing)} cell(s), e.g. {missing[:5]}")

for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

if len(layout.top_cells()) != 1:
    sys.exit("gds.py: more than one top cell left")

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"FLOW-GDS: {out} with {layout.cells()} cells")
