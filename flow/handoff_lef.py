# Abstract over the L

# Run as: python3 flow/handoff_lef.py RAW_LEF LAYERS_TSV OUT_LEF
# OpenROAD's write_abstract_lef -bloat_occupied_layers covers the whole bounding box on every occupied layer,
# the notch too. Its pins are kept, and the obstructions are drawn again: the L alone, on the routing and cut
# layers that it found occupied, with a window of one spacing around each pin so that the chip's router can
# reach the pin from outside.
import csv
import re
import sys

from handoff_outline import l_shape, read_outline, subtract

raw_path, layers_path, out_path = sys.argv[1:4]
width, height, notch_x, notch_y = read_outline()
print(f"handoff-lef: L of {width} by {height} um, notch from x {notch_x} and y {notch_y} um")

# Read the routing and cut layers and their spacing
spacing = {}
with open(layers_path) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        spacing[row["layer"]] = float(row["spacing_um"])

# Split the raw abstract into its header, pins and obstructions
text = open(raw_path).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit("handoff-lef: the raw abstract has no SIZE")
if abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    sys.exit(f"handoff-lef: the raw abstract is {size.group(1)} by {size.group(2)} um, the outline {width} by {height}")
obs_start = text.find("\n  OBS\n")
macro_end = text.find("\nEND task_manager")
if obs_start < 0 or macro_end < 0:
    sys.exit("handoff-lef: the raw abstract has no OBS section or no end of the macro")
head = text[:obs_start + 1]

# Collect the pin shapes on each layer
pin_shapes = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", head, re.M | re.S):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pin_shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
pins = len(re.findall(r"^  PIN ", head, re.M))

# Obstruct the routing and cut layers that the tool found occupied
occupied = re.findall(r"^\s*LAYER (\S+) ;", text[obs_start:macro_end], re.M)
layers = [layer for layer in spacing if layer in occupied]
if not layers:
    sys.exit("handoff-lef: the raw abstract obstructs no routing or cut layer")
print(f"handoff-lef: obstructing {' '.join(layers)}, leaving out {' '.join(sorted(set(occupied) - set(layers)))}")
print(f"handoff-lef: {pins} pins, shapes on {' '.join(sorted(pin_shapes))}")

# Open a window of one spacing around each pin shape
def window(rect, gap):
    x0, y0, x1, y1 = rect
    return (max(0.0, x0 - gap), max(0.0, y0 - gap), min(width, x1 + gap), min(height, y1 + gap))

out = [head.rstrip("\n"), "  OBS"]
shape_count = 0
for layer in layers:
    holes = [window(rect, spacing.get(layer, 0.0)) for rect in pin_shapes.get(layer, [])]
    rects = subtract(l_shape(width, height, notch_x, notch_y), holes)
    out.append(f"    LAYER {layer} ;")
    for x0, y0, x1, y1 in rects:
        out.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    shape_count += len(rects)
out.append("  END")
out.append(text[macro_end + 1:].rstrip("\n"))
with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"handoff-lef: wrote {out_path}, {shape_count} obstruction rectangles on {len(layers)} layers")
