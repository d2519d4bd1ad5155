# GDS stream-out

# Run as: klayout -zz -r flow/stream_gds.py -rd def=DEF -rd gds=GDS -rd tech=LYT -rd lefs="LEF ..."
# -rd cell_gds="GDS ..." -rd abstract="NAME ..."
import sys
import pya

lefs = lefs.split()
cell_gds = cell_gds.split()
abstract = set(globals().get("abstract", "").split())

# Read the DEF with the technology's layer map. The LEF paths are absolute, since the technology's own
# paths count from the DEF's folder and vias are lost without warning when they don't resolve.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
print(f"stream: reading {globals()['def']}")
layout.read(globals()["def"], options)
top = layout.top_cell()

# Replace the cell abstracts by their layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    print(f"stream: merging {path}")
    layout.read(path, merge)

# Every instantiated cell must now have a layout, except the macros that ship only an abstract
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.is_empty() is False:
        continue
    if cell.name not in abstract:
        empty.append(cell.name)
if empty:
    print(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Keep one top cell
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds)
print(f"stream: wrote {gds} with top cell {top.name}")
