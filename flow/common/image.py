# Placement picture of a level for runs/: cells, macros, blockages and pins
# from the DEF, drawn by KLayout without a display.
# klayout -zz -r image.py -rd def=X.def -rd lefs="a.lef b.lef" -rd png=X.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
# FOREIGN in the kit's LEFs would wait for a GDS; the LEF geometry is enough here.
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = True
config.produce_lef_pins = True
config.produce_pins = True

design = pya.Layout()
design.read(globals()["def"], options)
top = design.top_cell()

# The picture is a flat layout of boxes: cells, macros, the die, the
# placement blockages and the pins.
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
styles = [
    ("CELL", 0xa8a8a8, 0),
    ("MACRO", 0x3050c0, 0),
    ("PLACEMENT_BLK", 0xff9020, 5),
    ("PIN", 0xd02020, 0),
    ("DIE", 0x000000, 1),
]
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, (name, _, _) in enumerate(styles)}

for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    macro = instance.cell.name.startswith(("fakeram", "fakeregfile", "kdet_part"))
    canvas.shapes(layers["MACRO" if macro else "CELL"]).insert(instance.bbox())
canvas.shapes(layers["DIE"]).insert(top.bbox())
for index in design.layer_indexes():
    name = design.get_info(index).name
    if name == "PLACEMENT_BLK":
        canvas.shapes(layers["PLACEMENT_BLK"]).insert(top.shapes(index))
    elif name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["PIN"]).insert(shape.bbox().enlarged(400, 400))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, (name, color, dither) in enumerate(styles):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false")):
    view.set_config(key, value)
view.max_hier_levels = 1
view.zoom_fit()

box = top.bbox()
width = 900
height = int(width * box.height() / box.width())
if height > 1000:
    height = 1000
    width = int(height * box.width() / box.height())
view.save_image(png, width, height)
