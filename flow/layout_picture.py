# Layout picture for the README

# Run as: klayout -zz -r flow/layout_picture.py -rd def=DEF -rd png=PNG -rd lefs="LEF ..." [-rd width=PIXELS]
import re
import pya

size = int(globals().get("width", "900"))
print(f"layout picture: reading {globals()['def']}")

# Sizes of the masters
masters = {}
macros = set()
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                macros.add(name)

# Die, notch and placed instances from the DEF
units = 1000.0
die = None
notch = None
cells = []
blocks = []
section = None
with open(globals()["def"]) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "BLOCKAGES" and notch is None and "RECT" in words:
            numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
            notch = [value / units for value in numbers[:4]]
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            master = words[2]
            if not match or master not in masters:
                continue
            if re.match(r"(FILLER|DECAP|TAPCELL)", master):
                continue
            x, y = float(match.group(2)) / units, float(match.group(3)) / units
            width, height = masters[master]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            (blocks if master in macros else cells).append((x, y, x + width, y + height))
if die is None:
    raise SystemExit("layout picture: no DIEAREA in the DEF")
print(f"layout picture: {len(cells)} cells and {len(blocks)} macros")

# Draw the die, the notch, the cells and the macros on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_die = layout.layer(1, 0)
layer_cells = layout.layer(2, 0)
layer_macros = layout.layer(3, 0)
layer_notch = layout.layer(4, 0)
top.shapes(layer_die).insert(pya.DBox(*die))
if notch:
    top.shapes(layer_notch).insert(pya.DBox(*notch))
for box in cells:
    top.shapes(layer_cells).insert(pya.DBox(*box))
for box in blocks:
    top.shapes(layer_macros).insert(pya.DBox(*box))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
colours = {layer_die: ("#ffffff", "#000000"), layer_notch: ("#f4d9b0", "#e08000"),
           layer_cells: ("#909090", "#909090"), layer_macros: ("#2050b0", "#102860")}
for layer, (fill, frame) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, size, int(size * (die[3] - die[1]) / (die[2] - die[0])) + 8)
print(f"layout picture: wrote {png}")
