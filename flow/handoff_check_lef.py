# Abstract check

# Run as: python3 flow/handoff_check_lef.py LEF PIN_TABLE
import csv
import re
import sys

from handoff_outline import l_shape, overlap_area, read_outline, subtract

lef_path, table_path = sys.argv[1:3]
width, height, notch_x, notch_y = read_outline()
notch = (notch_x, notch_y, width, height)
failures = []


def fail(message):
    failures.append(message)
    print(f"check-lef: {message}")


def polygon_rects(points):
    """Rectangles that tile a rectilinear polygon given by its corners."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
    ys = sorted({y for _, y in points})
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        crossings = sorted(x for x, low, high in edges if low <= y0 and y1 <= high)
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            rects.append((x0, y0, x1, y1))
    return rects


def shapes_of(block):
    """{layer: [rect]} for the RECT and POLYGON statements of a PIN or OBS block."""
    found = {}
    layer = None
    for statement in block.split(";"):
        words = statement.split()
        # A statement may follow PORT or END on its line
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.setdefault(layer, []).append(tuple(numbers[:4]))
        elif words[0] == "POLYGON":
            points = list(zip(numbers[0::2], numbers[1::2]))
            found.setdefault(layer, []).extend(polygon_rects(points))
    return found


try:
    text = open(lef_path).read()
except OSError as error:
    sys.exit(f"check-lef: FAIL, {error}")
print(f"check-lef: reading {lef_path}")

# Outline
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    fail("no SIZE")
elif abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    fail(f"SIZE {size.group(1)} by {size.group(2)} um, the outline is {width} by {height} um")

# Pins
pins = {}
for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
    use = re.search(r"USE (\S+) ;", match.group(2))
    pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes_of(match.group(2)))
obs_match = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
obstructions = shapes_of(obs_match.group(1)) if obs_match else {}
if not pins:
    fail("no PIN")
if not obs_match:
    fail("no OBS section")
print(f"check-lef: {len(pins)} pins, obstructions on {' '.join(sorted(obstructions)) or 'no layer'}")

# Notch free on every layer
for kind, layers in [("obstruction", obstructions)] + [(f"pin {name}", shapes) for name, (_, shapes) in pins.items()]:
    for layer, rects in layers.items():
        area = sum(overlap_area(rect, notch) for rect in rects)
        if area > 0:
            fail(f"{kind} on {layer} covers {area:.3f} um2 of the notch")

# Chip grid layers free
for layer in ("M8", "V8", "M9", "V9", "Pad"):
    if layer in obstructions:
        fail(f"obstruction on {layer}, which the chip's grid needs over the L")

# L obstructed on every routing layer of the block, apart from windows at pins
outline = l_shape(width, height, notch_x, notch_y)
outline_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in outline)
for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    uncovered = subtract(outline, obstructions.get(layer, []))
    near_pins = [(x0 - 0.1, y0 - 0.1, x1 + 0.1, y1 + 0.1)
                 for _, shapes in pins.values() for x0, y0, x1, y1 in shapes.get(layer, [])]
    stray = [rect for rect in uncovered if not any(overlap_area(rect, near) > 0 for near in near_pins)]
    open_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in uncovered)
    if stray:
        x0, y0, x1, y1 = stray[0]
        fail(f"{layer} leaves {len(stray)} openings away from any pin, the first at ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")
    else:
        print(f"check-lef: {layer} obstructed over {100 * (1 - open_area / outline_area):.3f}% of the L, the rest at pins")

# Pins on their edges and layers, as the pin table from the database has them
expected = {}
with open(table_path) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        expected.setdefault(row["pin"], []).append(row)
for name in sorted(set(expected) - set(pins)):
    fail(f"pin {name} is in the pin table and not in the abstract")
for name in sorted(set(pins) - set(expected)):
    fail(f"pin {name} is in the abstract and not in the pin table")

edge_rules = [(r"^core\d_|^clk$|^rst_n$", "south", "M5"), (r"^mgmt_|^scan_", "west", "M4"),
              (r"^ring_", "notch_vertical", "M4"), (r"^VDD$|^VSS$", "top", "M7")]
placed = 0
for name, (use, shapes) in sorted(pins.items()):
    rule = next(((edge, layer) for pattern, edge, layer in edge_rules if re.search(pattern, name)), None)
    if rule is None:
        fail(f"pin {name} matches no edge rule")
        continue
    edge, layer = rule
    if set(shapes) != {layer}:
        fail(f"pin {name} is on {' '.join(sorted(shapes))}, and must be on {layer} alone")
    if name in ("VDD", "VSS") and use != {"VDD": "POWER", "VSS": "GROUND"}[name]:
        fail(f"pin {name} has USE {use}")
    for row in expected.get(name, []):
        if row["edge"] != edge:
            fail(f"pin {name} is on the {row['edge']} edge in the pin table, and must be on the {edge} edge")
        table_rect = tuple(float(row[key]) for key in ("x_min_um", "y_min_um", "x_max_um", "y_max_um"))
        if not any(all(abs(a - b) < 0.0015 for a, b in zip(rect, table_rect)) for rect in shapes.get(row["layer"], [])):
            fail(f"pin {name} has no shape at {table_rect} on {row['layer']} as in the pin table")
    # A signal pin must touch the L's edge that its rule names
    if edge != "top":
        touching = {"south": lambda r: r[1] <= 1e-6, "west": lambda r: r[0] <= 1e-6,
                    "notch_vertical": lambda r: abs(r[2] - notch_x) < 1e-6 and r[1] >= notch_y}[edge]
        if not all(touching(rect) for rect in shapes.get(layer, [])):
            fail(f"pin {name} does not touch the {edge} edge")
    # Obstructions must leave the pin itself open
    for rect in shapes.get(layer, []):
        if any(overlap_area(rect, other) > 0 for other in obstructions.get(layer, [])):
            fail(f"pin {name} is covered by an obstruction on {layer}")
            break
    placed += 1
print(f"check-lef: {placed} pins checked against their edge, layer and the pin table")

if failures:
    print(f"check-lef: FAIL, {len(failures)} problems in {lef_path}")
    sys.exit(1)
print(f"check-lef: PASS, {lef_path} keeps the notch free and the pins on their edges")
