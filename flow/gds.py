import os
import re
import sys

import pya

# PATHS
# Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=... -rd out_file=...
# with PDK=ihp-sg13g2 and KLAYOUT_PATH at the kit's klayout folder, which provides the seal ring cell.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# LEF paths are given whole: a technology file counts them from the DEF's folder, and vias are then lost with a
# warning only.
lef_files = [os.path.join(platform, "lef", name) for name in
             ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
             os.path.join(platform, "gds", "bondpad_70x70.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]
# The SRAM views hold a few empty placeholder cells.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

errors = []

# DEF AND CELL VIEWS
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
for path in lef_files + gds_files:
    if not os.path.exists(path):
        errors.append("missing " + path)

merged = pya.Layout()
merged.read(def_file, options)  # noqa: F821
with open(def_file) as stream:  # noqa: F821
    text = stream.read(200000)
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
dbu_per_micron = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
die = [int(value) / dbu_per_micron for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]

top_index = merged.cell(top_name).cell_index()
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    merged.read(path)

layout = pya.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(top_name)
top.copy_tree(merged.cell(top_name))
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
print("cells: %d" % layout.cells())

# SEAL RING
# The kit's cell, as large as the die, in the design's top cell.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    errors.append("the kit's SG13_dev cell library is not loaded")
else:
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    width = die[2] - die[0] - 2 * edge
    height = die[3] - die[1] - 2 * edge
    seal = layout.add_pcell_variant(library, declaration.id(), {"w": "%gu" % width, "l": "%gu" % height})
    top.insert(pya.CellInstArray(seal, pya.Trans(pya.Vector(int(die[0] / layout.dbu), int(die[1] / layout.dbu)))))
    print("seal ring: %.1f x %.1f um inside a %.1f um edge" % (width, height, edge))

# ACTIV AND GATPOLY FILL
# Tiles of 5.6 x 5.6 um, each a GatPoly bar across an Activ block and 0.2 um past its sides, as the kit's Magic fill
# generator draws them. The bar lies over the block so that both layers reach their global minimum density on the
# little area outside the cells. Tiles keep 5 um inside the seal ring and 2 um from every cell outline. The kit's
# metal fill follows as a second step.
activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)
tile = layout.create_cell("fowey_fill_activ_gatpoly")
tile.shapes(activ_fill).insert(pya.DBox(0.65, 0.4, 4.95, 5.2))
tile.shapes(gatpoly_fill).insert(pya.DBox(0.45, 1.0, 5.15, 4.6))
seal_ring = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = seal_ring.merged().holes().sized(-int(5.0 / layout.dbu))
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_") or instance.cell_index == tile.cell_index():
        continue
    if instance.cell.name.startswith("sealring") or instance.cell.is_proxy():
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(int(2.0 / layout.dbu))
pitch = pya.DBox(0, 0, 5.6, 5.6).to_itype(layout.dbu)
top.fill_region(free, tile.cell_index(), pitch, pya.Point(0, 0))
print("fill tiles: %d" % sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index()))

# METAL2 FILL
# The kit's metal fill puts its squares on one fixed grid, and few of them fit between the short Metal2 stubs of the
# logic channels, and the windows over the SRAM block fall under the 25% of M2Fil.h. Squares of 3.5 um at the kit's
# 5 um pitch go first here, then 1 x 5 um bars both ways and 1 um squares at the minimum spacing of 0.42 um, each size
# aligned to the edges of the area left to it. The kit's fill then adds its own pattern around them.
# Each footprint reaches half the spacing beyond its shape, so the spacings to Metal2 and TRANS shrink by that half.
half_space = int(round(0.21 / layout.dbu))
keepout = pya.Region()
for layer, datatype, distance in [(26, 0, 1.0), (10, 23, 0.0), (10, 24, 0.0), (160, 0, 0.0)]:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        keepout += pya.Region(top.begin_shapes_rec(index)).sized(max(int(round(distance / layout.dbu)) - half_space, 0))

# The rules allow fill inside the SRAMs, but only small pieces of their periphery have room, so the macros are kept as
# the kit delivers them.
for instance in top.each_inst():
    if instance.cell.name in srams:
        keepout.insert(instance.bbox())

# Tiles are cut 5 nm short at every edge so that they stay apart. The fill then works on small polygons, which is far
# faster than on one the size of the chip, and every edge stays on the 5 nm grid that the fill aligns to.
processor = pya.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = 4
processor.tile_size(250.0, 250.0)
processor.tile_origin(0.0, 0.0)
processor.tile_border(1.0, 1.0)
processor.input("metal2", layout, top.cell_index(), layout.layer(10, 0))
processor.input("keepout", keepout)
processor.var("inside", inside)
processor.var("space", int(round(0.42 / layout.dbu)) - half_space)
processor.var("cut", int(round(0.005 / layout.dbu)))
free = pya.Region()
processor.output("free", free)
processor.queue("_output(free, (_tile.sized(-cut) & inside) - metal2.sized(space) - keepout)")
processor.execute("Metal2 fill area")

# Free polygons that take no shape of one size are passed on to the next size too, as fill_region drops them otherwise.
metal2_fill = layout.layer(10, 22)
metal2_shapes = 0
for width, height, space in [(3.5, 3.5, 1.5), (1.0, 5.0, 0.42), (5.0, 1.0, 0.42), (1.0, 1.0, 0.42)]:
    shape = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
    cell = layout.create_cell("fowey_fill_metal2_%dx%d" % (shape.width(), shape.height()))
    cell.shapes(metal2_fill).insert(shape)
    row_step = pya.Vector(int(round((width + space) / layout.dbu)), 0)
    column_step = pya.Vector(0, int(round((height + space) / layout.dbu)))
    remaining = pya.Region()
    top.fill_region(free, cell.cell_index(), shape.enlarged(half_space, half_space), row_step, column_step, None,
                    remaining, pya.Vector(0, 0), remaining, pya.Box())
    free = remaining
    metal2_shapes += sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
print("Metal2 fill shapes: %d" % metal2_shapes)

if errors:
    for error in errors:
        print("ERROR: " + error)
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)  # noqa: F821
print("written " + out_file)  # noqa: F821
