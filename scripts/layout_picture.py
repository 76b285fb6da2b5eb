# Picture of a GDS in KLayout's batch mode: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd lyp=FILE
#   -rd lefs="FILE ..." -rd out=PNG [-rd width=PIXELS]
# The SRAM macros have no layout in the kit, so they stand in the GDS as empty cells. Each empty cell that a LEF
# names gets its outline from the LEF's SIZE on a layer of its own, drawn over the rest.

import pya

outline_layer = (236, 0)

# The kit's layer file gives every layer a pale tint, which on a whole block merges into one grey. The metals
# take colours of their own, and the layers below M1 are hidden.
metal_colours = {19: 0x3060ff, 20: 0x40c040, 30: 0xe03050, 40: 0xe0d040, 50: 0xd040d0, 60: 0x30d0e0, 70: 0xff9020}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("layout_picture: %s has %d top cells" % (gds, len(tops)))

sizes = macro_sizes(lefs.split())
outline = layout.layer(*outline_layer)
drawn = []
for cell in layout.each_cell():
    if cell.bbox().empty() and cell.name in sizes:
        cell.shapes(outline).insert(pya.DBox(0, 0, *sizes[cell.name]))
        drawn.append(cell.name)
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
if empty:
    raise RuntimeError("layout_picture: empty cells without a LEF size: %s" % ", ".join(empty))
print("layout_picture: outlines of %s" % (", ".join(sorted(drawn)) or "no empty cell"))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(lyp)
for layer in view.each_layer():
    if layer.source_layer in metal_colours and layer.source_datatype in (0, 251):
        layer.fill_color = layer.frame_color = metal_colours[layer.source_layer]
    else:
        layer.visible = False

# the macro outlines over every other layer, hatched
properties = pya.LayerPropertiesNode()
properties.source = "%d/%d@1" % outline_layer
properties.frame_color = 0xffffff
properties.fill_color = 0xffffff
properties.dither_pattern = 6
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
pixels = int(globals().get("width", "900"))
view.save_image_with_options(out, pixels, int(round(pixels * box.height() / box.width())), 0, 3, 0, box, False)
