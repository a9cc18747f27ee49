import pya

# Run as: klayout -zz -r flow/route_picture.py -rd gds_file=... -rd out_file=... [-rd width=1600]
# Metal1 to Metal5 and the seal ring.
layers = {
    (8, 0): (0x4060c0, 5), (10, 0): (0xc04040, 5), (30, 0): (0x40a040, 5),
    (50, 0): (0xd0a020, 5), (67, 0): (0x9040c0, 5),
    (39, 0): (0x202020, 0),
}

size = int(globals().get("width", 1600))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)  # noqa: F821
view.clear_layers()
for (layer, datatype), (colour, dither) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (layer, datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, size, size)  # noqa: F821
print("written " + out_file)  # noqa: F821
