# ============================================================
# picture_spares.py : placement picture with the spare groups
# ============================================================

# Run as: klayout -zz -r flow/picture_spares.py -rd def=FILE -rd lefs="LEF ..." -rd out=PNG
#         -rd width=PIXELS [-rd crop=X0,Y0,X1,Y1 -rd strips=N]
# Cells are drawn from the DEF's placement and the LEF sizes: blocks and
# macros, standard cells, and the spare cells (names beginning with
# spare_) grown so that each group shows at this scale. A long, low
# crop such as the top's spine is cut into strips stacked west to east
# from the top of the picture down.

import re

import pya

SPARE_GROWTH_UM = 6.0
SKIPPED = re.compile(r"fill|decap|tap|antenna")

# sketch layer: colour, filled
STYLE = {
    "die":   (1, 0x808080, False),
    "block": (2, 0x305080, True),
    "cell":  (3, 0x2f6f3f, True),
    "spare": (4, 0xff4040, True),
}

sizes = {}
for path in lefs.split():
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)

area = pya.DBox(*die)
if globals().get("crop"):
    area = pya.DBox(*[float(value) for value in crop.split(",")])
count = int(globals().get("strips", 1))
strip_width = area.width() / count
strip_step = area.height() * 1.15


def shifted(box):
    # Each shape goes to the strip of its centre, the first strip on top.
    index = min(count - 1, max(0, int((box.center().x - area.left) / strip_width)))
    return box.moved(-index * strip_width, -index * strip_step)


sketch = pya.Layout()
sketch.dbu = 0.001
picture = sketch.create_cell("picture")
layers = {key: sketch.layer(number, 0) for key, (number, _, _) in STYLE.items()}
for index in range(count):
    frame = pya.DBox(area.left, area.bottom, area.left + strip_width, area.top)
    picture.shapes(layers["die"]).insert(frame.moved(0, -index * strip_step))

spares = 0
for name, master, x, y, orient in placed.findall(components):
    if SKIPPED.search(master) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(float(x) / units, float(y) / units, float(x) / units + cell_width, float(y) / units + cell_height)
    if name.startswith("spare_"):
        picture.shapes(layers["spare"]).insert(shifted(box.enlarged(SPARE_GROWTH_UM, SPARE_GROWTH_UM)))
        spares += 1
    elif master.startswith("sg13g2_"):
        picture.shapes(layers["cell"]).insert(shifted(box))
    else:
        picture.shapes(layers["block"]).insert(shifted(box & area) if count > 1 else box)
if spares == 0:
    raise SystemExit("picture_spares: no spare cell in the DEF")

# drawing, spares in front
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(sketch)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
colours = {number: (colour, filled) for number, colour, filled in STYLE.values()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour, filled = colours[properties.source_layer]
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()

box = pya.DBox(area.left, area.top - (count - 1) * strip_step - area.height(), area.left + strip_width, area.top)
box = box.enlarged(10, 10)
pixels = int(width)
view.zoom_box(box)
view.save_image(out, pixels, max(1, int(pixels * box.height() / box.width())))
print(f"picture_spares: {spares} spare cells drawn into {out}")
