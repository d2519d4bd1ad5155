# GDS check

# Run as: klayout -zz -r flow/handoff_gds.py -rd gds=GDS -rd out=GDS -rd report=TSV -rd abstract="NAME ..."
# The DEF reader draws the notch's placement blockage as one box on a layer of its own choosing (31/0 here),
# which no layer map names, so that box is taken out of the copy. The die area box (235/0) stays.
import subprocess
import sys

import pya

abstract = set(globals().get("abstract", "").split())
result = subprocess.run(["tclsh"], input='source flow/outline.tcl; puts "$die_width $die_height $notch_x $notch_y"',
                        capture_output=True, text=True, check=True)
width, height, notch_x, notch_y = (float(word) for word in result.stdout.split())
failures = []

layout = pya.Layout()
layout.read(gds)
print(f"handoff-gds: read {gds}, database unit {layout.dbu} um")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["task_manager"]:
    failures.append(f"top cells {tops}, and task_manager must be the only one")
top = layout.cell("task_manager")
if top is None:
    sys.exit("handoff-gds: FAIL, no cell task_manager")

# Outline
box = top.dbbox()
print(f"handoff-gds: top cell spans ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
    failures.append(f"the layout reaches outside the die of {width} by {height} um")

# Take out the placement blockage's box
notch_box = pya.DBox(notch_x, notch_y, width, height).to_itype(layout.dbu)
die_box = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
kept_markers = set()
for layer_index in layout.layer_indexes():
    boxes = [shape for shape in top.shapes(layer_index).each() if shape.is_box()]
    if len(boxes) == 1 and top.shapes(layer_index).size() == 1:
        if boxes[0].box == notch_box and all(
                layout.cell(index).shapes(layer_index).is_empty() for index in top.called_cells()):
            print(f"handoff-gds: removed the placement blockage box on {layout.get_info(layer_index)}")
            top.shapes(layer_index).clear()
        elif boxes[0].box == die_box and str(layout.get_info(layer_index)) == "235/0":
            kept_markers.add(layer_index)

# Nothing in the notch, on any layer
notch = pya.DBox(notch_x + 0.001, notch_y + 0.001, width - 0.001, height - 0.001).to_itype(layout.dbu)
in_notch = {}
for layer_index in layout.layer_indexes():
    if layer_index in kept_markers:
        continue
    shapes = top.begin_shapes_rec_overlapping(layer_index, pya.Box(notch))
    while not shapes.at_end():
        info = layout.get_info(layer_index)
        in_notch[str(info)] = in_notch.get(str(info), 0) + 1
        shapes.next()
for layer, count in sorted(in_notch.items()):
    failures.append(f"{count} shapes on layer {layer} lie in the notch")
if not in_notch:
    print("handoff-gds: no shape in the notch on any layer")

# Cells with and without a layout
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
empty = sorted(name for name in used if layout.cell(name).is_empty() or layout.cell(name).bbox().empty())
macros = sorted(name for name in used if name in abstract)
with open(report, "w") as handle:
    handle.write("cell\tinstances\tlayout\n")
    for name in macros:
        cell = layout.cell(name)
        instances = sum(1 for _ in top.each_inst() if _.cell.name == name)
        kind = "abstract" if not cell.is_empty() else "empty"
        handle.write(f"{name}\t{instances}\t{kind}\n")
        print(f"handoff-gds: {name}, {instances} instances, drawn from its LEF ({kind})")
stray = [name for name in empty if name not in abstract]
if stray:
    failures.append(f"{len(stray)} cells have no layout: {' '.join(stray[:10])}")
print(f"handoff-gds: {len(used)} cells used, {len(used) - len(macros)} with their own layout")

for failure in failures:
    print(f"handoff-gds: {failure}")
if failures:
    print("handoff-gds: FAIL")
    sys.exit(1)
layout.write(out)
print(f"handoff-gds: PASS, wrote {out}")
