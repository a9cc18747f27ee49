import csv
import pya

# UNIT COLOURS
colours = {
    "die": 0xc0c0c0, "pad": 0x707070, "sram": 0x3050a0, "port0": 0xe07020, "port1": 0xf0a040,
    "port2": 0x9a6324, "port3": 0xc8a060, "port4": 0xff5050, "port5": 0xb03030, "local": 0xe0e040, "walk": 0x20a040,
    "directory": 0xa040c0, "arbiter": 0xd0c020, "output": 0xe04060, "registers": 0x20b0c0,
    "mbist": 0x000000, "other": 0xb0b0b0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fowey")
layers = {}
for index, name in enumerate(colours):
    layers[name] = layout.layer(index + 1, 0, name)

with open(cells_file) as table:
    for row in csv.reader(table):
        group = row[4] if row[4] in layers else "other"
        box = pya.Box(*(int(round(float(value) * 1000)) for value in row[:4]))
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name not in ("die", "pad") else 2
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(width))
