# Own check: M4 horizontal spacing (the deck's M4.S.2, 40 nm between facing upright edges) of the design's
# metal, with the spacing inside the kit's SRAM abstracts left out
#
# Run as: klayout -b -r flow/check_m4_spacing.py -rd gds=GDS -rd macros="NAME ..." [-rd report=FILE]
#         [-rd bad=1]
#
# The kit's abstracts of fakeram_256x64 and fakeregfile_128x64 put each signal pin 24 nm from the macro's own
# VDD or VSS strap on M4, so the sign-off's drc counts M4.S.2 markers that lie wholly inside the macros and
# that no block with these macros can remove. This check applies the same rule to all M4 of the GDS and again
# to the macros' M4 alone, and fails on every marker edge of the first that the second does not have: a wire,
# pin or cell of the design too close to another shape, or to a macro's. With bad=1 it first adds one M4 shape
# 24 nm beyond the end of a routed wire, so that the check can be seen to fail.
import sys
import pya

macro_names = set(globals().get("macros", "").split())
report_path = globals().get("report", "")
bad = globals().get("bad", "0") == "1"
if not macro_names:
    print("check-m4: no macro names given")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
# M4 as drawn (40/0), as pins (40/251) and as the macro abstracts' other shapes (40/2), as the sign-off's drc
# counts them
m4_layers = [index for index in layout.layer_indexes()
             if layout.get_info(index).layer == 40 and layout.get_info(index).datatype in (0, 2, 251)]
if not m4_layers:
    print("check-m4: no M4 layer (40/0, 40/2, 40/251) in the GDS")
    sys.exit(1)
dbu = layout.dbu
distance = int(round(0.040 / dbu))


def markers(region):
    pairs = region.space_check(distance, False, pya.Region.Projection)
    return pairs.edges().with_angle(90, False)


# M4 of the macros, each instance placed as in the top cell
macro_m4 = pya.Region()
placed = 0
for inst in top.each_inst():
    cell = layout.cell(inst.cell_index)
    if cell.name not in macro_names:
        continue
    shapes = pya.Region()
    for layer in m4_layers:
        shapes += pya.Region(cell.begin_shapes_rec(layer))
    if inst.is_regular_array():
        print(f"check-m4: macro instance of {cell.name} is an array")
        sys.exit(1)
    macro_m4 += shapes.transformed(inst.cplx_trans)
    placed += 1
if placed == 0 or macro_m4.is_empty():
    print("check-m4: no macro instance with M4 shapes found")
    sys.exit(1)

all_m4 = pya.Region()
for layer in m4_layers:
    all_m4 += pya.Region(top.begin_shapes_rec(layer))

if bad:
    # One M4 shape on the track of a routed wire, 24 nm beyond its end, where the track is otherwise free
    gap = int(round(0.024 / dbu))
    length = int(round(0.100 / dbu))
    added = None
    for shape in top.shapes(layout.layer(40, 0)).each():
        box = shape.bbox()
        extra = pya.Box(box.right + gap, box.bottom, box.right + gap + length, box.top)
        if all_m4.interacting(pya.Region(extra.enlarged(distance, 0))).count() == 1:
            added = extra
            break
    if added is None:
        print("check-m4: no place found for the bad shape")
        sys.exit(1)
    top.shapes(layout.layer(40, 0)).insert(added)
    all_m4.insert(added)
    print(f"check-m4: added a bad shape at {added.left * dbu:.3f},{added.bottom * dbu:.3f} um")

all_markers = markers(all_m4)
macro_markers = markers(macro_m4)
design_markers = all_markers - macro_markers

print(f"check-m4: {placed} macro instances, {all_m4.count()} M4 shapes")
print(f"check-m4: M4.S.2 marker edges over all M4 {all_markers.count()}, inside the macros {macro_markers.count()}, "
      f"left to the design {design_markers.count()}")
lines = []
for edge in design_markers.each():
    lines.append(f"M4.S.2 {edge.p1.x * dbu:.3f} {edge.p1.y * dbu:.3f} {edge.p2.x * dbu:.3f} {edge.p2.y * dbu:.3f}")
if report_path:
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + ("\n" if lines else ""))
for line in lines[:20]:
    print(f"check-m4: {line}")
if design_markers.count() > 0:
    print("check-m4: FAIL")
    sys.exit(1)
print("check-m4: PASS")
