# ============================================================
# picture_cells.py : die picture of cells, blocks and pins
# ============================================================

# Run as: klayout -zz -r flow/picture_cells.py -rd gds=FILE -rd out=PNG -rd width=PIXELS
# The supply straps cover the whole die, so the picture is drawn from a
# sketch of the GDS instead: each cell's outline, filled, the blocks'
# outlines with their own cells and macros, and the top's signal pins,
# grown so that they show at this scale. No wire is drawn.

import pya

PIN_LAYERS = (30, 50)
PIN_DATATYPE = 2
PIN_GROWTH_UM = 12.0

# sketch layer: colour, filled
STYLE = {
    "die":         (1, 0x808080, False),
    "block":       (2, 0x5070b0, False),
    "top_cell":    (3, 0xe0c040, True),
    "block_cell":  (4, 0x40a060, True),
    "macro":       (5, 0x305080, True),
    "pin":         (6, 0xff5050, True),
}


def is_skipped(name):
    return name.startswith("VIA") or "_fill_" in name or "antenna" in name


source = pya.Layout()
source.read(gds)
top = source.top_cell()

sketch = pya.Layout()
sketch.dbu = source.dbu
picture = sketch.create_cell(top.name)
layers = {key: sketch.layer(number, 0) for key, (number, _, _) in STYLE.items()}

# cells and blocks
picture.shapes(layers["die"]).insert(top.bbox())
for inst in top.each_inst():
    child = inst.cell
    if is_skipped(child.name):
        continue
    if child.name.startswith("sg13g2_"):
        picture.shapes(layers["top_cell"]).insert(inst.bbox())
        continue
    picture.shapes(layers["block"]).insert(inst.bbox())
    for inner in child.each_inst():
        if is_skipped(inner.cell.name):
            continue
        kind = "block_cell" if inner.cell.name.startswith("sg13g2_") else "macro"
        picture.shapes(layers[kind]).insert(inner.bbox().transformed(inst.trans))

# pins of the top
growth = int(PIN_GROWTH_UM / source.dbu)
for info in source.layer_infos():
    if info.layer in PIN_LAYERS and info.datatype == PIN_DATATYPE:
        for shape in top.shapes(source.layer(info)).each():
            picture.shapes(layers["pin"]).insert(shape.bbox().enlarged(growth, growth))

# drawing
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

box = top.dbbox().enlarged(20, 20)
pixels = int(width)
view.zoom_box(box)
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
