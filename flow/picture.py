# Picture of a placed layout: SRAMs, scan flip-flops, other cells and pins, drawn from its DEF
import os
import pya

lefs = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("smvd")
kinds = {"outline": 1, "logic": 2, "flop": 3, "sram": 4, "pin": 5}
layers = {kind: picture.layer(number, 0) for kind, number in kinds.items()}
canvas.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("SDFH"):
        kind = "flop"
    elif name.startswith(("TAPCELL", "VIA", "via")):
        continue
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for index in placed.layer_indexes():
    if placed.get_info(index).name in ("M4.PIN", "M5.PIN", "M6.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(400, 400))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colours = {"outline": 0x000000, "logic": 0x9db8d9, "flop": 0x2f6db3, "sram": 0xd9822b, "pin": 0xc0392b}
for kind, number in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 2))
